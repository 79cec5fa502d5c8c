include = "signoff/trough_cpc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/trough_cpc.synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"
