// ============================================================================
// scan_shift_tb.sv : pattern shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, LENGTH and INVERT, written from the scan reports
  `include "chains.svh"

  localparam realtime PERIOD = 10.0;
  localparam int      EXTRA  = 64;

  // --------------------------------------------------------------------------
  // Shift clocks, test inputs and resets
  // --------------------------------------------------------------------------
  logic shift_clock = 1'b0;
  always #(PERIOD / 2) shift_clock = ~shift_clock;

  wire clk_core = shift_clock;
  wire clk_tx   = shift_clock;
  wire clk_rx0  = shift_clock;
  wire clk_rx1  = shift_clock;
  wire clk_rx2  = shift_clock;
  wire clk_rx3  = shift_clock;
  wire clk_rx4  = shift_clock;
  wire clk_rx5  = shift_clock;
  wire clk_rx6  = shift_clock;
  wire clk_rx7  = shift_clock;

  logic test_mode = 1'b1;
  logic scan_en   = 1'b1;
  logic [30:0] scan_in = '0;
  wire  [30:0] scan_out;

  // The tester holds every reset released while the chains shift
  logic rst_core_n = 1'b1, rst_reg_n = 1'b1, rst_tx_n = 1'b1;
  logic rst_rx0_n = 1'b1, rst_rx1_n = 1'b1, rst_rx2_n = 1'b1, rst_rx3_n = 1'b1;
  logic rst_rx4_n = 1'b1, rst_rx5_n = 1'b1, rst_rx6_n = 1'b1, rst_rx7_n = 1'b1;

  // --------------------------------------------------------------------------
  // Functional inputs held low
  // --------------------------------------------------------------------------
  logic [33:0] link0_tx_data = '0, link1_tx_data = '0, link2_tx_data = '0, link3_tx_data = '0;
  logic [1:0]  link0_tx_valid = '0, link1_tx_valid = '0, link2_tx_valid = '0, link3_tx_valid = '0;
  logic        link0_rx_ready = 1'b0, link1_rx_ready = 1'b0, link2_rx_ready = 1'b0, link3_rx_ready = 1'b0;
  logic [11:0] reg_awaddr = '0, reg_araddr = '0;
  logic [31:0] reg_wdata = '0;
  logic [3:0]  reg_wstrb = '0;
  logic        reg_awvalid = 1'b0, reg_wvalid = 1'b0, reg_bready = 1'b0, reg_arvalid = 1'b0, reg_rready = 1'b0;
  logic [19:0] phy_rx0_data = '0, phy_rx1_data = '0, phy_rx2_data = '0, phy_rx3_data = '0;
  logic [19:0] phy_rx4_data = '0, phy_rx5_data = '0, phy_rx6_data = '0, phy_rx7_data = '0;
  logic        phy_rx0_burst = 1'b0, phy_rx1_burst = 1'b0, phy_rx2_burst = 1'b0, phy_rx3_burst = 1'b0;
  logic        phy_rx4_burst = 1'b0, phy_rx5_burst = 1'b0, phy_rx6_burst = 1'b0, phy_rx7_burst = 1'b0;

  totana_pa dut (
    .clk_core, .rst_core_n, .rst_reg_n, .clk_reg_out(),
    .clk_tx, .rst_tx_n,
    .clk_rx0, .rst_rx0_n, .clk_rx1, .rst_rx1_n, .clk_rx2, .rst_rx2_n, .clk_rx3, .rst_rx3_n,
    .clk_rx4, .rst_rx4_n, .clk_rx5, .rst_rx5_n, .clk_rx6, .rst_rx6_n, .clk_rx7, .rst_rx7_n,
    .link0_tx_data, .link0_tx_valid, .link0_tx_ready(), .link0_rx_data(), .link0_rx_valid(), .link0_rx_ready,
    .link1_tx_data, .link1_tx_valid, .link1_tx_ready(), .link1_rx_data(), .link1_rx_valid(), .link1_rx_ready,
    .link2_tx_data, .link2_tx_valid, .link2_tx_ready(), .link2_rx_data(), .link2_rx_valid(), .link2_rx_ready,
    .link3_tx_data, .link3_tx_valid, .link3_tx_ready(), .link3_rx_data(), .link3_rx_valid(), .link3_rx_ready,
    .reg_awaddr, .reg_awvalid, .reg_awready(), .reg_wdata, .reg_wstrb, .reg_wvalid, .reg_wready(),
    .reg_bresp(), .reg_bvalid(), .reg_bready, .reg_araddr, .reg_arvalid, .reg_arready(),
    .reg_rdata(), .reg_rresp(), .reg_rvalid(), .reg_rready, .reg_irq(),
    .phy_tx0_data(), .phy_tx0_burst(), .phy_rx0_data, .phy_rx0_burst,
    .phy_tx1_data(), .phy_tx1_burst(), .phy_rx1_data, .phy_rx1_burst,
    .phy_tx2_data(), .phy_tx2_burst(), .phy_rx2_data, .phy_rx2_burst,
    .phy_tx3_data(), .phy_tx3_burst(), .phy_rx3_data, .phy_rx3_burst,
    .phy_tx4_data(), .phy_tx4_burst(), .phy_rx4_data, .phy_rx4_burst,
    .phy_tx5_data(), .phy_tx5_burst(), .phy_rx5_data, .phy_rx5_burst,
    .phy_tx6_data(), .phy_tx6_burst(), .phy_rx6_data, .phy_rx6_burst,
    .phy_tx7_data(), .phy_tx7_burst(), .phy_rx7_data, .phy_rx7_burst,
    .test_mode, .scan_en, .scan_in, .scan_out
  );

  // --------------------------------------------------------------------------
  // Pattern and check
  // --------------------------------------------------------------------------
  // Each chain gets its own pseudo-random stream. A bit driven after one
  // falling edge leaves the chain LENGTH rising edges later, inverted once
  // for every scan cell that drives the chain from QN.
  logic [31:0] stream [CHAINS];
  bit          sent [CHAINS][$];
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          cycles;
  int          longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = 32'hACE1_0000 + 32'(chain) * 32'h9E37;
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    end
    cycles = longest + EXTRA;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            wrong[chain]++;
          end
        end
        stream[chain] = {stream[chain][30:0], stream[chain][31] ^ stream[chain][21] ^ stream[chain][1] ^ stream[chain][0]};
        sent[chain].push_back(stream[chain][0]);
        scan_in[chain] = stream[chain][0];
      end
    end

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  bits checked %5d  wrong %5d  %s", chain, LENGTH[chain],
               checked[chain], wrong[chain], (wrong[chain] == 0 && checked[chain] > 0) ? "pass" : "FAIL");
      if (wrong[chain] != 0 || checked[chain] == 0) begin
        $error("chain %0d does not shift its pattern through %0d cells", chain, LENGTH[chain]);
      end
    end
    $display("scan shift: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
