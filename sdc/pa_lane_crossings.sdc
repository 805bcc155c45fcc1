# ============================================================================
# pa_lane_crossings.sdc : lane partition clock-domain crossings
# ============================================================================

set core_period 888.89
set line_period 1715.15
set core_clocks [get_clocks {clk_core clk_core_free}]

# ----------------------------------------------------------------------------
# Into the core clock
# ----------------------------------------------------------------------------

# Receive write pointer, buffer words, status toggles and the receive side's
# reset state cross from the recovered clock. Each is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_rx] -to $core_clocks
set_false_path -hold -from [get_clocks clk_rx] -to $core_clocks

# Transmit read pointer, burst status and the transmit side's reset state
# cross from the PHY transmit clock, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_tx] -to $core_clocks
set_false_path -hold -from [get_clocks clk_tx] -to $core_clocks

# ----------------------------------------------------------------------------
# Out of the core clock
# ----------------------------------------------------------------------------

# Transmit buffer words and the core side's reset state are bounded to one
# transmit period. The write pointer has its own tighter bound below.
set_max_delay $line_period -ignore_clock_latency -from $core_clocks -to [get_clocks clk_tx]
set_false_path -hold -from $core_clocks -to [get_clocks clk_tx]

# The core side's reset state reaches the receive side within one receive
# period. The read pointer has its own tighter bound below.
set_max_delay $line_period -ignore_clock_latency -from $core_clocks -to [get_clocks clk_rx]
set_false_path -hold -from $core_clocks -to [get_clocks clk_rx]

# ----------------------------------------------------------------------------
# Gray pointers
# ----------------------------------------------------------------------------

# Every pointer is bounded to the shorter of the two periods, whichever side
# it leaves, so that no two pointer steps are ever in flight at once.
set_max_delay $core_period -ignore_clock_latency -to [get_pins {u_rx_buffer.u_write_gray_sync.stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -to [get_pins {u_rx_buffer.u_read_gray_sync.stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -to [get_pins {u_tx_buffer.u_write_gray_sync.stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -to [get_pins {u_tx_buffer.u_read_gray_sync.stage1*/D}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The intervals change only while lane_tx_burst is low, and each bit is
# synchronized onto the transmit clock alone, so it gets one transmit period.
set_max_delay $line_period -from [get_ports {cfg_skip_interval* cfg_marker_interval*}]
set_false_path -hold -from [get_ports {cfg_skip_interval* cfg_marker_interval*}]

# Reset ports assert asynchronously and are released by a synchronizer in
# their own domain, bounded to that domain's period.
set_max_delay $core_period -from [get_ports rst_core_n]
set_max_delay $line_period -from [get_ports {rst_tx_n rst_rx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n rst_rx_n}]
