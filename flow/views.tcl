# Hand-off views of the final layout: with CORNER set, that corner's timing
# model; else the LEF abstract, the netlist, the SDC and the SPEF files

source [file join [file dirname [info script]] setup.tcl]

set views $::env(VIEWS_OUT)
set top trough_cpc
set ::clock_tree_built 1
file mkdir $views

if {[info exists ::env(CORNER)]} {
    # One corner a session: with several loaded, a model takes the slow
    # clock-to-output at the fast corner too, which hides hold at the top.
    set corner $::env(CORNER)
    read_stage final $corner
    set ::cpc_timing_model 1
    read_constraints
    read_spef [file join $out_dir final.spef]
    write_timing_model -library_name ${top}_$corner -cell_name $top [file join $views ${top}_$corner.lib]
} else {
    read_stage final
    read_constraints
    write_abstract_lef [file join $views $top.lef]
    write_verilog -remove_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} [file join $views $top.v]
    write_sdc [file join $views $top.sdc]

    # The kit has one set of extraction rules, so the corners share one
    # extraction; each corner still gets its file under its own name.
    foreach corner {SS TT FF} {
        file copy -force [file join $out_dir final.spef] [file join $views ${top}_$corner.spef]
    }
}
