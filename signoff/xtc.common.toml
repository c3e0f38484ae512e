# Illkirch-XTC, shared by every level
# The functional mode is in signoff/xtc.func.toml for the released levels,
# and in signoff/xtc_reva_1100.func.toml for the 1.1 GHz grade, which
# reads its own functional constraints.
[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "pk_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers so that test patterns control the resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge"]
reason = "request and acknowledge of the four-phase handshake are levels, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.reset_seen", "u_regs.reset_taken"]
reason = "after a core reset the APB side's flag and the core side's answer are levels of a second four-phase exchange, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core's synchronized reset clears the APB side's core-reset flag chain at once and is released through its two pclk stages"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_wdata", "u_regs.response_rdata", "u_regs.response_error"]
reason = "handshake payload, held stable while its request or acknowledge is high and read only after the synchronized level"

# Structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the byte offset is ignored"
