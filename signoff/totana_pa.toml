# ============================================================================
# totana_pa.toml : top level sign-off configuration
# ============================================================================

include = "signoff/totana_pa.limits.toml"
design  = "designs/totana_pa.json"

# ----------------------------------------------------------------------------
# Flow products
# ----------------------------------------------------------------------------

[files]
synth = "build/totana_pa/synth.v"
def   = "build/totana_pa/final.def"
gds   = "build/totana_pa/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/totana_pa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/totana_pa_shift.sdc"]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Forwarded register clock, the register port's reference
[[timing.clock]]
name           = "clk_reg_out"
modes          = ["func"]
period_ns      = 1.77778
uncertainty_ns = [0.010, 0.05333]

# ----------------------------------------------------------------------------
# Port budgets, drivers and loads
# ----------------------------------------------------------------------------

# Scan ports carry nothing with scan_en low
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name   = ["clk_*"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "pa_lane"
lef  = "build/pa_lane/views/pa_lane.lef"
gds  = "build/pa_lane/final.gds"
lib  = { slow = "build/pa_lane/views/pa_lane_ss.lib", typical = "build/pa_lane/views/pa_lane_tt.lib", fast = "build/pa_lane/views/pa_lane_ff.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_core_n", "rst_tx_n", "rst_rx*_n"]
to     = ["u_lane*.rst_*"]
reason = "each lane synchronizes its own reset ports, which the lane's own run checks"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_reg_n", "rst_tx_n"]
reason = "each reset port is asserted asynchronously and released through a synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link*.u_pmc.burst_request*"]
reason = "burst request level from the power-mode controller, taken onto the transmit clock for both lanes at once"

[[crossing]]
scheme = "static"
from   = ["u_regs.cfg_skip_interval*", "u_regs.cfg_marker_interval*"]
to     = ["u_lane*.cfg_*"]
reason = "lane configuration changes only while the links are disabled, and each lane synchronizes it onto the transmit clock"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# Micro-bumps on a 43.2 x 40 um array, VDD and VSS alternating in a
# checkerboard, each landing on an M9 strap of its own rail
[power.sources]
VDD = [
    ["M9",   7.68,  16.16], ["M9",  94.08,  16.16], ["M9", 180.48,  16.16], ["M9", 266.88,  16.16], ["M9", 353.28,  16.16], ["M9", 439.68,  16.16],
    ["M9",  50.88,  56.16], ["M9", 137.28,  56.16], ["M9", 223.68,  56.16], ["M9", 310.08,  56.16], ["M9", 396.48,  56.16], ["M9", 482.88,  56.16],
    ["M9",   7.68,  96.16], ["M9",  94.08,  96.16], ["M9", 180.48,  96.16], ["M9", 266.88,  96.16], ["M9", 353.28,  96.16], ["M9", 439.68,  96.16],
]
VSS = [
    ["M9",  48.28,  16.16], ["M9", 134.68,  16.16], ["M9", 221.08,  16.16], ["M9", 307.48,  16.16], ["M9", 393.88,  16.16], ["M9", 480.28,  16.16],
    ["M9",   5.08,  56.16], ["M9",  91.48,  56.16], ["M9", 177.88,  56.16], ["M9", 264.28,  56.16], ["M9", 350.68,  56.16], ["M9", 437.08,  56.16],
    ["M9",  48.28,  96.16], ["M9", 134.68,  96.16], ["M9", 221.08,  96.16], ["M9", 307.48,  96.16], ["M9", 393.88,  96.16], ["M9", 480.28,  96.16],
]

# ----------------------------------------------------------------------------
# Planted faults: each of the RTL's own checks must fail the bench
# ----------------------------------------------------------------------------

# Gray pointer counting in plain binary: the one-bit-step assertion (R1)
[[fault]]
patch = "tests/faults/gray_binary_step.patch"
fails = "bench"

# Deskew one cycle late: the seven-cycle latency assertion (R3)
[[fault]]
patch = "tests/faults/deskew_extra_cycle.patch"
fails = "bench"

# One transmit credit too many: the full-buffer assertion (R6)
[[fault]]
patch = "tests/faults/stripe_extra_credit.patch"
fails = "bench"

# No write-through: the SRAM model's garbage reaches the data checks (R4)
[[fault]]
patch = "tests/faults/sram_no_write_through.patch"
fails = "bench"

# A command acting on two core cycles: the command-once assertion (R15)
[[fault]]
patch = "tests/faults/command_twice.patch"
fails = "bench"
