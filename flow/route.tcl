# Detailed route on M1 to M7

source [file join [file dirname [info script]] setup.tcl]

read_stage 5_1_grt {SS FF}
set ::clock_tree_built 1
read_constraints
file mkdir [file join $out_dir reports]

detailed_route -output_drc [file join $out_dir reports 5_2_route_drc.rpt] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

save_stage 5_2_route
