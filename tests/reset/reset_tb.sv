// ============================================================================
// reset_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  localparam realtime CORE_PERIOD = 0.88889;
  localparam realtime LINE_PERIOD = 1.71515;
  localparam int      RESET_CYCLES = 32;
  localparam int      SETTLE_CYCLES = 16;
  localparam int      RELEASE_CYCLES = 4;
  localparam int      STOPPED_CYCLES = 256;
  localparam int      RUNNING_CYCLES = 256;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // The recovered clocks stay low until every reset has been released
  logic clk_core = 1'b0, clk_tx = 1'b0;
  logic [7:0] clk_rx = '0;
  logic rx_running = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(LINE_PERIOD / 2) clk_tx = ~clk_tx;

  for (genvar lane = 0; lane < 8; lane++) begin : g_rx
    // Each recovered clock has its own phase
    initial begin
      #(LINE_PERIOD * (lane + 1) / 9);
      forever #(LINE_PERIOD / 2) clk_rx[lane] = rx_running ? ~clk_rx[lane] : 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Resets and idle inputs
  // --------------------------------------------------------------------------
  logic rst_core_n = 1'b0, rst_reg_n = 1'b0, rst_tx_n = 1'b0;
  logic [7:0] rst_rx_n = '0;

  logic [33:0] link_tx_data [4];
  logic [1:0]  link_tx_valid [4];
  logic        link_rx_ready [4];
  wire         link_tx_ready [4];
  wire  [33:0] link_rx_data [4];
  wire  [1:0]  link_rx_valid [4];

  wire  [19:0] phy_tx_data [8];
  wire         phy_tx_burst [8];

  wire         clk_reg_out, reg_awready, reg_wready, reg_bvalid, reg_arready, reg_rvalid, reg_irq;
  wire  [1:0]  reg_bresp, reg_rresp;
  wire  [31:0] reg_rdata;
  wire  [30:0] scan_out;

  initial begin
    for (int link = 0; link < 4; link++) begin
      link_tx_data[link]  = '0;
      link_tx_valid[link] = '0;
      link_rx_ready[link] = 1'b1;
    end
  end

  totana_pa dut (
    .clk_core, .rst_core_n, .rst_reg_n, .clk_reg_out,
    .clk_tx, .rst_tx_n,
    .clk_rx0(clk_rx[0]), .rst_rx0_n(rst_rx_n[0]), .clk_rx1(clk_rx[1]), .rst_rx1_n(rst_rx_n[1]),
    .clk_rx2(clk_rx[2]), .rst_rx2_n(rst_rx_n[2]), .clk_rx3(clk_rx[3]), .rst_rx3_n(rst_rx_n[3]),
    .clk_rx4(clk_rx[4]), .rst_rx4_n(rst_rx_n[4]), .clk_rx5(clk_rx[5]), .rst_rx5_n(rst_rx_n[5]),
    .clk_rx6(clk_rx[6]), .rst_rx6_n(rst_rx_n[6]), .clk_rx7(clk_rx[7]), .rst_rx7_n(rst_rx_n[7]),
    .link0_tx_data(link_tx_data[0]), .link0_tx_valid(link_tx_valid[0]), .link0_tx_ready(link_tx_ready[0]),
    .link0_rx_data(link_rx_data[0]), .link0_rx_valid(link_rx_valid[0]), .link0_rx_ready(link_rx_ready[0]),
    .link1_tx_data(link_tx_data[1]), .link1_tx_valid(link_tx_valid[1]), .link1_tx_ready(link_tx_ready[1]),
    .link1_rx_data(link_rx_data[1]), .link1_rx_valid(link_rx_valid[1]), .link1_rx_ready(link_rx_ready[1]),
    .link2_tx_data(link_tx_data[2]), .link2_tx_valid(link_tx_valid[2]), .link2_tx_ready(link_tx_ready[2]),
    .link2_rx_data(link_rx_data[2]), .link2_rx_valid(link_rx_valid[2]), .link2_rx_ready(link_rx_ready[2]),
    .link3_tx_data(link_tx_data[3]), .link3_tx_valid(link_tx_valid[3]), .link3_tx_ready(link_tx_ready[3]),
    .link3_rx_data(link_rx_data[3]), .link3_rx_valid(link_rx_valid[3]), .link3_rx_ready(link_rx_ready[3]),
    .reg_awaddr('0), .reg_awvalid(1'b0), .reg_awready, .reg_wdata('0), .reg_wstrb('0), .reg_wvalid(1'b0),
    .reg_wready, .reg_bresp, .reg_bvalid, .reg_bready(1'b1), .reg_araddr('0), .reg_arvalid(1'b0),
    .reg_arready, .reg_rdata, .reg_rresp, .reg_rvalid, .reg_rready(1'b1), .reg_irq,
    .phy_tx0_data(phy_tx_data[0]), .phy_tx0_burst(phy_tx_burst[0]), .phy_rx0_data('0), .phy_rx0_burst(1'b0),
    .phy_tx1_data(phy_tx_data[1]), .phy_tx1_burst(phy_tx_burst[1]), .phy_rx1_data('0), .phy_rx1_burst(1'b0),
    .phy_tx2_data(phy_tx_data[2]), .phy_tx2_burst(phy_tx_burst[2]), .phy_rx2_data('0), .phy_rx2_burst(1'b0),
    .phy_tx3_data(phy_tx_data[3]), .phy_tx3_burst(phy_tx_burst[3]), .phy_rx3_data('0), .phy_rx3_burst(1'b0),
    .phy_tx4_data(phy_tx_data[4]), .phy_tx4_burst(phy_tx_burst[4]), .phy_rx4_data('0), .phy_rx4_burst(1'b0),
    .phy_tx5_data(phy_tx_data[5]), .phy_tx5_burst(phy_tx_burst[5]), .phy_rx5_data('0), .phy_rx5_burst(1'b0),
    .phy_tx6_data(phy_tx_data[6]), .phy_tx6_burst(phy_tx_burst[6]), .phy_rx6_data('0), .phy_rx6_burst(1'b0),
    .phy_tx7_data(phy_tx_data[7]), .phy_tx7_burst(phy_tx_burst[7]), .phy_rx7_data('0), .phy_rx7_burst(1'b0),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  // Data buses and response codes are left out, since they carry meaning
  // only with their valid. Unknowns while the resets are asserted are
  // counted apart and reported, and only those after release fail the run.
  int unknown [2];
  int checks [2];

  task automatic check_outputs(int released, string phase);
    string names;
    names = "";
    for (int link = 0; link < 4; link++) begin
      if ($isunknown(link_tx_ready[link])) names = {names, $sformatf(" link%0d_tx_ready", link)};
      if ($isunknown(link_rx_valid[link])) names = {names, $sformatf(" link%0d_rx_valid", link)};
    end
    for (int lane = 0; lane < 8; lane++) begin
      if ($isunknown(phy_tx_burst[lane])) names = {names, $sformatf(" phy_tx%0d_burst", lane)};
    end
    if ($isunknown(clk_reg_out)) names = {names, " clk_reg_out"};
    if ($isunknown(reg_awready)) names = {names, " reg_awready"};
    if ($isunknown(reg_wready))  names = {names, " reg_wready"};
    if ($isunknown(reg_bvalid))  names = {names, " reg_bvalid"};
    if ($isunknown(reg_arready)) names = {names, " reg_arready"};
    if ($isunknown(reg_rvalid))  names = {names, " reg_rvalid"};
    if ($isunknown(reg_irq))     names = {names, " reg_irq"};
    checks[released]++;
    if (names != "") begin
      if (unknown[released] < 5) begin
        $display("%10.3f ns  %s: unknown%s", $realtime, phase, names);
      end
      unknown[released]++;
    end
  endtask

  task automatic check_cycles(int count, int released, string phase);
    repeat (count) begin
      @(negedge clk_tx);
      check_outputs(released, phase);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    unknown = '{0, 0};
    checks = '{0, 0};

    // Every reset asserted, recovered clocks stopped
    repeat (SETTLE_CYCLES) @(posedge clk_tx);
    check_cycles(RESET_CYCLES - SETTLE_CYCLES, 0, "in reset");

    // Release, recovered clocks still stopped. A reset ends on the second
    // edge of its clock after release, and the divider restarts the register
    // clock only once the core reset has ended, so checks resume after four
    // transmit clock cycles (6.9 ns).
    {rst_core_n, rst_reg_n, rst_tx_n} = '1;
    rst_rx_n = '1;
    repeat (RELEASE_CYCLES) @(negedge clk_tx);
    check_cycles(STOPPED_CYCLES, 1, "released, receive clocks stopped");

    // Recovered clocks start
    rx_running = 1'b1;
    check_cycles(RUNNING_CYCLES, 1, "receive clocks running");

    $display("reset: unknown control outputs in %0d of %0d checks in reset, %0d of %0d after release",
             unknown[0], checks[0], unknown[1], checks[1]);
    if (unknown[1] != 0) begin
      $error("control outputs are unknown after reset");
    end
    $finish;
  end

endmodule
