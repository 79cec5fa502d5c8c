# Safety link interface, on link_clk

set link_clock [at_mean_arrival link_clk]
set link_inputs [get_ports {link_rx_valid link_rx_data[*] link_tx_ready}]
set link_outputs [get_ports {link_rx_ready link_tx_valid link_tx_data[*]}]

# The safety island is across the die, so half of the 2.5 ns goes outside.
set_input_delay {*}$link_clock -max 1250 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs
set_output_delay {*}$link_clock -max 1250 $link_outputs
set_output_delay {*}$link_clock -min 0 $link_outputs
