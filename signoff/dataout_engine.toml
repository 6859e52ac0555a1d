include = "signoff/dataout_engine.limits.toml"
design = "design.json"

# The flow's variant, as FLOW_VARIANT in flow/flow.mk
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/dataout_engine/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/dataout_engine/$variant/6_final.odb"
gds = "build/flow/results/asap7/dataout_engine/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dataout_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dataout_engine.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dataout_engine.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The kit's model of the register file has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

# The kit ships only an empty stub as the staging SRAM's model.
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches 16 chains after placement; in the RTL scan_en drives only the clock gates' test enable, scan_in is unread and scan_out is tied low"

# POWER
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
