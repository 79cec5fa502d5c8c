# Asynchronous resets and the crossings between clk and link_clk

# One functional clk period bounds every asynchronous path, in both modes:
# it is a bound on wire and buffers, not a timing relation to a clock.
set async_bound 869.5

# rst_n is asynchronous to both clocks and goes only to reset synchronizers:
# the set of the main domain's, where recovery to a clock it does not know
# means nothing, and the first stage of a plain synchronizer in link_clk.
# The input delay only gives the port an arrival, so that the bound below
# applies to the first stage's D input; the bound replaces its clock relation.
set_input_delay 0 -clock [get_clocks link_clk] [get_ports {rst_n link_rst_n}]
set_max_delay $async_bound -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers take any removal or hold time, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]

# link_rst_n goes only to the first stage of a plain synchronizer in
# link_clk, and is bounded alike.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports link_rst_n]
# Its synchronizer takes any hold time, so it has no hold check.
set_false_path -hold -from [get_ports link_rst_n]

# The two clocks are asynchronous. Every path between them enters a two-flop
# synchronizer or is a FIFO word whose pointer passed one, so each path is
# bounded to one period of the faster clock, which keeps the skew between
# the bits of a Gray pointer or a held word below one sampling period.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
# A crossing from clk into link_clk has no hold relation to keep.
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
# The link side is bounded the same way into the clk domain.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
# A crossing from link_clk into clk has no hold relation to keep.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]
