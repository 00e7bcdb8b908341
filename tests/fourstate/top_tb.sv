// =============================================================================
// top_tb.sv : Four-state reset check of rqu_top
// =============================================================================

`timescale 1ns/10fs

module fourstate_top_tb;

  import rqu_pkg::*;

  // The ring phase keeps ring edges off core edges, as in the main bench
  localparam realtime CLK_PERIOD      = 0.943;
  localparam realtime RING_PERIOD     = 4.0;
  localparam realtime RING_PHASE      = 1.30013;
  localparam realtime POWER_UP_SAMPLE = 0.1;
  localparam realtime SCAN_PERIOD     = 10.0;
  localparam realtime CORE_RELEASE    = 50.2;
  localparam realtime RING_RELEASE    = 53.7;
  localparam realtime RUN_END         = 220.0;
  localparam int      SETTLE_EDGES    = 4;
  localparam int      CREDITS         = 8;
  localparam int      REPORT_LIMIT    = 10;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic                   clk            = 1'b0;
  logic                   ring_clk       = 1'b0;
  logic                   scan_clk       = 1'b0;
  logic                   rst_n          = 1'b0;
  logic                   ring_rst_n     = 1'b0;
  logic                   test_mode      = 1'b0;
  logic                   scan_en        = 1'b0;
  logic [SCAN_PORTS-1:0]  scan_in        = 'x;
  logic [SCAN_PORTS-1:0]  scan_out;
  logic                   drn_valid      = 1'b0;
  logic [CHANNELS*32-1:0] drn_data       = 'x;
  logic                   drn_credit;
  logic                   wr_valid;
  logic [CHANNELS*8-1:0]  wr_data;
  logic [15:0]            wr_scale;
  logic                   ring_in_valid  = 1'b0;
  logic [RING_W-1:0]      ring_in_data   = 'x;
  logic                   ring_out_valid;
  logic [RING_W-1:0]      ring_out_data;

  rqu_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .drn_valid      (drn_valid),
    .drn_data       (drn_data),
    .drn_credit     (drn_credit),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_scale       (wr_scale),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // ===========================================================================
  // Fault for the negative run
  // ===========================================================================

`ifdef FAULT
  // Credit count kept out of the core reset
  initial begin
    force dut.u_drain_sequencer.owed = 'x;
    wait (dut.core_sync_rst_n === 1'b1);
    release dut.u_drain_sequencer.owed;
  end
`endif

  // ===========================================================================
  // Known-value checks
  // ===========================================================================

  int core_edges   = 0;
  int ring_edges   = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknowns     = 0;
  int credits      = 0;
  int packets      = 0;
  int power_up_x   = 0;

  task automatic expect_known(input string name, input logic unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("UNKNOWN %s at %0.3f ns", name, $realtime);
      end
    end
  endtask

  always @(posedge clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  // Registers must start unknown, or the check proves nothing
  initial begin
    #(POWER_UP_SAMPLE);
    power_up_x = $isunknown({drn_credit, wr_valid}) + $isunknown(ring_out_valid);
  end

  // Core domain, sampled mid-cycle once the reset has acted
  always @(negedge clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      core_samples++;
      expect_known("drn_credit", $isunknown(drn_credit));
      expect_known("wr_valid", $isunknown(wr_valid));
      expect_known("scan_out", $isunknown(scan_out));
      if (wr_valid === 1'b1) begin
        expect_known("wr_data", $isunknown(wr_data));
        expect_known("wr_scale", $isunknown(wr_scale));
      end
      if (rst_n && drn_credit === 1'b1) begin
        credits++;
      end
    end
  end

  // Ring domain
  always @(negedge ring_clk) begin
    if (ring_edges >= SETTLE_EDGES) begin
      ring_samples++;
      expect_known("ring_out_valid", $isunknown(ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        packets++;
        expect_known("ring_out_data", $isunknown(ring_out_data));
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // Both resets from power-up, each released between its clock's edges
  initial begin
    #(CORE_RELEASE) rst_n = 1'b1;
  end

  initial begin
    #(RING_RELEASE) ring_rst_n = 1'b1;
  end

  // One read of tile 0's FORMAT, so that a packet passes every node
  initial begin
    wait (ring_rst_n);
    repeat (4) @(negedge ring_clk);
    ring_in_data  = {3'b000, 5'd1, REG_FORMAT, 16'h0000};
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
  end

  initial begin
    #(RUN_END);
    $display("unknown at power-up: %0d of 2 domains", power_up_x);
    $display("samples: core %0d, ring %0d; credits %0d; packets out %0d; unknown samples %0d",
             core_samples, ring_samples, credits, packets, unknowns);
    if (power_up_x == 2 && unknowns == 0 && credits == CREDITS && packets == 1) begin
      $display("FOURSTATE PASS top");
    end
    else begin
      $display("FOURSTATE FAIL top");
    end
    $finish;
  end

endmodule
