include = "signoff/txq_sched.limits.toml"
design = "designs/txq_sched.json"

[files]
synth = "build/txq_sched/synth/synth.v"
def = "build/txq_sched/9_final.def"
gds = "build/txq_sched/txq_sched.gds"

# Power is taken over the workload's measured window alone, since the run goes on with other cases.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Every partition port is registered on both sides; the top keeps 55% of the period.
[[timing.port]]
name = "*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/txq_sched.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txq_sched.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/macros/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
  "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "the configuration bus is 32 bits wide at every target, and the scheduler's registers (weights, tick period) take bits 15:0 only"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the scheduler's reset comes synchronized from the top, so it has no synchronizer for test_mode to bypass; the port is declared with the other scan ports of every level"
