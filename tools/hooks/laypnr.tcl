# Settings of laypnr's own, sourced by each stage after its constraints

# Steps and reports foretell sign-off's extracted timing, so that placed
# slack is read as the sign-off run will read it. Sign-off times the layout
# by the Liberty tables on one extraction a corner, with no crosstalk, so
# the aim takes no factor on late data, no coupling and no stack effect
# (-placed). Its default read setup 79 to 301 ps worse than sign-off on run
# N's layout and hold at FF 5 to 30 ps worse, so the flow repaired against
# a figure that sign-off never reaches.
set_signoff_aim -placed

# Setup repair at high effort also places again on the new logic.
set_effort high

# Options that laypnr adds to OpenROAD's commands; the stages append them.
# The tree builder spends skew on timing unless -max_skew bounds it, and
# repair leaves nets under case analysis (scan_en) unbuffered without
# -case_ports.
set ::flow_options(global_placement) {-virtual_cts}
set ::flow_options(repair_design) {-case_ports}
set ::flow_options(clock_tree_synthesis) {-max_skew 40}

# laypnr's check of the routed metal (opens, dead ends, rings), which the
# final report counts as wiring faults
set ::flow_commands(wiring_check) check_wiring

