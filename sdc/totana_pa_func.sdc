# ============================================================================
# totana_pa_func.sdc : top level, functional mode at HS-G4B
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 888.89
set line_period 1715.15

create_clock -name clk_core -period $core_period [get_ports clk_core]

# The divider gate passes every other core pulse, so the register clock is
# high for one core phase in two core periods (edges 1, 2 and 5).
set divider_gate [get_pins u_clock_divider.u_gate.u_icg/GCLK]
create_generated_clock -name clk_reg -source [get_ports clk_core] -edges {1 2 5} $divider_gate

# Forwarded register clock, the reference of the register port
create_generated_clock -name clk_reg_out -source $divider_gate -master_clock clk_reg \
    -divide_by 1 [get_ports clk_reg_out]

create_clock -name clk_tx -period $line_period [get_ports clk_tx]
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name clk_rx$lane -period $line_period [get_ports clk_rx$lane]
}

set_clock_uncertainty -setup 26.67 [get_clocks clk_core]
set_clock_uncertainty -setup 53.34 [get_clocks {clk_reg clk_reg_out}]
set_clock_uncertainty -setup 51.46 [get_clocks {clk_tx clk_rx*}]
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

# Scan and reset bypass are off in functional use, so only functional paths are timed
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clock_ports [get_ports {clk_core clk_tx clk_rx*}]
set register_inputs [get_ports {reg_awaddr* reg_awvalid reg_wdata* reg_wstrb* reg_wvalid reg_bready
                                reg_araddr* reg_arvalid reg_rready}]
set data_inputs [get_ports {rst_* link*_tx_data* link*_tx_valid* link*_rx_ready phy_rx* scan_in*}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $register_inputs
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Link interfaces, core clock
# ----------------------------------------------------------------------------

set link_outside 445.0

set core_reference [at_mean_arrival clk_core]
set link_inputs  [get_ports {link*_tx_data* link*_tx_valid* link*_rx_ready}]
set link_outputs [get_ports {link*_tx_ready link*_rx_data* link*_rx_valid*}]
set_input_delay  {*}$core_reference -max $link_outside $link_inputs
set_input_delay  {*}$core_reference -min 0.0           $link_inputs
set_output_delay {*}$core_reference -max $link_outside $link_outputs
set_output_delay {*}$core_reference -min 0.0           $link_outputs

# ----------------------------------------------------------------------------
# Register port, forwarded register clock
# ----------------------------------------------------------------------------

set register_outside 960.0

set register_reference [at_mean_arrival clk_reg_out]
set register_outputs [get_ports {reg_awready reg_wready reg_bresp* reg_bvalid reg_arready reg_rdata* reg_rresp*
                                 reg_rvalid reg_irq}]
set_input_delay  {*}$register_reference -max $register_outside $register_inputs
set_input_delay  {*}$register_reference -min 0.0               $register_inputs
set_output_delay {*}$register_reference -max $register_outside $register_outputs
set_output_delay {*}$register_reference -min 0.0               $register_outputs

# ----------------------------------------------------------------------------
# PHY lanes, transmit and recovered clocks
# ----------------------------------------------------------------------------

set phy_outside 600.0

set tx_reference [at_mean_arrival clk_tx]
set_output_delay {*}$tx_reference -max $phy_outside [get_ports {phy_tx*_data* phy_tx*_burst}]
set_output_delay {*}$tx_reference -min 0.0          [get_ports {phy_tx*_data* phy_tx*_burst}]

for {set lane 0} {$lane < 8} {incr lane} {
    set rx_reference [at_mean_arrival clk_rx$lane]
    set_input_delay {*}$rx_reference -max $phy_outside [get_ports "phy_rx${lane}_data* phy_rx${lane}_burst"]
    set_input_delay {*}$rx_reference -min 0.0          [get_ports "phy_rx${lane}_data* phy_rx${lane}_burst"]
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 3N to 3N+2 are lane N's core, transmit and receive chains. Chains
# 24 to 28 run on the core clock, 29 on the transmit clock and 30 on the
# register clock. With scan_en low they carry nothing, so each port keeps
# half the period of its chain's clock outside.
set register_period [expr {2 * $core_period}]
set chains [list 24 clk_core $core_period 25 clk_core $core_period 26 clk_core $core_period \
                 27 clk_core $core_period 28 clk_core $core_period 29 clk_tx $line_period \
                 30 clk_reg $register_period]
for {set lane 0} {$lane < 8} {incr lane} {
    lappend chains [expr {3 * $lane}]     clk_core     $core_period
    lappend chains [expr {3 * $lane + 1}] clk_tx       $line_period
    lappend chains [expr {3 * $lane + 2}] clk_rx$lane  $line_period
}

foreach {chain clock period} $chains {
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

source sdc/totana_pa_crossings.sdc
