# Trough-CPC scan shift mode (ps, fF)
set ::cpc_mode shift
set sdc_dir [file dirname [info script]]

source [file join $sdc_dir clocks.sdc]

# The tester holds scan_en high for the whole shift, so the flops take SI
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_dir boundary.sdc]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
source [file join $sdc_dir main_ports.sdc]
source [file join $sdc_dir link_ports.sdc]
source [file join $sdc_dir scan_ports.sdc]
source [file join $sdc_dir async.sdc]
