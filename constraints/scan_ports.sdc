# Scan chain ports

# Chain 0 is on link_clk and the others on clk. The tester's budget at each
# scan port is 40% of the chain clock's period, which is 4 ns of the 10 ns
# shift. In func the same share holds, so that no port goes unconstrained.
set clk_scan [at_mean_arrival clk]
set link_scan [at_mean_arrival link_clk]

set clk_scan_in {}
set clk_scan_out {}
foreach port [get_ports scan_in*] {
    if {[get_full_name $port] ne "scan_in\[0\]"} { lappend clk_scan_in $port }
}
foreach port [get_ports scan_out*] {
    if {[get_full_name $port] ne "scan_out\[0\]"} { lappend clk_scan_out $port }
}

set_input_delay {*}$link_scan -max [expr {0.4 * $link_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$link_scan -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$link_scan -max [expr {0.4 * $link_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$link_scan -min 0 [get_ports {scan_out[0]}]

set_input_delay {*}$clk_scan -max [expr {0.4 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_scan -min 0 $clk_scan_in
set_output_delay {*}$clk_scan -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_scan -min 0 $clk_scan_out
