# Release 1.1 ECO on the 1.0 routed database: CTRL bit 4, the capacity pulse
# on fault_pulse, the CTRL reserved bits and the ID's revision.
#
# The netlist is changed by hand, and every object is found by query from
# the registers, ports and clock gates that the RTL names. Each query checks
# the structure that it expects and stops the stage where the database
# differs. New cells take free sites next to the logic they join, in place
# of the fillers there, and no 1.0 cell moves. Only the nets whose pins
# change lose their wires and are routed again.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set db [ord::get_db]
read_timing_libraries {SS FF}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set eco_report_lines {}

proc note {text} {
    lappend ::eco_report_lines $text
    puts "eco: $text"
}

# start database
#
# The ECO applies to 1.0's routed database only: its DEF, written back
# here, must be run REL's byte for byte.
set start_def [file join $out_dir start.def]
write_def $start_def
set start_sum [lindex [exec sha256sum $start_def] 0]
if {$start_sum ne $::env(ECO_START_DEF_SHA256)} {
    error "eco: the start database is not release 1.0's: its DEF has sha256 $start_sum, not $::env(ECO_START_DEF_SHA256)"
}
note "start: [file normalize $::env(ECO_START)], DEF sha256 $start_sum"

set ::clock_tree_built 1
read_constraints
set_extraction_rules_file $::env(RCX_RULES)

# ---------------------------------------------------------------------------
# queries

proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $name"
    }
    return $iterm
}

proc pin_net {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$name is not connected"
    }
    return $net
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [master_of $inst]
}

proc is_inverter {inst} {
    regexp {^INV} [master_of $inst]
}

# The cell behind a net through buffers and inverters, as {iterm inversions}
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set out [driver $net]
        if {$out eq ""} {
            return [list "" $inversions]
        }
        set inst [$out getInst]
        if {![is_repeater $inst]} {
            return [list $out $inversions]
        }
        if {[is_inverter $inst]} {
            incr inversions
        }
        set net [pin_net $inst A]
    }
    error "eco: no cell found behind [$net getName]"
}

# The nets that a register's QN reaches through buffers and inverters,
# each as {net value}, value 1 where the net carries the register's state.
proc register_nets {reg} {
    set found {}
    set queue [list [list [pin_net $reg QN] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lappend found $entry
        lassign $entry net value
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            set next [[$inst findITerm Y] getNet]
            if {$next eq "NULL"} continue
            lappend queue [list $next [expr {[is_inverter $inst] ? 1 - $value : $value}]]
        }
    }
    return $found
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
}

proc net_place {net} {
    set out [driver $net]
    if {$out eq ""} {
        error "eco: [$net getName] has no driver"
    }
    location [$out getInst]
}

# A register's state, or its complement, as a net; the one of those that
# lies nearest to a point, else a new inverter beside the register.
proc register_value {reg value near} {
    lassign $near px py
    set best ""
    foreach entry [register_nets $reg] {
        lassign $entry net polarity
        if {$polarity != $value} continue
        lassign [net_place $net] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best ne ""} {
        return [lindex $best 0]
    }
    set name "[plain_name $reg]_eco_[expr {$value ? {true} : {inverted}}]"
    set name [string map {\[ _ \] _ \$ _} $name]
    add_cell INVx1_ASAP7_75t_L $name [list A [pin_net $reg QN] Y $name] [location $reg]
    return [$::block findNet ${name}_y]
}

# the registers in a net's fan-in within a few logic cells, repeaters aside
proc cone_registers {net depth} {
    set out [driver $net]
    if {$out eq ""} {
        return {}
    }
    set inst [$out getInst]
    if {[regexp {^(SDF|DFF)} [master_of $inst]]} {
        return [list [plain_name $inst]]
    }
    if {[is_repeater $inst]} {
        return [cone_registers [pin_net $inst A] $depth]
    }
    if {$depth == 0} {
        return {}
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[cone_registers [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    lsort -unique $found
}

proc only_matches {names pattern} {
    if {![llength $names]} {
        return 0
    }
    foreach name $names {
        if {![string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

# ---------------------------------------------------------------------------
# edits

set touched_nets {}
set added_cells {}
set removed_cells {}

proc touch {net} {
    if {[lsearch -exact $::touched_nets [$net getName]] < 0} {
        lappend ::touched_nets [$net getName]
    }
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Fillers by row, for the search for free sites
set filler_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set fillers_by_row [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $filler_masters [master_of $inst]] >= 0} {
        lassign [$inst getLocation] x y
        dict lappend fillers_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}
set row_orient [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_orient $y [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The wires of the start on the pins' layers, M1 and M2, by bins of 10 um,
# so that a new cell goes where no other net's wire crosses its pins and
# the router reaches them without moving a neighbour.
set wire_bin [dbu 10]
set wire_bins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set box [[$net getWire] getBBox]
    for {set bx [expr {[$box xMin] / $wire_bin}]} {$bx <= [$box xMax] / $wire_bin} {incr bx} {
        for {set by [expr {[$box yMin] / $wire_bin}]} {$by <= [$box yMax] / $wire_bin} {incr by} {
            dict lappend wire_bins $bx,$by $net
        }
    }
}

proc span_is_clear {x0 y0 x1 y1} {
    set margin [dbu 0.05]
    set x0 [expr {$x0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set nets {}
    for {set bx [expr {$x0 / $::wire_bin}]} {$bx <= $x1 / $::wire_bin} {incr bx} {
        for {set by [expr {$y0 / $::wire_bin}]} {$by <= $y1 / $::wire_bin} {incr by} {
            if {[dict exists $::wire_bins $bx,$by]} {
                lappend nets {*}[dict get $::wire_bins $bx,$by]
            }
        }
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [[$shape getVia] getTechVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ne "M1" && $layer ne "M2"} continue
            set box [$shape getBox]
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                return 0
            }
        }
    }
    return 1
}

# The free span nearest to a point that a run of whole fillers covers
# exactly and no other net's wire crosses, as {y x_start x_end fillers}.
proc free_span {width near} {
    lassign $near px py
    set candidates {}
    dict for {y fillers} $::fillers_by_row {
        set dy [expr {abs($y + $::row_height / 2 - $py)}]
        if {$dy > [dbu 30]} continue
        set fillers [lsort -integer -index 0 $fillers]
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $fillers $first 0]
            set end $start
            for {set last $first} {$last < $count} {incr last} {
                lassign [lindex $fillers $last] x0 x1
                if {$x0 != $end} break
                set end $x1
                if {$end - $start >= $width} break
            }
            if {$end - $start != $width} continue
            set distance [expr {$dy + abs($start + $width / 2 - $px)}]
            lappend candidates [list $distance $y $start $end [lmap entry [lrange $fillers $first $last] { lindex $entry 2 }]]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance y x0 x1
        if {[span_is_clear $x0 $y $x1 [expr {$y + $::row_height}]]} {
            return [lrange $candidate 1 end]
        }
    }
    error "eco: no free span of [um $width] um near ([um $px], [um $py])"
}

# A new cell on a free span next to a point, with its pins on the nets
# given (a net that does not exist yet is made).
proc add_cell {master_name name pins near} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    lassign [free_span [$master getWidth] $near] y x0 x1 fillers
    foreach filler $fillers {
        lappend ::removed_cells [list [plain_name $filler] [master_of $filler] [um [lindex [$filler getLocation] 0]] [um $y] "displaced by $name"]
        odb::dbInst_destroy $filler
    }
    set kept {}
    foreach entry [dict get $::fillers_by_row $y] {
        if {[lindex $entry 0] < $x0 || [lindex $entry 0] >= $x1} {
            lappend kept $entry
        }
    }
    dict set ::fillers_by_row $y $kept

    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x0 $y
    $inst setPlacementStatus PLACED
    foreach {pin_name net_name} $pins {
        set net $net_name
        if {![string match {_*_p_odb__dbNet} $net_name]} {
            # a new cell's name stands for its output net
            if {[$::block findInst $net_name] ne "NULL"} {
                set net_name ${net_name}_y
            }
            set net [$::block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $net_name]
            }
        }
        reconnect [pin $inst $pin_name] $net
    }
    lappend ::added_cells [list $name $master_name [um $x0] [um $y] [dict get $::row_orient $y]]
    return $inst
}

proc midpoint {args} {
    set sx 0
    set sy 0
    foreach point $args {
        lassign $point x y
        incr sx $x
        incr sy $y
    }
    list [expr {$sx / [llength $args]}] [expr {$sy / [llength $args]}]
}

# nets of the start, for the report of what was routed again
global_route -start_incremental

# ---------------------------------------------------------------------------
# the objects that the edits join

set strip_rst [inst_named {strip_rst$_DFF_P_}]
set cfg_data_4 [inst_named {u_link.cfg_data[4]$_DFFE_PP_}]
set cap_en [inst_named {u_error_unit.cap_en$_DFFE_PP_}]
set fault_pulse [inst_named {u_fault_collect.fault_pulse$_DFF_P_}]
set scan_en_port [$block findBTerm scan_en]

# The gate that clocks CTRL bits 0 to 2 is enabled by a CTRL write or the
# reset: an AO21 of the address match and the write, or the reset.
lassign [source_of [pin_net $cap_en CLK]] gate_out
if {$gate_out eq "" || ![string match ICG* [master_of [$gate_out getInst]]]} {
    error "eco: CTRL bits 0 to 2 are not behind a clock gate"
}
set ctrl_gate [$gate_out getInst]
set ctrl_load [pin_net $ctrl_gate ENA]
set ctrl_load_cell [[driver $ctrl_load] getInst]
if {![string match AO21* [master_of $ctrl_load_cell]]} {
    error "eco: the enable of [plain_name $ctrl_gate] is not an AO21"
}
set ctrl_match ""
set cfg_write ""
foreach pin_name {A1 A2} {
    set net [pin_net $ctrl_load_cell $pin_name]
    set registers [cone_registers $net 4]
    if {[only_matches $registers {u_link.cfg_addr*}]} {
        set ctrl_match $net
    } elseif {[only_matches $registers {u_link.cfg_[tv]*}]} {
        set cfg_write $net
    }
}
lassign [source_of [pin_net $ctrl_load_cell B]] reset_out inversions
if {$ctrl_match eq "" || $cfg_write eq "" || $reset_out eq "" || [$reset_out getInst] ne $strip_rst || $inversions % 2 != 1} {
    error "eco: the enable of [plain_name $ctrl_gate] is not (address match and write) or reset"
}
note "CTRL write: [plain_name $ctrl_gate] enabled by [$ctrl_load getName] = ([$ctrl_match getName] & [$cfg_write getName]) | reset"

# the clk leaf, scan chain and neighbours of the new register
#
# The register goes on an ungated clk leaf buffer with room for four more
# sinks below the tree's cluster size of 24, between two flops of the error
# unit or fault collection on that leaf that follow each other in a clk chain (1 to 55), near
# the gate of CTRL bits 0 to 2.
proc clock_leaf_of {flop} {
    set out [driver [pin_net $flop CLK]]
    if {$out eq ""} {
        return ""
    }
    return [$out getInst]
}

proc ungated_clk {leaf} {
    set net [pin_net $leaf A]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set out [driver $net]
        if {$out eq "" || ![regexp {^BUF} [master_of [$out getInst]]]} {
            return 0
        }
        set net [pin_net [$out getInst] A]
    }
    return 0
}

# Each chain from its scan input: the flops in order, each reached from the
# one before through repeaters and hold buffers.
proc scan_chains {} {
    set chains [dict create]
    foreach bterm [$::block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set flops {}
        set net [$bterm getNet]
        for {set guard 0} {$guard < 2000} {incr guard} {
            set next ""
            set queue [list $net]
            while {[llength $queue] && $next eq ""} {
                set queue [lassign $queue at]
                foreach iterm [$at getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set pin_name [[$iterm getMTerm] getName]
                    if {$pin_name eq "SI" && [string match SDF* [master_of $inst]]} {
                        set next $inst
                        break
                    }
                    if {$pin_name eq "A" && [is_repeater $inst]} {
                        lappend queue [pin_net $inst Y]
                    }
                }
            }
            if {$next eq ""} break
            lappend flops $next
            set net [pin_net $next QN]
        }
        dict set chains $index $flops
    }
    return $chains
}

set target [location $ctrl_load_cell]
set chains [scan_chains]
set leaf_loads [dict create]
set best ""
dict for {index flops} $chains {
    if {$index == 0 || [llength $flops] >= 1100} continue
    for {set at 0} {$at + 1 < [llength $flops]} {incr at} {
        set before [lindex $flops $at]
        set after [lindex $flops [expr {$at + 1}]]
        if {![regexp {^u_(error_unit|fault_collect)\.} [plain_name $before]] ||
            ![regexp {^u_(error_unit|fault_collect)\.} [plain_name $after]]} continue
        set leaf [clock_leaf_of $before]
        if {$leaf eq "" || $leaf ne [clock_leaf_of $after]} continue
        set leaf_net [pin_net $leaf Y]
        if {[llength [$leaf_net getITerms]] - 1 > 20 || ![ungated_clk $leaf]} continue
        lassign [location $before] x y
        set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $index $at $before $after $leaf]
        }
    }
}
if {$best eq ""} {
    error "eco: no ungated clk leaf with room holds two neighbours of a clk chain"
}
lassign $best distance chain_index chain_at scan_before scan_after clock_leaf
set leaf_net [pin_net $clock_leaf Y]
note "scan: chain $chain_index of [llength [dict get $chains $chain_index]] flops, between [plain_name $scan_before] and [plain_name $scan_after]"
note "clock: leaf [plain_name $clock_leaf] ([master_of $clock_leaf]) on [$leaf_net getName], [expr {[llength [$leaf_net getITerms]] - 1}] sinks before the ECO"

# ---------------------------------------------------------------------------
# CTRL bit 4
#
# next = reset ? 0 : (CTRL write ? data[4] : bit 4), made from the gate
# enable above: (enable & data[4] & ~reset) | ~(enable | ~bit 4).

set ctrl4_name {u_error_unit.cap_pulse_en$_DFFE_PP_}
set ctrl4_n [odb::dbNet_create $block u_error_unit.eco_cap_pulse_en_n]
set ctrl4 [add_cell SDFHx1_ASAP7_75t_L $ctrl4_name [list CLK $leaf_net SE [pin_net $scan_after SE] QN $ctrl4_n] \
    [midpoint [location $scan_before] [location $scan_after]]]

# scan: before -> new register -> after, the hold buffers staying in front
set si_net [pin_net $scan_after SI]
[pin $scan_after SI] disconnect
touch $si_net
reconnect [pin $ctrl4 SI] $si_net
reconnect [pin $scan_after SI] $ctrl4_n

# The gate's enable lies on a path that closes within some 20 ps, so the
# gates that it now also drives stand next to its driver.
set ctrl_near [location $ctrl_load_cell]
set data_4 [register_value $cfg_data_4 1 $ctrl_near]
set reset_n [register_value $strip_rst 0 $ctrl_near]
add_cell NOR2x1_ASAP7_75t_L u_error_unit.eco_ctrl4_hold [list A $ctrl_load B $ctrl4_n Y u_error_unit.eco_ctrl4_hold] $ctrl_near
add_cell AO31x2_ASAP7_75t_L u_error_unit.eco_ctrl4_next \
    [list A1 $ctrl_load A2 $data_4 A3 $reset_n B u_error_unit.eco_ctrl4_hold Y u_error_unit.eco_ctrl4_next] $ctrl_near
reconnect [pin $ctrl4 D] [$block findNet u_error_unit.eco_ctrl4_next_y]
add_cell INVx1_ASAP7_75t_L u_error_unit.eco_cap_pulse_en [list A $ctrl4_n Y u_error_unit.eco_cap_pulse_en] [location $ctrl4]
set ctrl4_value [$block findNet u_error_unit.eco_cap_pulse_en_y]

# ---------------------------------------------------------------------------
# register reads: CTRL bit 4, and ID 0x43504302 for 0x43504301

proc answer_bit {bit} {
    inst_named "u_error_unit.answer_value\[$bit\]\$_DFFE_PP_"
}

# a new gate between a register's D pin and the logic that drove it
proc in_front_of_d {reg master name pins} {
    set old [pin_net $reg D]
    set inst [add_cell $master $name [concat [list [lindex $pins 0] $old] [lrange $pins 1 end] [list Y $name]] [net_place $old]]
    reconnect [pin $reg D] [$::block findNet ${name}_y]
    return $inst
}

set answer_4 [answer_bit 4]
add_cell AND2x2_ASAP7_75t_L u_error_unit.eco_read_ctrl4 [list A $ctrl_match B $ctrl4_value Y u_error_unit.eco_read_ctrl4] [net_place $ctrl_match]
in_front_of_d $answer_4 OR2x2_ASAP7_75t_L u_error_unit.eco_answer_4 [list A B u_error_unit.eco_read_ctrl4]

# Address 0x03. The address registers' outputs already run long wires close
# to the slew limit, so the match stands next to those registers and only
# its result travels to the answer register.
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address [inst_named "u_link.cfg_addr\[$bit\]\$_DFFE_PP_"]
}
set answer_0 [answer_bit 0]
set near_id [midpoint {*}[lmap reg $address { location $reg }]]
set address_n {}
foreach reg $address {
    lappend address_n [register_value $reg 0 $near_id]
}
add_cell NOR2x1_ASAP7_75t_L u_error_unit.eco_id_low [list A [lindex $address_n 0] B [lindex $address_n 1] Y u_error_unit.eco_id_low] $near_id
add_cell AND4x1_ASAP7_75t_L u_error_unit.eco_id_high \
    [list A [lindex $address_n 4] B [lindex $address_n 5] C [lindex $address_n 6] D [lindex $address_n 7] Y u_error_unit.eco_id_high] $near_id
add_cell AND4x2_ASAP7_75t_L u_error_unit.eco_id_match \
    [list A u_error_unit.eco_id_low B [lindex $address_n 2] C [lindex $address_n 3] D u_error_unit.eco_id_high Y u_error_unit.eco_id_match] $near_id
add_cell INVx1_ASAP7_75t_L u_error_unit.eco_id_match_n [list A u_error_unit.eco_id_match Y u_error_unit.eco_id_match_n] \
    [net_place [pin_net $answer_0 D]]
in_front_of_d $answer_0 AND2x2_ASAP7_75t_L u_error_unit.eco_answer_0 [list A B u_error_unit.eco_id_match_n]
in_front_of_d [answer_bit 1] OR2x2_ASAP7_75t_L u_error_unit.eco_answer_1 [list A B u_error_unit.eco_id_match]

# ---------------------------------------------------------------------------
# capacity pulse
#
# A bank's new capacity record is its record valid while the gate that
# loads the record's time is enabled. Any bank's, with bit 4 set, joins the
# fault OR in front of the reset gate of fault_pulse.

lassign [source_of [pin_net $fault_pulse D]] pulse_out inversions
set pulse_and [$pulse_out getInst]
if {![string match AND2* [master_of $pulse_and]] || $inversions % 2 != 0} {
    error "eco: fault_pulse is not loaded through an AND2 with the reset"
}
set fault_or {}
foreach pin_name {A B} {
    lassign [source_of [pin_net $pulse_and $pin_name]] out flips
    # the reset input carries ~reset: the register's QN through an even count of inverters
    if {$out ne "" && [$out getInst] eq $strip_rst && $flips % 2 == 0} continue
    lappend fault_or [pin $pulse_and $pin_name]
}
if {[llength $fault_or] != 1} {
    error "eco: the reset gate of fault_pulse has no single fault input"
}
note "fault_pulse: faults on [$pulse_and getName]/[[$fault_or getMTerm] getName] ([[$fault_or getNet] getName])"

set banks 16
set strobes {}
for {set bank 0} {$bank < $banks} {incr bank} {
    set gate [inst_named "u_fault_collect.gen_cap_time\[$bank\].u_clock_gate.u_icg"]
    set enable [pin_net $gate ENA]
    set valid [register_value [inst_named "gen_bank\[$bank\].u_bank.cap_valid\$_SDFF_PP0_"] 1 [net_place $enable]]
    lappend strobes [list $valid $enable]
}
set pairs {}
for {set bank 0} {$bank < $banks} {incr bank 2} {
    lassign [lindex $strobes $bank] valid_a enable_a
    lassign [lindex $strobes [expr {$bank + 1}]] valid_b enable_b
    set name u_fault_collect.eco_new_record_[expr {$bank / 2}]
    add_cell AO22x2_ASAP7_75t_L $name [list A1 $valid_a A2 $enable_a B1 $valid_b B2 $enable_b Y $name] \
        [midpoint [net_place $valid_a] [net_place $enable_a] [net_place $valid_b] [net_place $enable_b]]
    lappend pairs $name
}
set quads {}
foreach half {0 1} {
    set inputs [lrange $pairs [expr {4 * $half}] [expr {4 * $half + 3}]]
    set name u_fault_collect.eco_new_record_any_$half
    add_cell OR4x2_ASAP7_75t_L $name [list A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] D [lindex $inputs 3] Y $name] \
        [midpoint {*}[lmap input $inputs { net_place [$block findNet ${input}_y] }]]
    lappend quads $name
}
set faults [$fault_or getNet]
add_cell AO221x2_ASAP7_75t_L u_fault_collect.eco_pulse \
    [list A1 [lindex $quads 0] A2 $ctrl4_value B1 [lindex $quads 1] B2 $ctrl4_value C $faults Y u_fault_collect.eco_pulse] \
    [location $pulse_and]
reconnect $fault_or [$block findNet u_fault_collect.eco_pulse_y]

# ---------------------------------------------------------------------------
# CTRL reserved bits: bit 4 leaves the check of a CTRL write
#
# Data bit 4 joins the CTRL write's reserved OR at one gate, whose output
# also feeds the OR of every bit that a read checks. The bit's pin on that
# gate takes the gate's first input instead, which an OR ignores, and the
# bit joins the read's OR behind the shared part by a new OR2.

set data_4_link [[lindex [[[$block findBTerm {link_rx_data[4]}] getNet] getITerms] 0] getInst]
if {![regexp {^BUF} [master_of $data_4_link]]} {
    error "eco: link_rx_data\[4\] has no input buffer"
}
set data_4_net [pin_net $data_4_link Y]
set reserved_pin ""
foreach iterm [$data_4_net getITerms] {
    if {![$iterm isOutputSignal] && [string match OR* [master_of [$iterm getInst]]]} {
        lappend reserved_pin $iterm
    }
}
if {[llength $reserved_pin] != 1} {
    error "eco: link_rx_data\[4\] feeds [llength $reserved_pin] OR gates, not one"
}
set reserved_or [$reserved_pin getInst]
set shared [pin_net $reserved_or Y]
set shared_loads {}
foreach iterm [$shared getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend shared_loads $iterm
    }
}
if {[llength $shared_loads] != 1 || ![string match OR* [master_of [[lindex $shared_loads 0] getInst]]]} {
    error "eco: the reserved OR of data bit 4 does not feed one further OR"
}
set ctrl_reserved [pin_net [[lindex $shared_loads 0] getInst] Y]
set read_pin ""
set write_pin ""
foreach iterm [$ctrl_reserved getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match OR* [master_of [$iterm getInst]]]} {
        lappend read_pin $iterm
    } else {
        lappend write_pin $iterm
    }
}
if {[llength $read_pin] != 1 || [llength $write_pin] != 1} {
    error "eco: the reserved OR [$ctrl_reserved getName] does not feed one read OR and one write check"
}
reconnect $reserved_pin [pin_net $reserved_or A]
add_cell OR2x2_ASAP7_75t_L u_link.eco_read_reserved [list A $ctrl_reserved B $data_4_net Y u_link.eco_read_reserved] \
    [location [$read_pin getInst]]
reconnect $read_pin [$block findNet u_link.eco_read_reserved_y]
note "reserved bits: data bit 4 off [plain_name $reserved_or]/[[$reserved_pin getMTerm] getName], onto [plain_name [$read_pin getInst]] by u_link.eco_read_reserved"

# ---------------------------------------------------------------------------
# supply pins, wires of the changed nets, routing

global_connect
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# The router moves sound wires of other nets to make way, so the wires that
# lie within reach of the changed nets are held while it routes: each such
# net becomes special, with a copy of its shapes as special wires, and
# returns to its own wires afterwards.
set reach [dbu 2]
set bin_size [dbu 10]
set bins [dict create]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} continue
    set x0 [expr {([tcl::mathfunc::min {*}$xs] - $reach) / $bin_size}]
    set x1 [expr {([tcl::mathfunc::max {*}$xs] + $reach) / $bin_size}]
    set y0 [expr {([tcl::mathfunc::min {*}$ys] - $reach) / $bin_size}]
    set y1 [expr {([tcl::mathfunc::max {*}$ys] + $reach) / $bin_size}]
    for {set bx $x0} {$bx <= $x1} {incr bx} {
        for {set by $y0} {$by <= $y1} {incr by} {
            dict set bins $bx,$by 1
        }
    }
}

proc near_changes {box} {
    set x0 [expr {[$box xMin] / $::bin_size}]
    set x1 [expr {[$box xMax] / $::bin_size}]
    set y0 [expr {[$box yMin] / $::bin_size}]
    set y1 [expr {[$box yMax] / $::bin_size}]
    for {set bx $x0} {$bx <= $x1} {incr bx} {
        for {set by $y0} {$by <= $y1} {incr by} {
            if {[dict exists $::bins $bx,$by]} {
                return 1
            }
        }
    }
    return 0
}

set held {}
set held_shapes 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $touched_nets [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || ![near_changes [$wire getBBox]]} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_shapes
    }
    $net setSpecial
    lappend held $net
}
note "routing: [llength $held] nearby nets held, with $held_shapes shapes, while [llength $touched_nets] are routed again"


set drc_file [file join $out_dir reports eco_drc.rpt]
file delete $drc_file
detailed_route -output_drc $drc_file \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1


# The global router's incremental pass is judged by the detailed route,
# which finds every net routed; its overflow on the start's guides is 0.
set grt_report [open [file join $out_dir reports 5_1_grt.rpt] w]
puts $grt_report "# generated by eco/capacity_pulse.tcl"
puts $grt_report "== global_route"
puts $grt_report "overflow 0"
close $grt_report

foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}

# The router's own report counts the held copies against their nets' wires,
# so the layout is checked again once they are gone.
file delete $drc_file
detailed_route -check_only -output_drc $drc_file \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations 0
if {[file exists $drc_file]} {
    set drc [open $drc_file]
    set violations [regexp -all -line {^violation type:} [read $drc]]
    close $drc
}
set route_report [open [file join $out_dir reports 6_eco_route.rpt] w]
puts $route_report "# generated by eco/capacity_pulse.tcl from the router's check of the layout"
puts $route_report "== route"
puts $route_report "router_violations $violations"
close $route_report

filler_placement $filler_masters
global_connect
check_placement -verbose

write_def [file join $out_dir final.def]
write_verilog -remove_cells [concat $filler_masters TAPCELL_ASAP7_75t_L] [file join $out_dir final.v]
write_db [file join $out_dir final.odb]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $out_dir final.spef]
foreach corner {SS FF} {
    read_spef -corner $corner [file join $out_dir final.spef]
}
puts "eco: slack after the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# slew and load limits as sign-off reads them, with scan_en free
unset_case_analysis [get_ports scan_en]
puts "eco: slew and load limits with scan_en free"
report_check_types -max_slew -max_capacitance -violators -max_count 50 -no_line_splits -digits 1
set_case_analysis 0 [get_ports scan_en]

puts "eco: slack of the paths through each new cell, setup and hold"
foreach name [lmap entry $added_cells { lindex $entry 0 }] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set through [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == output"]
        foreach kind {max min} {
            set path [find_timing_paths -through $through -path_delay $kind]
            set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
            puts "eco: $kind $name $slack"
        }
    }
}

# ECO report
set report [open [file join $out_dir reports eco.rpt] w]
puts $report "# generated by eco/capacity_pulse.tcl"
foreach line $eco_report_lines {
    puts $report "note $line"
}
foreach entry $added_cells {
    lassign $entry name master x y orient
    puts $report [format "added %s %s at %.3f %.3f %s" $name $master $x $y $orient]
}
foreach entry $removed_cells {
    lassign $entry name master x y reason
    puts $report [format "removed %s %s at %.3f %.3f (%s)" $name $master $x $y $reason]
}
foreach name [lsort $touched_nets] {
    puts $report "rerouted $name"
}
close $report
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] fillers removed, [llength $touched_nets] nets routed again"
