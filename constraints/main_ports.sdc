# Main clock interface: the home-node taps and the fault pulse

set main_clock [at_mean_arrival clk]

# taps, from the abutting home node
set_input_delay {*}$main_clock -max 350 [get_ports tap_*]
set_input_delay {*}$main_clock -min 0 [get_ports tap_*]

# fault pulse, to the safety island's collector
set_output_delay {*}$main_clock -max 390 [get_ports fault_pulse]
set_output_delay {*}$main_clock -min 0 [get_ports fault_pulse]
