# First global placement, then scan stitching by location

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]

read_stage 2_pdn
read_constraints

global_placement -density $::env(PLACE_DENSITY) -skip_io

stitch_scan_chains

save_stage 3_1_place_gp
