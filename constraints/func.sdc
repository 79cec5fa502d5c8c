# Trough-CPC functional mode (ps, fF)
set ::cpc_mode func
set sdc_dir [file dirname [info script]]

source [file join $sdc_dir clocks.sdc]

# Scan shift is off in functional operation, so the flops take their D inputs
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir boundary.sdc]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
source [file join $sdc_dir main_ports.sdc]
source [file join $sdc_dir link_ports.sdc]
source [file join $sdc_dir scan_ports.sdc]
source [file join $sdc_dir async.sdc]
