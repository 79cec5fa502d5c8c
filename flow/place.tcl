# Timing-driven placement, design repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]

read_stage 3_1_place_gp
read_constraints

# Routability-driven as well: after the fault collection change, the
# placement of run L5 crowded repair cells of bank 8 into the corner of its
# table's pin edge at the core's top, whose gcell row lies mostly outside
# the core, and global routing left one M4 edge a track over there.
estimate_parasitics -placement
global_placement -timing_driven -routability_driven -skip_initial_place -density $::env(PLACE_DENSITY) {*}[tool_options global_placement]

# Every port gets a buffer of its own, which later repairs must keep, so
# that the block's edge sees one known input pin and one known driver.
# The scan ports are left free, since stitching after the tree moves them.
# Both direction flags are given, since ports whose outside the
# constraints describe are otherwise left out.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
            incr port_buffers
        }
    }
}
puts "place: $port_buffers port buffers kept"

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
