# Insertion delay and skew of clk at SS, TT and FF, from a stage's database

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
set corners {SS TT FF}
read_stage $stage $corners
set ::clock_tree_built 1
read_constraints

# Routed stages bring their extracted parasitics, the others an estimate.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
} else {
    estimate_parasitics -placement
}

# Late arrival at a rising clock pin, in ps; empty where the clock is absent.
proc late_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return $late
}

# Sinks are the register and SRAM clock pins, registers behind clock gates
# included. The gates' own clock pins sit inside the tree, ahead of their
# flops, so they count in insertion but not in skew.
set sinks {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock == 1"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    lappend sinks [list [expr {[string match fakeram* $master] ? "macro" : "register"}] $pin]
}
foreach pin [get_pins -quiet -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks [list gate $pin]
    }
}

set insertion_limit 380.0
set skew_limit 60.0
set report [open $::env(REPORT) w]
puts $report "# clk tree of $stage, late arrivals in ps; skew is the spread of register and SRAM arrivals"
foreach corner $corners {
    set times [dict create register {} macro {} gate {}]
    foreach sink $sinks {
        lassign $sink kind pin
        set late [late_arrival $pin clk $corner]
        if {$late ne ""} {
            dict lappend times $kind $late
        }
    }
    set counted [concat [dict get $times register] [dict get $times macro]]
    if {![llength [dict get $times register]] || ![llength [dict get $times macro]]} {
        error "clock report: no clk arrival at the registers or SRAMs at $corner"
    }
    set insertion [tcl::mathfunc::max {*}$counted {*}[dict get $times gate]]
    set skew [expr {[tcl::mathfunc::max {*}$counted] - [tcl::mathfunc::min {*}$counted]}]
    set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
    puts $report "== clock $corner"
    dict for {kind values} $times {
        if {[llength $values]} {
            puts $report [format "%s %d %.1f %.1f" ${kind}s [llength $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        } else {
            puts $report "${kind}s 0"
        }
    }
    puts $report [format "insertion_ps %.1f" $insertion]
    puts $report [format "skew_ps %.1f" $skew]
    puts $report [format "verdict %s (insertion limit %.0f ps, skew limit %.0f ps)" $verdict $insertion_limit $skew_limit]
    puts [format "clock report: %s clk insertion %.1f ps, skew %.1f ps: %s" $corner $insertion $skew $verdict]
}
close $report
