# Scan insertion by odb: flop swap after the floorplan, stitching by location

set scan_chain_limit 1100

proc is_scan_flop {master_name} {
    string match SDFH*_ASAP7_75t_* $master_name
}

proc is_flop {master_name} {
    regexp {^(DFF|SDF)} $master_name
}

proc iterm_of {inst pin} {
    $inst findITerm $pin
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return NULL
    }
    $iterm getNet
}

# Each DFFHQN takes its scan twin SDFH of the same drive and threshold, under
# the same name, with SE on scan_en and SI left open until stitching.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_en [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "no scan twin for [[$inst getMaster] getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [net_of $inst $pin]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_en
        incr swapped
    }
    puts "scan: $swapped flops swapped to their scan twins"
    return $swapped
}

# The driver of a net, as an iterm, or the name of the port that drives it.
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    return {}
}

# The port that clocks a register, through clock gates, buffers and inverters.
proc clock_domain {inst} {
    set net [net_of $inst CLK]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "iterm"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [net_of $cell CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [net_of $cell A]
        } else {
            return ""
        }
    }
    return ""
}

# The flop that a net reaches through at most one buffer or inverter.
proc flop_behind {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[is_flop $master] && [[$iterm getMTerm] getName] eq "D"} {
            return $cell
        }
        if {[regexp {^(BUF|INV)} $master]} {
            set found [flop_behind [net_of $cell Y]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# The flop that drives a net through at most one buffer or inverter.
proc flop_before {net} {
    if {$net eq "NULL"} {
        return ""
    }
    lassign [net_driver $net] kind driver
    if {$kind ne "iterm"} {
        return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[is_flop $master]} {
        return $cell
    }
    if {[regexp {^(BUF|INV)} $master]} {
        return [flop_before [net_of $cell A]]
    }
    return ""
}

proc serpentine {flops} {
    set rows {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend rows [list $x $y $inst]
    }
    set rows [lsort -integer -index 1 $rows]
    set half [expr {[llength $rows] / 2}]
    set lower [lsort -integer -index 0 [lrange $rows 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $rows $half end]]
    lmap row [concat $lower $upper] { lindex $row 2 }
}

# Stitch every scan flop into one chain per band of the die. Chain 0 holds
# the link_clk domain and chains 1 to K-1 the clk domain, in bands from
# south to north, each band running east and back west to its pins.
proc stitch_scan_chains {} {
    global scan_chain_limit
    set block [ord::get_db_block]
    set chains [llength [lsearch -all -glob [lmap b [$block getBTerms] { $b getName }] {scan_in*}]]
    if {$chains < 2} {
        error "scan: the netlist has $chains scan inputs"
    }

    # domains
    set by_domain [dict create clk {} link_clk {}]
    set domain_of [dict create]
    foreach inst [$block getInsts] {
        if {![is_scan_flop [[$inst getMaster] getName]]} continue
        set domain [clock_domain $inst]
        if {![dict exists $by_domain $domain]} {
            error "scan: [$inst getName] is clocked from '$domain'"
        }
        dict lappend by_domain $domain $inst
        dict set domain_of $inst $domain
    }

    # chain contents
    set chain_list [list [serpentine [dict get $by_domain link_clk]]]
    set main [dict get $by_domain clk]
    set rows [lsort -integer -index 0 [lmap inst $main { list [lindex [$inst getLocation] 1] $inst }]]
    set main_chains [expr {$chains - 1}]
    for {set i 0} {$i < $main_chains} {incr i} {
        set first [expr {$i * [llength $rows] / $main_chains}]
        set last [expr {($i + 1) * [llength $rows] / $main_chains - 1}]
        lappend chain_list [serpentine [lmap row [lrange $rows $first $last] { lindex $row 1 }]]
    }

    # A synchronizer's first stage is followed by its own second stage, so
    # that its output meets no other flop and no chain ends on it.
    set moved 0
    foreach inst [dict keys $domain_of] {
        set source [flop_before [net_of $inst D]]
        if {$source eq "" || ![dict exists $domain_of $source]} continue
        if {[dict get $domain_of $source] eq [dict get $domain_of $inst]} continue
        set second [flop_behind [net_of $inst QN]]
        if {$second eq "" || ![dict exists $domain_of $second]} {
            error "scan: synchronizer [$inst getName] has no second stage"
        }
        set chain_list [lmap chain $chain_list { lsearch -all -inline -not -exact $chain $second }]
        set chain_list [lmap chain $chain_list {
            set at [lsearch -exact $chain $inst]
            expr {$at < 0 ? $chain : [linsert $chain [expr {$at + 1}] $second]}
        }]
        incr moved
    }

    # wiring
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set longest 0
    set over 0
    for {set i 0} {$i < $chains} {incr i} {
        set chain [lindex $chain_list $i]
        if {[llength $chain] > $scan_chain_limit} {
            incr over
        }
        set longest [expr {max($longest, [llength $chain])}]
        set previous [[$block findBTerm "scan_in\[$i\]"] getNet]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [net_of $inst QN]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
        }

        # the tie cell that held scan_out low gives way to a port buffer
        set port_net [[$block findBTerm "scan_out\[$i\]"] getNet]
        lassign [net_driver $port_net] kind driver
        if {$kind eq "iterm"} {
            set tie [$driver getInst]
            $driver disconnect
            if {[regexp {^(TIE|BUF)} [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$i"]
        [$port_buffer findITerm A] connect $previous
        [$port_buffer findITerm Y] connect $port_net
        lassign [[lindex $chain end] getLocation] x y
        $port_buffer setLocation $x $y
        $port_buffer setPlacementStatus PLACED
    }
    puts "scan: $chains chains, longest $longest flops, [dict size $domain_of] flops, $moved synchronizer pairs kept together"

    # Over-long chains are stitched all the same, so that a trial goes on;
    # the floorplan check fails on them.
    if {$over} {
        puts "scan: WARNING $over chains hold over $scan_chain_limit flops; the netlist needs more scan ports"
    }
}
