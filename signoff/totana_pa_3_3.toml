# ============================================================================
# totana_pa_3_3.toml : release 3.3 top, deskew repairs after a fault on one lane
# ============================================================================

include = "signoff/totana_pa.limits.toml"
design  = "designs/totana_pa_3_3.json"

# The simulator's conversion of the bench took about 30 minutes in release
# 3.1's sign-off run, and over 60 with other conversions beside it, so every
# time-out is six times its default
patience = 6

# ----------------------------------------------------------------------------
# Flow products
# ----------------------------------------------------------------------------

[files]
synth = "build/totana_pa_3_3/synth.v"
def   = "build/totana_pa_3_3/final.def"
gds   = "build/totana_pa_3_3/final.gds"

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
model = ["build/rel33/src/tb/models/fakeregfile_32x46.sv"]

[[macro]]
name   = "pa_lane"
lef    = "build/pa_lane_3_3/views/pa_lane.lef"
gds    = "build/pa_lane_3_3/final.gds"
lib    = { slow = "build/pa_lane_3_3/views/pa_lane_ss.lib", typical = "build/pa_lane_3_3/views/pa_lane_tt.lib", fast = "build/pa_lane_3_3/views/pa_lane_ff.lib" }
report = "build/signoff/pa_lane_3_3/report.json"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

# Register accesses are word aligned: the register block decodes bits 11 to 2
[[allow]]
what   = "unread_input"
names  = ["reg_awaddr[0]", "reg_awaddr[1]", "reg_araddr[0]", "reg_araddr[1]"]
reason = "AXI4-Lite accesses are word aligned and the interface specification ignores address bits 1:0"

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
from   = ["u_link*.u_txstart.interval*"]
to     = ["u_lane*.cfg_*"]
reason = "each link's interval copy changes only while its burst request is low and both lanes report no transmit burst, at least 10 core cycles after the request falls and 10 before it rises; each lane synchronizes it onto the transmit clock"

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
# checkerboard, each landing on an M9 strap of its own rail. A bump's pad
# covers 16 um of its strap, so each bump feeds the strap at ten points
# 1.6 um apart along the pad.
[power.sources]
VDD = [
    ["M9",    7.68,   8.96], ["M9",    7.68,  10.56], ["M9",    7.68,  12.16], ["M9",    7.68,  13.76], ["M9",    7.68,  15.36],
    ["M9",    7.68,  16.96], ["M9",    7.68,  18.56], ["M9",    7.68,  20.16], ["M9",    7.68,  21.76], ["M9",    7.68,  23.36],
    ["M9",   94.08,   8.96], ["M9",   94.08,  10.56], ["M9",   94.08,  12.16], ["M9",   94.08,  13.76], ["M9",   94.08,  15.36],
    ["M9",   94.08,  16.96], ["M9",   94.08,  18.56], ["M9",   94.08,  20.16], ["M9",   94.08,  21.76], ["M9",   94.08,  23.36],
    ["M9",  180.48,   8.96], ["M9",  180.48,  10.56], ["M9",  180.48,  12.16], ["M9",  180.48,  13.76], ["M9",  180.48,  15.36],
    ["M9",  180.48,  16.96], ["M9",  180.48,  18.56], ["M9",  180.48,  20.16], ["M9",  180.48,  21.76], ["M9",  180.48,  23.36],
    ["M9",  266.88,   8.96], ["M9",  266.88,  10.56], ["M9",  266.88,  12.16], ["M9",  266.88,  13.76], ["M9",  266.88,  15.36],
    ["M9",  266.88,  16.96], ["M9",  266.88,  18.56], ["M9",  266.88,  20.16], ["M9",  266.88,  21.76], ["M9",  266.88,  23.36],
    ["M9",  353.28,   8.96], ["M9",  353.28,  10.56], ["M9",  353.28,  12.16], ["M9",  353.28,  13.76], ["M9",  353.28,  15.36],
    ["M9",  353.28,  16.96], ["M9",  353.28,  18.56], ["M9",  353.28,  20.16], ["M9",  353.28,  21.76], ["M9",  353.28,  23.36],
    ["M9",  439.68,   8.96], ["M9",  439.68,  10.56], ["M9",  439.68,  12.16], ["M9",  439.68,  13.76], ["M9",  439.68,  15.36],
    ["M9",  439.68,  16.96], ["M9",  439.68,  18.56], ["M9",  439.68,  20.16], ["M9",  439.68,  21.76], ["M9",  439.68,  23.36],
    ["M9",   50.88,  48.96], ["M9",   50.88,  50.56], ["M9",   50.88,  52.16], ["M9",   50.88,  53.76], ["M9",   50.88,  55.36],
    ["M9",   50.88,  56.96], ["M9",   50.88,  58.56], ["M9",   50.88,  60.16], ["M9",   50.88,  61.76], ["M9",   50.88,  63.36],
    ["M9",  137.28,  48.96], ["M9",  137.28,  50.56], ["M9",  137.28,  52.16], ["M9",  137.28,  53.76], ["M9",  137.28,  55.36],
    ["M9",  137.28,  56.96], ["M9",  137.28,  58.56], ["M9",  137.28,  60.16], ["M9",  137.28,  61.76], ["M9",  137.28,  63.36],
    ["M9",  223.68,  48.96], ["M9",  223.68,  50.56], ["M9",  223.68,  52.16], ["M9",  223.68,  53.76], ["M9",  223.68,  55.36],
    ["M9",  223.68,  56.96], ["M9",  223.68,  58.56], ["M9",  223.68,  60.16], ["M9",  223.68,  61.76], ["M9",  223.68,  63.36],
    ["M9",  310.08,  48.96], ["M9",  310.08,  50.56], ["M9",  310.08,  52.16], ["M9",  310.08,  53.76], ["M9",  310.08,  55.36],
    ["M9",  310.08,  56.96], ["M9",  310.08,  58.56], ["M9",  310.08,  60.16], ["M9",  310.08,  61.76], ["M9",  310.08,  63.36],
    ["M9",  396.48,  48.96], ["M9",  396.48,  50.56], ["M9",  396.48,  52.16], ["M9",  396.48,  53.76], ["M9",  396.48,  55.36],
    ["M9",  396.48,  56.96], ["M9",  396.48,  58.56], ["M9",  396.48,  60.16], ["M9",  396.48,  61.76], ["M9",  396.48,  63.36],
    ["M9",  482.88,  48.96], ["M9",  482.88,  50.56], ["M9",  482.88,  52.16], ["M9",  482.88,  53.76], ["M9",  482.88,  55.36],
    ["M9",  482.88,  56.96], ["M9",  482.88,  58.56], ["M9",  482.88,  60.16], ["M9",  482.88,  61.76], ["M9",  482.88,  63.36],
    ["M9",    7.68,  88.96], ["M9",    7.68,  90.56], ["M9",    7.68,  92.16], ["M9",    7.68,  93.76], ["M9",    7.68,  95.36],
    ["M9",    7.68,  96.96], ["M9",    7.68,  98.56], ["M9",    7.68, 100.16], ["M9",    7.68, 101.76], ["M9",    7.68, 103.36],
    ["M9",   94.08,  88.96], ["M9",   94.08,  90.56], ["M9",   94.08,  92.16], ["M9",   94.08,  93.76], ["M9",   94.08,  95.36],
    ["M9",   94.08,  96.96], ["M9",   94.08,  98.56], ["M9",   94.08, 100.16], ["M9",   94.08, 101.76], ["M9",   94.08, 103.36],
    ["M9",  180.48,  88.96], ["M9",  180.48,  90.56], ["M9",  180.48,  92.16], ["M9",  180.48,  93.76], ["M9",  180.48,  95.36],
    ["M9",  180.48,  96.96], ["M9",  180.48,  98.56], ["M9",  180.48, 100.16], ["M9",  180.48, 101.76], ["M9",  180.48, 103.36],
    ["M9",  266.88,  88.96], ["M9",  266.88,  90.56], ["M9",  266.88,  92.16], ["M9",  266.88,  93.76], ["M9",  266.88,  95.36],
    ["M9",  266.88,  96.96], ["M9",  266.88,  98.56], ["M9",  266.88, 100.16], ["M9",  266.88, 101.76], ["M9",  266.88, 103.36],
    ["M9",  353.28,  88.96], ["M9",  353.28,  90.56], ["M9",  353.28,  92.16], ["M9",  353.28,  93.76], ["M9",  353.28,  95.36],
    ["M9",  353.28,  96.96], ["M9",  353.28,  98.56], ["M9",  353.28, 100.16], ["M9",  353.28, 101.76], ["M9",  353.28, 103.36],
    ["M9",  439.68,  88.96], ["M9",  439.68,  90.56], ["M9",  439.68,  92.16], ["M9",  439.68,  93.76], ["M9",  439.68,  95.36],
    ["M9",  439.68,  96.96], ["M9",  439.68,  98.56], ["M9",  439.68, 100.16], ["M9",  439.68, 101.76], ["M9",  439.68, 103.36],
]
VSS = [
    ["M9",   48.28,   8.96], ["M9",   48.28,  10.56], ["M9",   48.28,  12.16], ["M9",   48.28,  13.76], ["M9",   48.28,  15.36],
    ["M9",   48.28,  16.96], ["M9",   48.28,  18.56], ["M9",   48.28,  20.16], ["M9",   48.28,  21.76], ["M9",   48.28,  23.36],
    ["M9",  134.68,   8.96], ["M9",  134.68,  10.56], ["M9",  134.68,  12.16], ["M9",  134.68,  13.76], ["M9",  134.68,  15.36],
    ["M9",  134.68,  16.96], ["M9",  134.68,  18.56], ["M9",  134.68,  20.16], ["M9",  134.68,  21.76], ["M9",  134.68,  23.36],
    ["M9",  221.08,   8.96], ["M9",  221.08,  10.56], ["M9",  221.08,  12.16], ["M9",  221.08,  13.76], ["M9",  221.08,  15.36],
    ["M9",  221.08,  16.96], ["M9",  221.08,  18.56], ["M9",  221.08,  20.16], ["M9",  221.08,  21.76], ["M9",  221.08,  23.36],
    ["M9",  307.48,   8.96], ["M9",  307.48,  10.56], ["M9",  307.48,  12.16], ["M9",  307.48,  13.76], ["M9",  307.48,  15.36],
    ["M9",  307.48,  16.96], ["M9",  307.48,  18.56], ["M9",  307.48,  20.16], ["M9",  307.48,  21.76], ["M9",  307.48,  23.36],
    ["M9",  393.88,   8.96], ["M9",  393.88,  10.56], ["M9",  393.88,  12.16], ["M9",  393.88,  13.76], ["M9",  393.88,  15.36],
    ["M9",  393.88,  16.96], ["M9",  393.88,  18.56], ["M9",  393.88,  20.16], ["M9",  393.88,  21.76], ["M9",  393.88,  23.36],
    ["M9",  480.28,   8.96], ["M9",  480.28,  10.56], ["M9",  480.28,  12.16], ["M9",  480.28,  13.76], ["M9",  480.28,  15.36],
    ["M9",  480.28,  16.96], ["M9",  480.28,  18.56], ["M9",  480.28,  20.16], ["M9",  480.28,  21.76], ["M9",  480.28,  23.36],
    ["M9",    5.08,  48.96], ["M9",    5.08,  50.56], ["M9",    5.08,  52.16], ["M9",    5.08,  53.76], ["M9",    5.08,  55.36],
    ["M9",    5.08,  56.96], ["M9",    5.08,  58.56], ["M9",    5.08,  60.16], ["M9",    5.08,  61.76], ["M9",    5.08,  63.36],
    ["M9",   91.48,  48.96], ["M9",   91.48,  50.56], ["M9",   91.48,  52.16], ["M9",   91.48,  53.76], ["M9",   91.48,  55.36],
    ["M9",   91.48,  56.96], ["M9",   91.48,  58.56], ["M9",   91.48,  60.16], ["M9",   91.48,  61.76], ["M9",   91.48,  63.36],
    ["M9",  177.88,  48.96], ["M9",  177.88,  50.56], ["M9",  177.88,  52.16], ["M9",  177.88,  53.76], ["M9",  177.88,  55.36],
    ["M9",  177.88,  56.96], ["M9",  177.88,  58.56], ["M9",  177.88,  60.16], ["M9",  177.88,  61.76], ["M9",  177.88,  63.36],
    ["M9",  264.28,  48.96], ["M9",  264.28,  50.56], ["M9",  264.28,  52.16], ["M9",  264.28,  53.76], ["M9",  264.28,  55.36],
    ["M9",  264.28,  56.96], ["M9",  264.28,  58.56], ["M9",  264.28,  60.16], ["M9",  264.28,  61.76], ["M9",  264.28,  63.36],
    ["M9",  350.68,  48.96], ["M9",  350.68,  50.56], ["M9",  350.68,  52.16], ["M9",  350.68,  53.76], ["M9",  350.68,  55.36],
    ["M9",  350.68,  56.96], ["M9",  350.68,  58.56], ["M9",  350.68,  60.16], ["M9",  350.68,  61.76], ["M9",  350.68,  63.36],
    ["M9",  437.08,  48.96], ["M9",  437.08,  50.56], ["M9",  437.08,  52.16], ["M9",  437.08,  53.76], ["M9",  437.08,  55.36],
    ["M9",  437.08,  56.96], ["M9",  437.08,  58.56], ["M9",  437.08,  60.16], ["M9",  437.08,  61.76], ["M9",  437.08,  63.36],
    ["M9",   48.28,  88.96], ["M9",   48.28,  90.56], ["M9",   48.28,  92.16], ["M9",   48.28,  93.76], ["M9",   48.28,  95.36],
    ["M9",   48.28,  96.96], ["M9",   48.28,  98.56], ["M9",   48.28, 100.16], ["M9",   48.28, 101.76], ["M9",   48.28, 103.36],
    ["M9",  134.68,  88.96], ["M9",  134.68,  90.56], ["M9",  134.68,  92.16], ["M9",  134.68,  93.76], ["M9",  134.68,  95.36],
    ["M9",  134.68,  96.96], ["M9",  134.68,  98.56], ["M9",  134.68, 100.16], ["M9",  134.68, 101.76], ["M9",  134.68, 103.36],
    ["M9",  221.08,  88.96], ["M9",  221.08,  90.56], ["M9",  221.08,  92.16], ["M9",  221.08,  93.76], ["M9",  221.08,  95.36],
    ["M9",  221.08,  96.96], ["M9",  221.08,  98.56], ["M9",  221.08, 100.16], ["M9",  221.08, 101.76], ["M9",  221.08, 103.36],
    ["M9",  307.48,  88.96], ["M9",  307.48,  90.56], ["M9",  307.48,  92.16], ["M9",  307.48,  93.76], ["M9",  307.48,  95.36],
    ["M9",  307.48,  96.96], ["M9",  307.48,  98.56], ["M9",  307.48, 100.16], ["M9",  307.48, 101.76], ["M9",  307.48, 103.36],
    ["M9",  393.88,  88.96], ["M9",  393.88,  90.56], ["M9",  393.88,  92.16], ["M9",  393.88,  93.76], ["M9",  393.88,  95.36],
    ["M9",  393.88,  96.96], ["M9",  393.88,  98.56], ["M9",  393.88, 100.16], ["M9",  393.88, 101.76], ["M9",  393.88, 103.36],
    ["M9",  480.28,  88.96], ["M9",  480.28,  90.56], ["M9",  480.28,  92.16], ["M9",  480.28,  93.76], ["M9",  480.28,  95.36],
    ["M9",  480.28,  96.96], ["M9",  480.28,  98.56], ["M9",  480.28, 100.16], ["M9",  480.28, 101.76], ["M9",  480.28, 103.36],
]

# ----------------------------------------------------------------------------
# Outline and pins of release 2.0
# ----------------------------------------------------------------------------

# Release 2.0's floorplan, which its routed top kept; the lanes' places are
# checked by make rel33-places against the same database.
[frozen]
start  = "build/totana_pa_2_0/early.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.3 takes the place of release 3.2 in the chip's floorplan, which is release 2.0's, so release 2.0's outline, ports and pins stay; its cells are placed anew"

# ----------------------------------------------------------------------------
# Planted faults: each of the RTL's own checks must fail the repaired bench
# ----------------------------------------------------------------------------

# The faults of release 1.0, planted in the frozen RTL under the patches of releases 3.0 to 3.3
[[fault]]
patch = "tests/faults/gray_binary_step.patch"
build = "make rel33-src"
fails = "bench"

[[fault]]
patch = "tests/faults/deskew_extra_cycle.patch"
build = "make rel33-src"
fails = "bench"

[[fault]]
patch = "tests/faults/stripe_extra_credit.patch"
build = "make rel33-src"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_no_write_through.patch"
build = "make rel33-src"
fails = "bench"

[[fault]]
patch = "tests/faults/command_twice.patch"
build = "make rel33-src"
fails = "bench"

# Lane order taken while the link runs: the bench's write in mid-traffic
[[fault]]
patch = "tests/faults/lane_order_while_enabled.patch"
build = "make rel33-src"
fails = "bench"

# Burst end on one lane handled as in release 1.1, and no read-past of the
# words of an ended burst: the bench's lane_cut cases
[[fault]]
patch = "tests/faults/burst_end_disabled_3_3.patch"
build = "make rel33-src"
fails = "bench"
