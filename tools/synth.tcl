# Trough-CPC synthesis script for gatesyn (gatesyn tools/synth.tcl)

set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Libraries. The first file sets the time unit, so the cells (ps) come
# first and the SRAMs (ns) last; the SRAMs then stay black boxes.
foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $::env(SYNTH_SET_RC)

# Cells. Scan replaces DFFHQN by SDFH after the floorplan, so every flop
# must have that twin: DFFHQx4 (a Q output) and the falling-edge flops are
# barred, and so are the scan flops themselves. The tiny and HB cells are
# barred to ease routing, as in the kit's own flow.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* DFFHQx4_* DFFLQ*}

# Registers pair by name with the RTL. Constant and equal registers stay,
# and every register keeps the polarity of its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Each constant output has a tie cell of its own, so that scan stitching
# can take each scan_out port from its tie alone.
set_tie_cells -per_port

# Every module is kept for its name only, and optimised across its borders,
# so that cells can be counted by unit in the flat netlist.
set_keep_hierarchy -all -across

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Enables that the RTL leaves as multiplexers get the ICG cell, 32 flops
# at most behind each. Their SE pins are tied low here; the floorplan's
# scan swap moves them onto scan_en.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -max_bits 32

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_self_check > $out_dir/self_check.rpt
write_netlist -flat -paths $out_dir/$::env(SYNTH_TOP).synth.v

# the inferred gates, for the equivalence check
write_hints $out_dir/hints
