include = "signoff/trough_cpc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/trough_cpc.synth.v"
def = "build/flow/final.def"
gds = "build/views/trough_cpc.gds"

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
from = ["rst", "u_link.main_fifo_ready", "u_link.u_rx_fifo.read_gray", "u_link.u_rx_fifo.write_gray", "u_link.u_tx_fifo.read_gray", "u_link.u_tx_fifo.write_gray"]
reason = "the FIFOs' Gray pointers, and the main domain's reset state and its FIFO side's, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the main reset is synchronized into clk by flops that it sets at once, since it resets that whole domain, and into link_clk by a plain two-flop synchronizer, since the link domain keeps running through it"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
modes = ["func"]
reason = "the link reset enters only a plain two-flop synchronizer in link_clk, since the tx read pointer keeps running through it; the main domain takes that synchronizer's output through another"

[[crossing]]
scheme = "reset"
from = ["u_link.u_link_resets_sync.q[1]"]
modes = ["func"]
reason = "the main domain takes the link domain's copy of the link reset through a plain two-flop synchronizer, so it acts at clk edges and only after the tx read pointer has stopped"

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

# test bugs planted in a copy, each of which the bench must catch
[[fault]]
patch = "tests/faults/capacity_ignores_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/capacity_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/capacity_merged.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/record_place_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/record_grant_in_copy_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/answers_equal.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/link_resets_at_once.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/scan_chains_55.patch"
fails = "bench"
