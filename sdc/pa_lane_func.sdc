# ============================================================================
# pa_lane_func.sdc : lane partition, functional mode at HS-G4B
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 888.89
set line_period 1715.15

create_clock -name clk_core      -period $core_period [get_ports clk_core]
create_clock -name clk_core_free -period $core_period [get_ports clk_core_free]
create_clock -name clk_tx        -period $line_period [get_ports clk_tx]
create_clock -name clk_rx        -period $line_period [get_ports clk_rx]

set_clock_uncertainty -setup 26.67 [get_clocks {clk_core clk_core_free}]
set_clock_uncertainty -setup 51.46 [get_clocks {clk_tx clk_rx}]
set_clock_uncertainty -hold  10.0  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Scan and reset bypass are off in functional use, so only functional paths are timed
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clock_ports [get_ports {clk_core clk_core_free clk_tx clk_rx}]
set data_inputs [get_ports {phy_rx_* lane_rx_pop lane_tx_data* lane_tx_valid lane_tx_burst cfg_* rst_* scan_in*}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# PHY side, south edge
# ----------------------------------------------------------------------------

# 600 ps outside the block plus 50 ps of top wiring
set phy_outside 650.0

set tx_reference [at_mean_arrival clk_tx]
set_output_delay {*}$tx_reference -max $phy_outside [get_ports {phy_tx_data* phy_tx_burst}]
set_output_delay {*}$tx_reference -min 0.0          [get_ports {phy_tx_data* phy_tx_burst}]

set rx_reference [at_mean_arrival clk_rx]
set_input_delay {*}$rx_reference -max $phy_outside [get_ports {phy_rx_data* phy_rx_burst}]
set_input_delay {*}$rx_reference -min 0.0          [get_ports {phy_rx_data* phy_rx_burst}]

# ----------------------------------------------------------------------------
# Link engine side, north edge
# ----------------------------------------------------------------------------

# Registered on both sides, 55% of the period is outside the lane
set core_outside [expr {0.55 * $core_period}]
set line_outside [expr {0.55 * $line_period}]

set core_reference [at_mean_arrival clk_core]
set core_inputs  [get_ports {lane_rx_pop lane_tx_data* lane_tx_valid}]
set core_outputs [get_ports {lane_rx_data* lane_rx_valid lane_rx_credit lane_rx_up lane_tx_credit lane_tx_up}]
set_input_delay  {*}$core_reference -max $core_outside $core_inputs
set_input_delay  {*}$core_reference -min 0.0           $core_inputs
set_output_delay {*}$core_reference -max $core_outside $core_outputs
set_output_delay {*}$core_reference -min 0.0           $core_outputs

set free_reference [at_mean_arrival clk_core_free]
set_output_delay {*}$free_reference -max $core_outside [get_ports sts_*]
set_output_delay {*}$free_reference -min 0.0           [get_ports sts_*]

# The intervals leave free-running core-clock flops in the link engine; the
# crossing onto clk_tx keeps its own bound
set_input_delay {*}$free_reference -max $core_outside [get_ports cfg_*]
set_input_delay {*}$free_reference -min 0.0           [get_ports cfg_*]

set burst_reference [at_mean_arrival clk_tx]
set_input_delay {*}$burst_reference -max $line_outside [get_ports lane_tx_burst]
set_input_delay {*}$burst_reference -min 0.0           [get_ports lane_tx_burst]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains carry nothing with scan_en low, so each port keeps half the
# period of its chain's clock outside
foreach {chain clock period} [list 0 clk_core $core_period 1 clk_tx $line_period 2 clk_rx $line_period] {
    set reference [at_mean_arrival $clock]
    set outside [expr {0.5 * $period}]
    set_input_delay  {*}$reference -max $outside [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$reference -min 0.0      [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max $outside [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0.0      [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source sdc/pa_lane_crossings.sdc
