include = ["signoff/cse64.limits.toml", "signoff/cse64.bumps.toml"]
design = "designs/cse64.json"

# Gate-level runs of the bench's table and refinement tests, and the audit
# of the constraints, ran out of sign-off's default time on a shared machine
# at the default patience of 3 (sign-off run 5 of cse), so every time-out
# is doubled again.
patience = 6

# Power mode, run and window: the functional peak by default, the shift
# peak with -D mode=shift -D run=test=shift_power -D from=shift_start_ns
# -D to=shift_end_ns. Each window is the stretch of its run that the bench
# brackets with two figures: every beam's windows integrating back to back
# with a sample pair on every cycle in the peak run, and the shifting in the
# shift run.
[vars]
mode = "func"
run = "test=func_peak"
from = "peak_start_ns"
to = "peak_end_ns"

[files]
synth = "build/cse64/synth/cse64_top.v"
def = "build/cse64/layout/final.def"
gds = "build/cse64/layout/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports outside their own mode
# Functional data is ignored while the scan enables are high, and the chains
# are idle in functional use and capture. These ports still get budgets, so
# that every path stays constrained: 1.0 ns of test_clk in shift and half of
# the clk cycle in functional use.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "bus_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "path_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "beam_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en*"]
stage = "layout"
reason = "the chains are stitched and every scan enable pin is connected to its group's scan_en port after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset enters its own two-flop synchronizer; the test bypass is held off in functional use, and shift moves only the chains"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held for the whole of a test or of functional use, and changed only while every clock is stopped"

[[crossing]]
scheme = "other"
from = ["ring_in_valid", "ring_in_data"]
reason = "ring words are sampled on ring_clk; clk reaches the same flops through their clock mux only in capture"

[[crossing]]
scheme = "synchroniser"
from = ["*u_bridge.request_toggle", "*u_bridge.answer_toggle"]
reason = "request and answer toggles of the bridge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_bridge.request_write", "*u_bridge.request_address", "*u_bridge.request_data"]
reason = "the request fields are held while the synchronized request toggle loads them into clk"

[[crossing]]
scheme = "other"
from = ["*u_bridge.slot_accepted", "*u_bridge.slot_data"]
reason = "an answer slot is written only on the clk edge that flips the answer toggle, in reset too, and is not written again until the ring has taken it, so it is stable two ring_clk edges before the synchronized toggle flags it valid; the ring side samples the slot of its own tag once, the accepted bit in one register that sets both the header bit and the data select, and the data word in another"

[power]
mode = "$mode"
workload = "$run"
from_ns = "$from"
to_ns = "$to"
# Both memories are this master, so every SRAM is counted at the profile
# macro's 3 mW, which overstates the four table macros by 8 mW in all.
macro_mw.fakeram_256x128 = 3.0
