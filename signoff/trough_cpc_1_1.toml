# Release 1.1: the ECO on the 1.0 routed database. The checks, modes and
# lists below are 1.0's; the design is the patched copy, and the layout the
# ECO stage's.
include = "signoff/trough_cpc.limits.toml"
design = "eco/design.json"
patience = 3

# the patched RTL's synthesis, for the equivalence checks, and the ECO layout
[files]
synth = "build/eco/synth/trough_cpc.synth.v"
def = "build/eco/final.def"
gds = "build/eco/views/trough_cpc.gds"

# the seven-metal views that the layout was made with
[platform]
lef = ["build/platform/tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# table macros; the kit's model ORs writes, so ours is used
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# record store; the kit ships no model
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[power]
workload = "test=workload"
# the record store's macros draw the same 3.5 mW at full activity as the tables
macro_mw.fakeram7_128x64 = 3.5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

# drivers and loads at every port, as constraints/boundary.sdc sets them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "fault_pulse"
modes = ["shift"]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "link_rx_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "link_tx_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# scan ports: 40% of the 10 ns shift period each way, on the chain's own clock
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]

# clock-domain crossings, all in the link
[[crossing]]
scheme = "synchroniser"
from = ["rst", "u_link.u_rx_fifo.read_gray", "u_link.u_rx_fifo.write_gray", "u_link.u_tx_fifo.read_gray", "u_link.u_tx_fifo.write_gray"]
reason = "the FIFOs' Gray pointers and the main domain's reset state, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the main reset is synchronized into both clocks, asserted at once and released through two flops"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
modes = ["func"]
reason = "the link reset is synchronized into both clocks, asserted at once and released through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_tx_fifo.storage"]
to = ["u_link.u_tx.payload", "u_link.u_tx.register_packet", "u_link.u_tx.word"]
reason = "a record FIFO word is read in link_clk only once the synchronized write pointer shows it written, and stays unchanged until the read pointer passes it"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_rx_fifo.storage"]
to = ["u_link.cfg_addr", "u_link.cfg_data", "u_link.cfg_type"]
reason = "a configuration FIFO word is read in clk only once the synchronized write pointer shows it written, and stays unchanged until the read pointer passes it"

# The start is 1.0's routed layout as make rebuilds it, which the ECO stage
# checks against run REL's DEF. The new register's clock pin is the one new
# sink of the tree, on an ungated clk leaf buffer. The fillers that new cells
# displace are not counted as removed cells, so they need no entry.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_error_unit.cap_pulse_en$_DFFE_PP_"]
reason = "CTRL bit 4 is a new register on an existing clk leaf; every other cell, pin and clock sink is release 1.0's"

# the ECO's own figures, from its plan (eco/capacity_pulse.tcl): 27 cells
# and their 81 nets, on fillers that give way
[[goal]]
figure = "cells_added"
max = 27

[[goal]]
figure = "cells_removed"
max = 113

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 81

# planted faults of the capacity pulse, each of which the bench must catch
[[fault]]
patch = "eco/faults/ignores_enable.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/early.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/merged.patch"
fails = "bench"
