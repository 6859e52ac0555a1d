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

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["place_addr[0]", "place_addr[1]", "place_addr[2]", "place_addr[3]", "place_addr[4]"]
reason = "writes are 32-byte aligned, so address bits 4:0 are zero"

[[allow]]
what = "constant_output"
names = ["r2t_sn[16]", "r2t_sn[17]", "r2t_sn[18]", "r2t_sn[19]", "r2t_sn[20]", "r2t_sn[21]", "r2t_sn[22]",
  "r2t_sn[23]", "r2t_sn[24]", "r2t_sn[25]", "r2t_sn[26]", "r2t_sn[27]", "r2t_sn[28]", "r2t_sn[29]", "r2t_sn[30]",
  "r2t_sn[31]"]
reason = "the R2TSN is kept in 16 bits and zero-extended on the port"

[[allow]]
what = "constant_output"
names = ["r2t_ttt[26]", "r2t_ttt[27]", "r2t_ttt[28]", "r2t_ttt[29]", "r2t_ttt[30]", "r2t_ttt[31]"]
reason = "a TTT is {6'b0, tag, task}, so that it can never equal the unsolicited marker 0xFFFFFFFF"

[[allow]]
what = "unread_input"
names = ["rx_data_last"]
reason = "the engine counts a PDU's beats from the length in its header and pairs headers and payload in order"

[[allow]]
what = "unread_input"
names = ["setup_data[227]", "setup_data[252]", "setup_data[253]", "setup_data[254]", "setup_data[255]"]
reason = "ImmediateData is implied by a nonzero immediate data length, and bits 255:252 are reserved"

# POWER
# The steady window is 26,214 cycles long so that a slow placement side shows in the throughput figures.
# Power takes its activity from the 4,000 cycles in the middle of that window.
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
