# Timing-driven placement, design repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]

read_stage 3_1_place_gp
read_constraints

estimate_parasitics -placement
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY) {*}[tool_options global_placement]

# scan_en, under case analysis, needs its buffer tree from this repair too
estimate_parasitics -placement
repair_design {*}[tool_options repair_design]
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage 3_place
