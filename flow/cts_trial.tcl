# Trial clock tree: clk insertion delay and skew at SS on the placement

source [file join [file dirname [info script]] setup.tcl]

read_stage 3_place
read_constraints

set insertion_limit 380.0
set skew_limit 60.0
set block [ord::get_db_block]

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Take their clock pins off the net for the build
# and hang them on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# The clock's wire estimate takes M6, the layer that the trunk is meant for.
set_wire_rc -clock -layer M6
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 50 {*}[tool_options clock_tree_synthesis]

# Each SRAM clock pin gets a leaf buffer of its own beside the macro, fed
# from the net that feeds the nearest leaf of the tree that its own net
# became. A bare leaf would slow by the pin's 25 fF, and a net behind a
# clock gate would gate the SRAM.
proc tree_leaves {root} {
    set leaves {}
    set pending [list $root]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set driver ""
        set registers 0
        foreach pin [$net getITerms] {
            set master [[$pin getInst] getMaster]
            if {[$pin isOutputSignal]} {
                set driver $pin
            } elseif {[regexp {^(BUF|INV|CKINV|CLKBUF)} [$master getName]]} {
                set next [[[$pin getInst] findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } elseif {[[$pin getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]]} {
                incr registers
            }
        }
        if {$driver ne "" && $registers > 0} {
            lappend leaves [list $driver {*}[lrange [$driver getAvgXY] 1 2]]
        }
    }
    return $leaves
}

set index 0
foreach pair $sram_clocks {
    lassign $pair iterm root_net
    lassign [$iterm getAvgXY] found mx my
    set best ""
    set best_distance 1e30
    foreach leaf [tree_leaves $root_net] {
        lassign $leaf driver dx dy
        set distance [expr {abs($dx - $mx) + abs($dy - $my)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts trial: no leaf of the tree near [[$iterm getInst] getName]"
    }
    set leaf_buffer [$best getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set side [expr {[[$iterm getInst] getOrient] eq "MY" ? 1 : -1}]
    $buffer setLocation [expr {$mx + $side * [dbu 3.0]}] [expr {$my - [dbu 1.0]}]
    $buffer setPlacementStatus PLACED
    incr index
}
detailed_placement

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# insertion and skew of clk at its registers and SRAM clock pins
proc clock_latency {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [list $early $late]
}

# Skew is taken between the midpoints of early and late arrival, which the
# 5% derates part by some 25 ps; insertion is the latest late arrival.
set register_times {}
set macro_times {}
set latest 0.0
set macro_masters [lsort -unique [lmap pair $sram_clocks { [[[lindex $pair 0] getInst] getMaster] getName }]]
set clock_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock == 1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
        lappend clock_pins [list register $pin]
    }
}
foreach pair $sram_clocks {
    set name [string map {\\ {} [ \\[ ] \\]} [[[lindex $pair 0] getInst] getName]]
    lappend clock_pins [list macro [get_pins $name/clk]]
}
foreach entry $clock_pins {
    lassign $entry kind pin
    set times [clock_latency $pin clk]
    if {$times eq ""} continue
    lassign $times early late
    set latest [expr {max($latest, $late)}]
    lappend ${kind}_times [expr {($early + $late) / 2}]
}
if {![llength $register_times] || ![llength $macro_times]} {
    error "cts trial: no clk latency found at the registers or SRAMs"
}
set all_times [concat $register_times $macro_times]
set skew [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]
set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]

set report [open [file join $out_dir 4_cts_trial.rpt] w]
foreach channel [list stdout $report] {
    puts $channel [format "clk registers: %d, latency %.1f to %.1f ps, mean %.1f ps" [llength $register_times] \
        [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] [mean_clock_arrival clk]]
    puts $channel [format "clk SRAM clock pins: %d, latency %.1f to %.1f ps" [llength $macro_times] \
        [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
    puts $channel [format "clk insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f): %s" \
        $latest $insertion_limit $skew $skew_limit $verdict]
}
close $report
report_clock_skew -clock clk
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 4_cts_trial
