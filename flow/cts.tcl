# Clock tree, then setup repair at SS and hold repair at FF

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]

read_stage 3_place {SS FF}
read_constraints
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

# Each SRAM clock pin gets a buffer of its own beside the macro, fed from
# the net that feeds the nearest register leaf of the tree, so that it
# stands level with the leaf buffers. A net behind a clock gate would gate
# the SRAM, so only the ungated tree is searched.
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
        error "cts: no register leaf near [[$iterm getInst] getName]"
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
puts "cts: $index SRAM clock pins hung on the register tree"

# With the wire to the macro and the pin's 25 fF, most SRAMs come 15 to
# 25 ps after the registers at SS, which breaks the skew limit and asks for
# more hold cells at their inputs. An SRAM that comes over 10 ps after the
# median register moves one level up the tree; moving all of them spread
# the SRAMs over 70 ps, since some higher nets lie far from the macro.
proc late_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
    if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
        return {}
    }
    return $late
}
estimate_parasitics -placement
set register_times {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock == 1"] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_times [late_arrival $pin SS]
    }
}
set register_times [lsort -real [lsearch -all -inline -not $register_times {}]]
set median [lindex $register_times [expr {[llength $register_times] / 2}]]
set moved 0
for {set i 0} {$i < $index} {incr i} {
    set buffer [$block findInst "sram_clock_buffer_$i"]
    set late [late_arrival [get_pins "sram_clock_buffer_$i/Y"] SS]
    if {$late eq "" || $late <= $median + 10.0} continue
    set input [$buffer findITerm A]
    lassign [net_driver [$input getNet]] kind driver
    if {$kind ne "iterm" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $parent
    incr moved
}
puts [format "cts: registers at %.1f to %.1f ps at SS, median %.1f; %d SRAM clocks moved up a level" \
    [lindex $register_times 0] [lindex $register_times end] $median $moved]

restitch_scan_chains
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# the new scan connections get their buffers
repair_design {*}[tool_options repair_design]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# setup at SS, then hold at FF (the SRAM inputs ask 50 ps)
repair_timing -setup {*}[tool_options repair_timing_setup]
# Hold cells are the HB delay cells, which the flow bars elsewhere: an
# HB4 gives 29 ps at FF in the area of a BUFx4, which gives 16, and the
# SRAM inputs need 50 ps or more.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
# The timer reads hold as sign-off does, within a picosecond, so the repair
# keeps 10 ps in hand: the block's margin at the RTL freeze, for a top that
# reads hold inside the block a few picoseconds worse than the block alone.
repair_timing -hold -hold_margin 10 {*}[tool_options repair_timing_hold]

# Hold cells and the scan enable's buffers can leave slews over the
# library's 320 ps once wired (an HB1 before an SRAM pin, a BUFx12 on 65
# scan enables), so the delay cells are barred again and slew and load
# are repaired last. The repair keeps 15% of the limit in hand: in the
# sign-off run at the RTL freeze, scan-enable pins that the flow read
# within the limit were read up to 8.9% over it (348.4 ps against 320 ps).
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
# The timer gives a net that set_case_analysis holds constant no slew of its
# own (60 ps at the scan-enable branches that sign-off read at 326 ps), so
# the repair runs with scan_en free, as sign-off reads slews in both
# modes, and the constant of constraints/func.sdc comes back after it.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 {*}[tool_options repair_design]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts: slack after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

save_stage 4_cts
