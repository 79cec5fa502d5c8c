# Clocks, uncertainty and derates of both modes

# periods
if {$::cpc_mode eq "shift"} {
    set clk_period 10000.0
    set link_period 10000.0
} else {
    set clk_period 869.5
    set link_period 2500.0
}

# main clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# safety link clock
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 75 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# The flow reads this file again once the tree is built, with
# ::clock_tree_built set, and the clocks are then timed through it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays get 10% each way.
foreach macro {fakeram_256x64 fakeram7_128x64} {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {[llength $macro_cells]} {
        set_timing_derate -early 0.90 -cell_delay $macro_cells
        set_timing_derate -late 1.10 -cell_delay $macro_cells
    }
}
