include = "signoff/gunwale_nmt.limits.toml"
design = "designs/gunwale_nmt.json"
name = "gunwale_nmt-$variant"

[vars]
variant = "base"
build = "build/flow/gunwale_nmt"
results = "build/flow/gunwale_nmt/results/asap7/gunwale_nmt/$variant"
bank_views = "build/flow/nmt_bank/views-base"
engine_views = "build/flow/nmt_msg_engine/views-$variant"
bank_results = "build/flow/nmt_bank/results/asap7/nmt_bank/base"
engine_results = "build/flow/nmt_msg_engine/results/asap7/nmt_msg_engine/$variant"
# each partition's whole run, as make signoff names it
bank_signoff = "build/signoff-runs/layout-nmt_bank-base"
engine_signoff = "build/signoff-runs/layout-nmt_msg_engine-$variant"

[files]
synth = "$build/synth/netlist.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gunwale_nmt.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gunwale_nmt.sdc"]

# hardened partitions
# power over the sustained part of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Release 2.0's power target: at most 78.6 mW, 10% below release 1.3's lower figure (rev B,
# 87.40 mW), and at most 90% of release 1.3 on the locked workload (78.97 and 78.72 mW),
# whichever is lower, at either revision
[[goal]]
figure = "power_mw"
max = 78.6

[[macro]]
name = "nmt_bank"
lef = "$bank_views/nmt_bank.lef"
gds = "$bank_results/6_final.gds"
report = "$bank_signoff/report.json"
lib = { slow = "$bank_views/nmt_bank_slow.lib", typical = "$bank_views/nmt_bank_typical.lib", fast = "$bank_views/nmt_bank_fast.lib" }

[[macro]]
name = "nmt_msg_engine"
lef = "$engine_views/nmt_msg_engine.lef"
gds = "$engine_results/6_final.gds"
report = "$engine_signoff/report.json"
lib = { slow = "$engine_views/nmt_msg_engine_slow.lib", typical = "$engine_views/nmt_msg_engine_typical.lib", fast = "$engine_views/nmt_msg_engine_fast.lib" }

# register files inside the partitions
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through the two-stage reset synchronizers"

# register access, fabric to core: a four-phase request with held address and data
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.core_req*"]
reason = "the request is a level held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.core_addr*", "u_ahb_slave.core_write*", "u_ahb_slave.core_wdata*"]
reason = "held still while the request is up and read only once the synchronized request is seen"

# register access, core to fabric: acknowledge, liveness, interrupt conditions and held read data
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.ack*", "u_core_regs.alive*", "u_core_regs.irq_cond*"]
reason = "registered levels, each sampled by its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.rdata*"]
reason = "held until the request drops and taken into hrdata only after the synchronized acknowledge"

# inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "registers are selected by haddr[7:0] alone and the upper address bits are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is selected by htrans[1], so NONSEQ and SEQ are served alike"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
