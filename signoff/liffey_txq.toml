include = "signoff/liffey_txq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/liffey_txq/synth/synth.v"
def = "build/liffey_txq/9_final.def"
gds = "build/liffey_txq/liffey_txq.gds"

# Power is taken over the workload's measured window alone, since the run goes on with other cases.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# Each supply is fed at the plan's bumps, 50 um apart on its M9 straps, three points under each
# 16 um pad.
# BUMPS: from the power grid stage (make bump-sources); do not edit by hand
sources.VDD = [["M9", 19.830, 7.167], ["M9", 19.830, 12.500], ["M9", 19.830, 17.833], ["M9", 19.830, 57.167], ["M9", 19.830, 62.500], ["M9", 19.830, 67.833], ["M9", 19.830, 107.167], ["M9", 19.830, 112.500], ["M9", 19.830, 117.833], ["M9", 19.830, 157.167], ["M9", 19.830, 162.500], ["M9", 19.830, 167.833], ["M9", 19.830, 207.167], ["M9", 19.830, 212.500], ["M9", 19.830, 217.833], ["M9", 19.830, 257.167], ["M9", 19.830, 262.500], ["M9", 19.830, 267.833], ["M9", 69.830, 7.167], ["M9", 69.830, 12.500], ["M9", 69.830, 17.833], ["M9", 69.830, 57.167], ["M9", 69.830, 62.500], ["M9", 69.830, 67.833], ["M9", 69.830, 107.167], ["M9", 69.830, 112.500], ["M9", 69.830, 117.833], ["M9", 69.830, 157.167], ["M9", 69.830, 162.500], ["M9", 69.830, 167.833], ["M9", 69.830, 207.167], ["M9", 69.830, 212.500], ["M9", 69.830, 217.833], ["M9", 69.830, 257.167], ["M9", 69.830, 262.500], ["M9", 69.830, 267.833], ["M9", 119.830, 7.167], ["M9", 119.830, 12.500], ["M9", 119.830, 17.833], ["M9", 119.830, 57.167], ["M9", 119.830, 62.500], ["M9", 119.830, 67.833], ["M9", 119.830, 107.167], ["M9", 119.830, 112.500], ["M9", 119.830, 117.833], ["M9", 119.830, 157.167], ["M9", 119.830, 162.500], ["M9", 119.830, 167.833], ["M9", 119.830, 207.167], ["M9", 119.830, 212.500], ["M9", 119.830, 217.833], ["M9", 119.830, 257.167], ["M9", 119.830, 262.500], ["M9", 119.830, 267.833], ["M9", 169.830, 7.167], ["M9", 169.830, 12.500], ["M9", 169.830, 17.833], ["M9", 169.830, 57.167], ["M9", 169.830, 62.500], ["M9", 169.830, 67.833], ["M9", 169.830, 107.167], ["M9", 169.830, 112.500], ["M9", 169.830, 117.833], ["M9", 169.830, 157.167], ["M9", 169.830, 162.500], ["M9", 169.830, 167.833], ["M9", 169.830, 207.167], ["M9", 169.830, 212.500], ["M9", 169.830, 217.833], ["M9", 169.830, 257.167], ["M9", 169.830, 262.500], ["M9", 169.830, 267.833], ["M9", 219.830, 7.167], ["M9", 219.830, 12.500], ["M9", 219.830, 17.833], ["M9", 219.830, 57.167], ["M9", 219.830, 62.500], ["M9", 219.830, 67.833], ["M9", 219.830, 107.167], ["M9", 219.830, 112.500], ["M9", 219.830, 117.833], ["M9", 219.830, 157.167], ["M9", 219.830, 162.500], ["M9", 219.830, 167.833], ["M9", 219.830, 207.167], ["M9", 219.830, 212.500], ["M9", 219.830, 217.833], ["M9", 219.830, 257.167], ["M9", 219.830, 262.500], ["M9", 219.830, 267.833], ["M9", 269.830, 7.167], ["M9", 269.830, 12.500], ["M9", 269.830, 17.833], ["M9", 269.830, 57.167], ["M9", 269.830, 62.500], ["M9", 269.830, 67.833], ["M9", 269.830, 107.167], ["M9", 269.830, 112.500], ["M9", 269.830, 117.833], ["M9", 269.830, 157.167], ["M9", 269.830, 162.500], ["M9", 269.830, 167.833], ["M9", 269.830, 207.167], ["M9", 269.830, 212.500], ["M9", 269.830, 217.833], ["M9", 269.830, 257.167], ["M9", 269.830, 262.500], ["M9", 269.830, 267.833], ["M9", 319.830, 7.167], ["M9", 319.830, 12.500], ["M9", 319.830, 17.833], ["M9", 319.830, 57.167], ["M9", 319.830, 62.500], ["M9", 319.830, 67.833], ["M9", 319.830, 107.167], ["M9", 319.830, 112.500], ["M9", 319.830, 117.833], ["M9", 319.830, 157.167], ["M9", 319.830, 162.500], ["M9", 319.830, 167.833], ["M9", 319.830, 207.167], ["M9", 319.830, 212.500], ["M9", 319.830, 217.833], ["M9", 319.830, 257.167], ["M9", 319.830, 262.500], ["M9", 319.830, 267.833], ["M9", 369.830, 7.167], ["M9", 369.830, 12.500], ["M9", 369.830, 17.833], ["M9", 369.830, 57.167], ["M9", 369.830, 62.500], ["M9", 369.830, 67.833], ["M9", 369.830, 107.167], ["M9", 369.830, 112.500], ["M9", 369.830, 117.833], ["M9", 369.830, 157.167], ["M9", 369.830, 162.500], ["M9", 369.830, 167.833], ["M9", 369.830, 207.167], ["M9", 369.830, 212.500], ["M9", 369.830, 217.833], ["M9", 369.830, 257.167], ["M9", 369.830, 262.500], ["M9", 369.830, 267.833], ["M9", 419.830, 7.167], ["M9", 419.830, 12.500], ["M9", 419.830, 17.833], ["M9", 419.830, 57.167], ["M9", 419.830, 62.500], ["M9", 419.830, 67.833], ["M9", 419.830, 107.167], ["M9", 419.830, 112.500], ["M9", 419.830, 117.833], ["M9", 419.830, 157.167], ["M9", 419.830, 162.500], ["M9", 419.830, 167.833], ["M9", 419.830, 207.167], ["M9", 419.830, 212.500], ["M9", 419.830, 217.833], ["M9", 419.830, 257.167], ["M9", 419.830, 262.500], ["M9", 419.830, 267.833], ["M9", 469.830, 7.167], ["M9", 469.830, 12.500], ["M9", 469.830, 17.833], ["M9", 469.830, 57.167], ["M9", 469.830, 62.500], ["M9", 469.830, 67.833], ["M9", 469.830, 107.167], ["M9", 469.830, 112.500], ["M9", 469.830, 117.833], ["M9", 469.830, 157.167], ["M9", 469.830, 162.500], ["M9", 469.830, 167.833], ["M9", 469.830, 207.167], ["M9", 469.830, 212.500], ["M9", 469.830, 217.833], ["M9", 469.830, 257.167], ["M9", 469.830, 262.500], ["M9", 469.830, 267.833]]
sources.VSS = [["M9", 32.330, 32.167], ["M9", 32.330, 37.500], ["M9", 32.330, 42.833], ["M9", 32.330, 82.167], ["M9", 32.330, 87.500], ["M9", 32.330, 92.833], ["M9", 32.330, 132.167], ["M9", 32.330, 137.500], ["M9", 32.330, 142.833], ["M9", 32.330, 182.167], ["M9", 32.330, 187.500], ["M9", 32.330, 192.833], ["M9", 32.330, 232.167], ["M9", 32.330, 237.500], ["M9", 32.330, 242.833], ["M9", 32.330, 282.167], ["M9", 32.330, 287.500], ["M9", 32.330, 292.833], ["M9", 82.330, 32.167], ["M9", 82.330, 37.500], ["M9", 82.330, 42.833], ["M9", 82.330, 82.167], ["M9", 82.330, 87.500], ["M9", 82.330, 92.833], ["M9", 82.330, 132.167], ["M9", 82.330, 137.500], ["M9", 82.330, 142.833], ["M9", 82.330, 182.167], ["M9", 82.330, 187.500], ["M9", 82.330, 192.833], ["M9", 82.330, 232.167], ["M9", 82.330, 237.500], ["M9", 82.330, 242.833], ["M9", 82.330, 282.167], ["M9", 82.330, 287.500], ["M9", 82.330, 292.833], ["M9", 132.330, 32.167], ["M9", 132.330, 37.500], ["M9", 132.330, 42.833], ["M9", 132.330, 82.167], ["M9", 132.330, 87.500], ["M9", 132.330, 92.833], ["M9", 132.330, 132.167], ["M9", 132.330, 137.500], ["M9", 132.330, 142.833], ["M9", 132.330, 182.167], ["M9", 132.330, 187.500], ["M9", 132.330, 192.833], ["M9", 132.330, 232.167], ["M9", 132.330, 237.500], ["M9", 132.330, 242.833], ["M9", 132.330, 282.167], ["M9", 132.330, 287.500], ["M9", 132.330, 292.833], ["M9", 182.330, 32.167], ["M9", 182.330, 37.500], ["M9", 182.330, 42.833], ["M9", 182.330, 82.167], ["M9", 182.330, 87.500], ["M9", 182.330, 92.833], ["M9", 182.330, 132.167], ["M9", 182.330, 137.500], ["M9", 182.330, 142.833], ["M9", 182.330, 182.167], ["M9", 182.330, 187.500], ["M9", 182.330, 192.833], ["M9", 182.330, 232.167], ["M9", 182.330, 237.500], ["M9", 182.330, 242.833], ["M9", 182.330, 282.167], ["M9", 182.330, 287.500], ["M9", 182.330, 292.833], ["M9", 232.330, 32.167], ["M9", 232.330, 37.500], ["M9", 232.330, 42.833], ["M9", 232.330, 82.167], ["M9", 232.330, 87.500], ["M9", 232.330, 92.833], ["M9", 232.330, 132.167], ["M9", 232.330, 137.500], ["M9", 232.330, 142.833], ["M9", 232.330, 182.167], ["M9", 232.330, 187.500], ["M9", 232.330, 192.833], ["M9", 232.330, 232.167], ["M9", 232.330, 237.500], ["M9", 232.330, 242.833], ["M9", 232.330, 282.167], ["M9", 232.330, 287.500], ["M9", 232.330, 292.833], ["M9", 282.330, 32.167], ["M9", 282.330, 37.500], ["M9", 282.330, 42.833], ["M9", 282.330, 82.167], ["M9", 282.330, 87.500], ["M9", 282.330, 92.833], ["M9", 282.330, 132.167], ["M9", 282.330, 137.500], ["M9", 282.330, 142.833], ["M9", 282.330, 182.167], ["M9", 282.330, 187.500], ["M9", 282.330, 192.833], ["M9", 282.330, 232.167], ["M9", 282.330, 237.500], ["M9", 282.330, 242.833], ["M9", 282.330, 282.167], ["M9", 282.330, 287.500], ["M9", 282.330, 292.833], ["M9", 332.330, 32.167], ["M9", 332.330, 37.500], ["M9", 332.330, 42.833], ["M9", 332.330, 82.167], ["M9", 332.330, 87.500], ["M9", 332.330, 92.833], ["M9", 332.330, 132.167], ["M9", 332.330, 137.500], ["M9", 332.330, 142.833], ["M9", 332.330, 182.167], ["M9", 332.330, 187.500], ["M9", 332.330, 192.833], ["M9", 332.330, 232.167], ["M9", 332.330, 237.500], ["M9", 332.330, 242.833], ["M9", 332.330, 282.167], ["M9", 332.330, 287.500], ["M9", 332.330, 292.833], ["M9", 382.330, 32.167], ["M9", 382.330, 37.500], ["M9", 382.330, 42.833], ["M9", 382.330, 82.167], ["M9", 382.330, 87.500], ["M9", 382.330, 92.833], ["M9", 382.330, 132.167], ["M9", 382.330, 137.500], ["M9", 382.330, 142.833], ["M9", 382.330, 182.167], ["M9", 382.330, 187.500], ["M9", 382.330, 192.833], ["M9", 382.330, 232.167], ["M9", 382.330, 237.500], ["M9", 382.330, 242.833], ["M9", 382.330, 282.167], ["M9", 382.330, 287.500], ["M9", 382.330, 292.833], ["M9", 432.330, 32.167], ["M9", 432.330, 37.500], ["M9", 432.330, 42.833], ["M9", 432.330, 82.167], ["M9", 432.330, 87.500], ["M9", 432.330, 92.833], ["M9", 432.330, 132.167], ["M9", 432.330, 137.500], ["M9", 432.330, 142.833], ["M9", 432.330, 182.167], ["M9", 432.330, 187.500], ["M9", 432.330, 192.833], ["M9", 432.330, 232.167], ["M9", 432.330, 237.500], ["M9", 432.330, 242.833], ["M9", 432.330, 282.167], ["M9", 432.330, 287.500], ["M9", 432.330, 292.833], ["M9", 482.330, 32.167], ["M9", 482.330, 37.500], ["M9", 482.330, 42.833], ["M9", 482.330, 82.167], ["M9", 482.330, 87.500], ["M9", 482.330, 92.833], ["M9", 482.330, 132.167], ["M9", 482.330, 137.500], ["M9", 482.330, 142.833], ["M9", 482.330, 182.167], ["M9", 482.330, 187.500], ["M9", 482.330, 192.833], ["M9", 482.330, 232.167], ["M9", 482.330, 237.500], ["M9", 482.330, 242.833], ["M9", 482.330, 282.167], ["M9", 482.330, 287.500], ["M9", 482.330, 292.833]]
# END BUMPS

[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "test_mode"
input_pct = [0, 20]

[[timing.port]]
name = "db*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "ring_*_slot*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/liffey_txq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/liffey_txq.sdc"]

[[macro]]
name = "txq_bank"
lef = "build/txq_bank/views/txq_bank.lef"
gds = "build/txq_bank/txq_bank.gds"
lib = { slow = "build/txq_bank/views/txq_bank_ss.lib", typical = "build/txq_bank/views/txq_bank_tt.lib", fast = "build/txq_bank/views/txq_bank_ff.lib" }

[[macro]]
name = "txq_sched"
lef = "build/txq_sched/views/txq_sched.lef"
gds = "build/txq_sched/txq_sched.gds"
lib = { slow = "build/txq_sched/views/txq_sched_ss.lib", typical = "build/txq_sched/views/txq_sched_tt.lib", fast = "build/txq_sched/views/txq_sched_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "constant_output"
names = ["req_data[98]", "req_data[99]", "req_data[100]", "req_data[101]", "req_data[102]", "req_data[103]", "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]", "req_data[109]", "req_data[110]", "req_data[111]", "req_data[112]", "req_data[113]", "req_data[114]", "req_data[115]", "req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]"]
reason = "bits 127 to 98 of the fetch request are reserved and driven 0 by the specification's request word"

[[allow]]
what = "unread_input"
names = ["db*_data[28]", "db*_data[29]", "db*_data[30]", "db*_data[31]"]
reason = "bits 31 to 28 of the doorbell word are reserved and ignored by the specification's doorbell word"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_master.answer", "u_cfg_master.busy", "u_ring_node.request"]
reason = "four-phase handshake of the ring node: the request into the core and the answer and busy levels into the ring domain, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.reset_register_n"]
reason = "the core reset reaches the ring node through a two-flop synchronizer, so that a core reset alone ends the handshake seen from the ring side"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_master.answer_data"]
to = ["u_ring_node.held_data"]
reason = "answer data is held by the core until the ring side, enabled by the synchronized answer level, has taken it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_data", "u_ring_node.request_write", "u_ring_node.request_address"]
to = ["u_cfg_master.command_data", "u_cfg_master.command_write", "u_cfg_master.command_address", "u_cfg_master.command_target"]
reason = "the ring slot's request fields are held by the ring side until the core, enabled by the synchronized request level, has taken them"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset pin is asserted and released through its two-flop synchronizer, whose last stage feeds the reset register at the root of the reset tree"
