# Port timing at one corner, of the block (SIDE=block) or of its Liberty
# model in a wrapper that holds one instance of it (SIDE=model), under the
# functional port budgets; flow/check_liberty.py compares the two

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set ::clock_tree_built 1

if {$::env(SIDE) eq "block"} {
    read_stage final $corner
    read_spef [file join $out_dir final.spef]
    read_constraints
    # The figures leave out the reconvergence credit, which the model has
    # none of, so the worst path is chosen without it too. With the credit,
    # an output whose register shares more of the tree with the reference
    # register hid behind a later one.
    set ::sta_crpr_enabled 0
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MODEL_LEF)] {
        read_lef $lef
    }
    read_timing_libraries $corner
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(WRAPPER)
    link_design trough_cpc_wrapper

    # The wrapper has no layout, so it takes the SDC alone and none of the
    # stages' settings. Its derates also act on the model's clock-to-output
    # arcs, which the model gives without them, as the block's do.
    read_sdc $::env(SDC_FILE)
}

# port groups of the budgets
set groups [dict create \
    tap_inputs [get_ports tap_*] \
    link_inputs [get_ports {link_rx_valid link_rx_data[*] link_tx_ready}] \
    fault_pulse [get_ports fault_pulse] \
    link_outputs [get_ports {link_rx_ready link_tx_valid link_tx_data[*]}]]

set out [open $::env(PORTS_OUT) w]
puts $out "# port timing of the $::env(SIDE) at $corner"
dict for {group ports} $groups {
    set direction [expr {[string match *inputs $group] ? "-from" : "-to"}]
    foreach kind {max min} {
        with_output_to_variable text { report_checks $direction $ports -path_delay $kind -digits 3 -format full -no_line_splits }
        puts $out "== $group $kind"
        puts $out $text
    }
}
close $out
