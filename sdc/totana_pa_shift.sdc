# ============================================================================
# totana_pa_shift.sdc : top level, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]

# With test_mode high the divider gate stays open, so the register clock
# follows the core clock edge for edge.
set divider_gate [get_pins u_clock_divider.u_gate.u_icg/GCLK]
create_generated_clock -name clk_reg -source [get_ports clk_core] -divide_by 1 $divider_gate
create_generated_clock -name clk_reg_out -source $divider_gate -master_clock clk_reg \
    -divide_by 1 [get_ports clk_reg_out]

create_clock -name clk_tx -period $shift_period [get_ports clk_tx]
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name clk_rx$lane -period $shift_period [get_ports clk_rx$lane]
}

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold  10.0  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The deskew SRAM has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_32x46]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Shift with every clock gate open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset released while the chains shift
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n rst_tx_n rst_rx*_n}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clock_ports [get_ports {clk_core clk_tx clk_rx*}]
set register_inputs [get_ports {reg_awaddr* reg_awvalid reg_wdata* reg_wstrb* reg_wvalid reg_bready
                                reg_araddr* reg_arvalid reg_rready}]
set data_inputs [get_ports {link*_tx_data* link*_tx_valid* link*_rx_ready phy_rx* scan_in*}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $register_inputs
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Ports, 30% of the shift period outside
# ----------------------------------------------------------------------------

set outside 3000.0

set core_inputs  [get_ports {link*_tx_data* link*_tx_valid* link*_rx_ready}]
set core_outputs [get_ports {link*_tx_ready link*_rx_data* link*_rx_valid*}]
set core_reference [at_mean_arrival clk_core]
set_input_delay  {*}$core_reference -max $outside $core_inputs
set_input_delay  {*}$core_reference -min 0.0      $core_inputs
set_output_delay {*}$core_reference -max $outside $core_outputs
set_output_delay {*}$core_reference -min 0.0      $core_outputs

set tx_reference [at_mean_arrival clk_tx]
set_output_delay {*}$tx_reference -max $outside [get_ports {phy_tx*_data* phy_tx*_burst}]
set_output_delay {*}$tx_reference -min 0.0      [get_ports {phy_tx*_data* phy_tx*_burst}]

for {set lane 0} {$lane < 8} {incr lane} {
    set rx_reference [at_mean_arrival clk_rx$lane]
    set_input_delay {*}$rx_reference -max $outside [get_ports "phy_rx${lane}_data* phy_rx${lane}_burst"]
    set_input_delay {*}$rx_reference -min 0.0      [get_ports "phy_rx${lane}_data* phy_rx${lane}_burst"]
}

set register_outputs [get_ports {reg_awready reg_wready reg_bresp* reg_bvalid reg_arready reg_rdata* reg_rresp*
                                 reg_rvalid reg_irq}]
set register_reference [at_mean_arrival clk_reg_out]
set_input_delay  {*}$register_reference -max $outside $register_inputs
set_input_delay  {*}$register_reference -min 0.0      $register_inputs
set_output_delay {*}$register_reference -max $outside $register_outputs
set_output_delay {*}$register_reference -min 0.0      $register_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 3N to 3N+2 are lane N's core, transmit and receive chains. Chains
# 24 to 28 run on the core clock, 29 on the transmit clock and 30 on the
# register clock.
set chains {24 clk_core 25 clk_core 26 clk_core 27 clk_core 28 clk_core 29 clk_tx 30 clk_reg}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend chains [expr {3 * $lane}] clk_core [expr {3 * $lane + 1}] clk_tx [expr {3 * $lane + 2}] clk_rx$lane
}

foreach {chain clock} $chains {
    set reference [at_mean_arrival $clock]
    set_input_delay  {*}$reference -max $outside [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$reference -min 0.0      [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max $outside [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0.0      [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source sdc/totana_pa_crossings.sdc
