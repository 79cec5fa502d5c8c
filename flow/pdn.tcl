# Power grid: M1 and M2 rails, M5 over the macros' M4 pins, M6, and M7 over
# the whole outline as the block's supply pins

source [file join [file dirname [info script]] setup.tcl]

read_stage 1_floorplan
read_constraints

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# A VDD and VSS pair every 5.4 um takes 14 of the 84 M6 tracks there (17%).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# One strap every 5.4 um, VDD and VSS in turn, takes 11 or 12 of the 84 M7
# tracks (14%); the straps run to the die edge for the chip grid above.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, under the 45 nm that the rules ask;
# 78 nm centres give 46 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# The SRAMs' M4 supply pins join the M5 straps that cross them.
define_pdn_grid -name sram -macro -default -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage 2_pdn
