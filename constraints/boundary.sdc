# Drivers and loads at the block edge

# Every input, the clocks included, is driven as by a BUFx4. The home node,
# the safety island and the tester drive through the top's own repeaters,
# and a BUFx4 is what such a repeater is sized to here (drive 4 of the
# allowed 8), which leaves our input buffers a realistic slew.
# Timing models are written without it (::cpc_timing_model), since a
# model would count this driver into every arc and its user brings its own.
if {![info exists ::cpc_timing_model]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Each output sees one repeater input (about 0.5 fF) and some 25 um of
# wire to it at about 0.18 fF/um, so 5 fF.
set_load 5 [all_outputs]
