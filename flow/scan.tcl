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

# Synthesis ties the test enable of the clock gates that it infers low, so
# shift would stop the clocks behind them. Every gate's SE goes to scan_en,
# and a tie cell left with no load goes too.
proc connect_gate_test_enables {} {
    set block [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]
    set moved 0
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set enable [$inst findITerm SE]
        set net [$enable getNet]
        if {$net eq $scan_en} continue
        if {$net ne "NULL"} {
            $enable disconnect
            lappend ties $net
        }
        $enable connect $scan_en
        incr moved
    }
    set removed 0
    foreach net [lsort -unique $ties] {
        set loads [lsearch -all -inline -not [lmap pin [$net getITerms] { $pin isOutputSignal }] 1]
        if {[llength $loads] || [llength [$net getBTerms]]} continue
        foreach pin [$net getITerms] {
            if {[string match TIE* [[[$pin getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$pin getInst]
                incr removed
            }
        }
        odb::dbNet_destroy $net
    }
    puts "scan: $moved clock gate test enables moved to scan_en, $removed tie cells removed"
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

# input pins and output ports on a net
proc sink_count {net} {
    set count 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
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

# mean location of some instances
proc centre {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

# The flops of a band of clock leaves in chain order: east along the lower
# half of the band and back west along the upper half, and inside a leaf
# in the direction of travel.
proc band_order {band members} {
    set placed [lsort -real -index 2 [lmap leaf $band { list $leaf {*}[centre [dict get $members $leaf]] }]]
    set half [expr {[llength $placed] / 2}]
    set order {}
    foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {-increasing -decreasing} {
        foreach entry [lsort -real -index 1 $direction $part] {
            set flops [lmap inst [dict get $members [lindex $entry 0]] { list [lindex [$inst getLocation] 0] $inst }]
            lappend order {*}[lmap flop [lsort -integer -index 0 $direction $flops] { lindex $flop 1 }]
        }
    }
    return $order
}

# Once the tree is built the chains are stitched again, by clock leaf:
# flops of one leaf net follow each other, so that an SI path crosses to
# another leaf, where skew can break hold, only once per leaf. The leaves
# fill the chains in bands from south to north, out east along the lower
# half of a band and back west along the upper half, as at placement.
proc restitch_scan_chains {} {
    set block [ord::get_db_block]
    set chains [llength [lsearch -all -glob [lmap b [$block getBTerms] { $b getName }] {scan_in*}]]

    # leaves of each domain, with their flops and centres
    set leaves [dict create clk {} link_clk {}]
    set flop_count [dict create clk 0 link_clk 0]
    set domain_of [dict create]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {![is_scan_flop [[$inst getMaster] getName]]} continue
        set domain [clock_domain $inst]
        if {![dict exists $leaves $domain]} {
            error "scan: [$inst getName] is clocked from '$domain'"
        }
        dict set domain_of $inst $domain
        set leaf [[net_of $inst CLK] getName]
        if {![dict exists $members $leaf]} {
            dict lappend leaves $domain $leaf
        }
        dict lappend members $leaf $inst
        dict incr flop_count $domain
    }
    # chain contents: link_clk on chain 0, clk in bands of whole leaves
    set chain_list [list [band_order [dict get $leaves link_clk] $members]]
    set by_height [lsort -real -index 1 [lmap leaf [dict get $leaves clk] {
        list $leaf [lindex [centre [dict get $members $leaf]] 1]
    }]]
    set main_chains [expr {$chains - 1}]
    set total [dict get $flop_count clk]
    set band {}
    set filled 0
    set index 1
    foreach entry $by_height {
        set leaf [lindex $entry 0]
        lappend band $leaf
        incr filled [llength [dict get $members $leaf]]
        if {$filled >= $index * $total / $main_chains && $index < $main_chains} {
            lappend chain_list [band_order $band $members]
            set band {}
            incr index
        }
    }
    lappend chain_list [band_order $band $members]
    if {[llength $chain_list] != $chains} {
        error "scan: [llength $chain_list] chains from the leaves, $chains ports"
    }

    # A synchronizer's first stage is followed by its own second stage.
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

    # wiring: each SI from the QN of the flop before, or from the port
    set freed {}
    foreach inst [dict keys $domain_of] {
        set iterm [$inst findITerm SI]
        if {[$iterm getNet] ne "NULL"} {
            lappend freed [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
    set longest 0
    for {set i 0} {$i < $chains} {incr i} {
        set chain [lindex $chain_list $i]
        set longest [expr {max($longest, [llength $chain])}]
        set previous [[$block findBTerm "scan_in\[$i\]"] getNet]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [net_of $inst QN]
        }

        # The repeaters on the way to scan_out move to the new last flop, but
        # only those that drive scan_out alone. Repair at placement hangs
        # functional loads of the old last flop on some of them, and moving
        # such a repeater would feed those loads from another flop.
        set net [[$block findBTerm "scan_out\[$i\]"] getNet]
        set tail ""
        while {[sink_count $net] == 1} {
            lassign [net_driver $net] kind driver
            if {$kind ne "iterm" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
            set tail [[$driver getInst] findITerm A]
            set net [$tail getNet]
        }
        if {$tail eq ""} {
            error "scan: scan_out\[$i\] has no repeater of its own"
        }
        lappend freed [$net getName]
        $tail disconnect
        $tail connect $previous
    }

    # Repeaters that drove only the old scan connections go, back to the
    # flop or port that fed them.
    set removed 0
    for {set at 0} {$at < [llength $freed]} {incr at} {
        set net [$block findNet [lindex $freed $at]]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
        set input [net_of $driver A]
        if {$input ne "NULL"} {
            lappend freed [$input getName]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
    set leaf_count [expr {[llength [dict get $leaves clk]] + [llength [dict get $leaves link_clk]]}]
    puts "scan: $chains chains stitched again by $leaf_count clock leaves, longest $longest flops, $moved synchronizer pairs kept together, $removed scan repeaters removed"
}
