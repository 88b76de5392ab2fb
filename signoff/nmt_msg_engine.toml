include = "signoff/nmt_msg_engine.limits.toml"
design = "designs/nmt_msg_engine.json"
name = "nmt_msg_engine-$variant"

[vars]
variant = "base"
build = "build/flow/nmt_msg_engine"
results = "build/flow/nmt_msg_engine/results/asap7/nmt_msg_engine/$variant"

[files]
synth = "$build/synth/netlist.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nmt_msg_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nmt_msg_engine.sdc"]

# router links, 45 ps inside the top's budget for the top's own wiring
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# inputs behind the crossbars' arbiters, derived in doc/constraints.rst
[[timing.port]]
name = ["out_req_*", "net_req_ready", "net_rsp_*", "port0_rsp_ready", "port1_rsp_ready"]
modes = ["func"]
input_ns = [0.0, 0.56]

# scan chains, from and to the tile's pins
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

# registered outputs to the spine, OWNER_MAP and synchronized reset
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# power over the sustained part of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

# the banks' register files, in the top's bench only
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
