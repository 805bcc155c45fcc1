// ============================================================================
// clock_divider.sv : divider whose toggle is never reset (bad input)
// ============================================================================

module clock_divider (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_reg_n,
  input  logic test_mode,
  output logic clk_reg,
  output logic reg_phase
);

  logic rst_divider_n;
  logic toggle;

  // The divider stops only while both domains are in reset, so the register
  // clock keeps running through a reset of either domain alone.
  reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n | rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_divider_n)
  );

  always_ff @(posedge clk_core) begin
    toggle <= ~toggle;
  end

  // Gate passes the core pulse that follows a cycle with the toggle high.
  // While both resets are asserted it passes every pulse: the register block
  // resets synchronously, and a stopped clock would leave its configuration
  // unknown when the core comes out of reset first.
  logic gate_enable;

  assign gate_enable = toggle | ~rst_divider_n;

  clock_gate u_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (clk_reg)
  );

  // High in the core cycle that begins on a register clock edge. Core logic
  // takes a register strobe only in this cycle, so it acts exactly once.
  assign reg_phase = ~toggle;

endmodule
