# ============================================================================
# totana_pa_crossings.sdc : top level clock-domain crossings
# ============================================================================

set core_period 888.89
set line_period 1715.15

# ----------------------------------------------------------------------------
# Core clock to transmit clock
# ----------------------------------------------------------------------------

# Each link's burst request and its copy of the skip and marker intervals
# leave free-running core flops in the link engine. The request is a level
# synchronized onto the transmit clock, and each lane synchronizes the
# intervals bit by bit, which change only while the request is low. One
# transmit period bounds both, as the link's 10-cycle settle count assumes.
set_max_delay $line_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]

# ----------------------------------------------------------------------------
# Reset ports
# ----------------------------------------------------------------------------

# Resets assert asynchronously and are released by synchronizers here and
# in the lanes. The core and register resets also reach the divider's
# synchronizer on the core clock, so both get one core period.
set_max_delay $core_period -from [get_ports {rst_core_n rst_reg_n}]
set_max_delay $line_period -from [get_ports {rst_tx_n rst_rx*_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n rst_tx_n rst_rx*_n}]
