# ECO on the routed database: last setup, hold and slew repair at SS and FF

source [file join [file dirname [info script]] setup.tcl]

read_stage 5_2_route {SS FF}
set ::clock_tree_built 1
read_constraints
file mkdir [file join $out_dir reports]
set_extraction_rules_file $::env(RCX_RULES)

# parasitics of the routed layout, one file for both corners
proc extract_and_read {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef [file join $::out_dir $name.spef]
    foreach corner {SS FF} {
        read_spef -corner $corner [file join $::out_dir $name.spef]
    }
}

extract_and_read 5_2_route
puts "eco: routed slack before the round"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repairs inside an incremental routing session, so that only the nets
# whose pins were touched lose their wires and are routed again.
global_route -start_incremental
repair_timing -setup {*}[tool_options repair_timing_setup]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
# The repair keeps 10 ps in hand: the block's margin at the RTL freeze, for
# a top that reads hold inside the block a few picoseconds worse than the
# block alone. Paths from inputs read better here than at FF alone, where
# flow/hold.tcl repairs them last.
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
global_route -end_incremental
set drc_file [file join $out_dir reports 6_eco_drc.rpt]
file delete $drc_file
detailed_route -output_drc $drc_file \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

write_db [file join $out_dir 6_eco.odb]

extract_and_read 6_eco
puts "eco: slack after the round"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# slew and load limits as sign-off reads them, with scan_en free
unset_case_analysis [get_ports scan_en]
puts "eco: slew and load limits with scan_en free"
report_check_types -max_slew -max_capacitance -violators -max_count 50 -no_line_splits -digits 1
set_case_analysis 0 [get_ports scan_en]
