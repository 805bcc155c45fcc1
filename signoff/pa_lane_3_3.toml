# ============================================================================
# pa_lane_3_3.toml : release 3.3 lane partition sign-off configuration
# ============================================================================

include = "signoff/pa_lane.limits.toml"
design  = "designs/pa_lane_3_3.json"

# The simulator's conversion of the bench took about 30 minutes in release
# 3.1's sign-off run, and over 60 with other conversions beside it, so every
# time-out is six times its default
patience = 6

# The gated and the free-running core clock come from one trunk
related_clocks = [["clk_core", "clk_core_free"]]

# ----------------------------------------------------------------------------
# Flow products
# ----------------------------------------------------------------------------

[files]
synth = "build/pa_lane_3_3/synth.v"
def   = "build/pa_lane_3_3/final.def"
gds   = "build/pa_lane_3_3/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/pa_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/pa_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# PHY pins keep 600 ps outside the block and 50 ps for top wiring
[[timing.port]]
name      = ["phy_*"]
modes     = ["func"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]

# Pins to the link engine, registered on both sides
[[timing.port]]
name       = ["lane_*", "sts_*"]
modes      = ["func"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]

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
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_tx_n", "rst_rx_n"]
reason = "each reset port is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_rx_reset.stage2*"]
to     = ["g_event*.u_event_sync.toggle_seen*", "g_event*.u_event_sync.pulse*"]
reason = "the receive reset clears the event edge detectors with their synchronizer, whose inputs are then zero, so the release changes nothing"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2*"]
to     = ["u_rx_buffer.u_read_up_sync.stage*", "u_rx_buffer.u_read_gray_sync.stage*",
          "u_tx_buffer.u_write_up_sync.stage*", "u_tx_buffer.u_write_gray_sync.stage*"]
reason = "the core reset clears the other sides' copies of the core-side up flags and pointers, and holds those sources, which it also resets, at the same values"

[[crossing]]
scheme = "reset"
from   = ["u_tx_reset.stage2*"]
to     = ["u_tx_buffer.u_read_up_sync.stage*", "u_tx_buffer.u_read_gray_sync.stage*", "u_tx_level_sync.stage*"]
reason = "the transmit reset clears the core-side copies of the transmit buffer's up flag and read pointer and of the burst flag, and holds those sources, which it also resets, at the same values"

[[crossing]]
scheme = "reset"
from   = ["u_rx_reset.stage2*"]
to     = ["u_rx_buffer.u_write_up_sync.stage*", "u_rx_buffer.u_write_gray_sync.stage*",
          "u_rx_level_sync.stage*", "g_event*.u_event_sync.u_sync.stage*"]
reason = "the receive reset clears the core-side copies of the receive buffer's up flag and write pointer, the lock and burst flags and the event toggles, and holds those sources, which it also resets, at the same values"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_buffer.u_write_pointer.gray*", "u_rx_buffer.u_read_pointer.gray*",
          "u_tx_buffer.u_write_pointer.gray*", "u_tx_buffer.u_read_pointer.gray*"]
reason = "elastic buffer Gray pointers, one bit changes at each step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_buffer.read_side_up*", "u_rx_buffer.u_read_up_sync.stage2*",
          "u_tx_buffer.write_side_up*", "u_tx_buffer.u_write_up_sync.stage2*"]
reason = "each buffer side tells the other that it is out of reset, a level"

[[crossing]]
scheme = "synchroniser"
from   = ["rx_lock_status*", "rx_burst_status*", "tx_burst_status*", "rx_event_toggle*"]
reason = "lane status levels, and receive events as toggles, read on the free-running core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_skip_interval", "cfg_marker_interval"]
reason = "interval pins from the link's copy, which changes only while lane_tx_burst is low and holds for 10 core cycles before the link's burst request rises; the sequencer reads them only in data slots with its registered burst request high, so each bit is synchronized alone"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_buffer.memory*", "u_tx_buffer.memory*"]
reason = "elastic buffer words, read only behind the synchronized write pointer"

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

# The lane is fed over its M5 supply pins, which the top's M6 straps cross
# every 5.4 um, so no separate feed points are given
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Die, ports and pins of release 1.0's lane; the core is one width step
# narrower, since the repaired lane has fewer cells (specification, section 10)
# ----------------------------------------------------------------------------

[frozen]
start  = "build/pa_lane/early.def"
keep   = ["ports", "pins", "pin_order", "outline"]
except = ["core"]
reason = "the top places release 3.3's lane, release 3.1's RTL, where release 1.0's stood, so its die, ports and pins stay and its cells are placed anew; its core is release 3.0's, 46.224 um wide in place of 46.656 um, inside the same die, so that the repaired lane's fewer cells fill it to 58%"
