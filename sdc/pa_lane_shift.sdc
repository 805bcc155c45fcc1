# ============================================================================
# pa_lane_shift.sdc : lane partition, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000.0

create_clock -name clk_core      -period $shift_period [get_ports clk_core]
create_clock -name clk_core_free -period $shift_period [get_ports clk_core_free]
create_clock -name clk_tx        -period $shift_period [get_ports clk_tx]
create_clock -name clk_rx        -period $shift_period [get_ports clk_rx]

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold  10.0  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Shift with every clock gate open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset released while the chains shift
set_case_analysis 1 [get_ports {rst_core_n rst_tx_n rst_rx_n}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clock_ports [get_ports {clk_core clk_core_free clk_tx clk_rx}]
set data_inputs [get_ports {phy_rx_* lane_rx_pop lane_tx_data* lane_tx_valid lane_tx_burst cfg_* scan_in*}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Ports, 30% of the shift period outside
# ----------------------------------------------------------------------------

set outside 3000.0

set core_reference [at_mean_arrival clk_core]
set core_inputs  [get_ports {lane_rx_pop lane_tx_data* lane_tx_valid scan_in[0]}]
set core_outputs [get_ports {lane_rx_data* lane_rx_valid lane_rx_credit lane_rx_up lane_tx_credit lane_tx_up scan_out[0]}]
set_input_delay  {*}$core_reference -max $outside $core_inputs
set_input_delay  {*}$core_reference -min 0.0      $core_inputs
set_output_delay {*}$core_reference -max $outside $core_outputs
set_output_delay {*}$core_reference -min 0.0      $core_outputs

set free_reference [at_mean_arrival clk_core_free]
set_output_delay {*}$free_reference -max $outside [get_ports sts_*]
set_output_delay {*}$free_reference -min 0.0      [get_ports sts_*]

set tx_reference [at_mean_arrival clk_tx]
set tx_inputs  [get_ports {lane_tx_burst scan_in[1]}]
set tx_outputs [get_ports {phy_tx_data* phy_tx_burst scan_out[1]}]
set_input_delay  {*}$tx_reference -max $outside $tx_inputs
set_input_delay  {*}$tx_reference -min 0.0      $tx_inputs
set_output_delay {*}$tx_reference -max $outside $tx_outputs
set_output_delay {*}$tx_reference -min 0.0      $tx_outputs

set rx_reference [at_mean_arrival clk_rx]
set rx_inputs  [get_ports {phy_rx_data* phy_rx_burst scan_in[2]}]
set rx_outputs [get_ports {scan_out[2]}]
set_input_delay  {*}$rx_reference -max $outside $rx_inputs
set_input_delay  {*}$rx_reference -min 0.0      $rx_inputs
set_output_delay {*}$rx_reference -max $outside $rx_outputs
set_output_delay {*}$rx_reference -min 0.0      $rx_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source sdc/pa_lane_crossings.sdc
