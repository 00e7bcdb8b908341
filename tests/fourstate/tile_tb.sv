// =============================================================================
// tile_tb.sv : Four-state reset check of rqu_tile
// =============================================================================

`timescale 1ns/10fs

module fourstate_tile_tb;

  import rqu_pkg::*;

  localparam realtime CLK_PERIOD      = 0.943;
  localparam realtime RING_PERIOD     = 4.0;
  localparam realtime RING_PHASE      = 1.30013;
  localparam realtime POWER_UP_SAMPLE = 0.1;
  localparam realtime RUN_END         = 150.0;
  localparam int      CORE_RESET      = 40;
  localparam int      RING_RESET      = 12;
  localparam int      SETTLE_EDGES    = 2;
  localparam int      REPORT_LIMIT    = 10;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic                   clk             = 1'b0;
  logic                   ring_clk        = 1'b0;
  logic                   rst_n           = 1'b0;
  logic                   ring_rst_n      = 1'b0;
  logic                   scan_en         = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in         = 'x;
  logic [TILE_CHAINS-1:0] scan_out;
  logic                   drn_valid       = 1'b0;
  logic [LANES*32-1:0]    drn_data        = 'x;
  logic                   cfg_load        = 1'b0;
  logic                   xp_max_valid;
  logic [XP_MAX_W-1:0]    xp_max;
  logic                   xp_shared_valid = 1'b0;
  logic [XP_SHARED_W-1:0] xp_shared       = 'x;
  logic                   el_valid;
  logic [LANES*8-1:0]     el_data;
  logic                   ring_in_valid   = 1'b0;
  logic [RING_W-1:0]      ring_in_data    = 'x;
  logic                   ring_out_valid;
  logic [RING_W-1:0]      ring_out_data;

  rqu_tile dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .drn_valid       (drn_valid),
    .drn_data        (drn_data),
    .cfg_load        (cfg_load),
    .xp_max_valid    (xp_max_valid),
    .xp_max          (xp_max),
    .xp_shared_valid (xp_shared_valid),
    .xp_shared       (xp_shared),
    .el_valid        (el_valid),
    .el_data         (el_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Fault for the negative run
  // ===========================================================================

`ifdef FAULT
  // Row valid chain kept out of the core reset
  initial begin
    force dut.row_valid = 'x;
    wait (rst_n === 1'b1);
    release dut.row_valid;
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
    power_up_x = $isunknown({xp_max_valid, el_valid}) + $isunknown(ring_out_valid);
  end

  // Core domain, sampled mid-cycle once the reset has acted
  always @(negedge clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      core_samples++;
      expect_known("xp_max_valid", $isunknown(xp_max_valid));
      expect_known("el_valid", $isunknown(el_valid));
      expect_known("scan_out", $isunknown(scan_out));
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

  // The tile takes synchronized resets, so each changes between its edges
  initial begin
    repeat (CORE_RESET) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // One read of FORMAT at this node
  initial begin
    wait (ring_rst_n);
    repeat (2) @(negedge ring_clk);
    ring_in_data  = {3'b000, 5'd0, REG_FORMAT, 16'h0000};
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
  end

  initial begin
    #(RUN_END);
    $display("unknown at power-up: %0d of 2 domains", power_up_x);
    $display("samples: core %0d, ring %0d; packets out %0d; unknown samples %0d",
             core_samples, ring_samples, packets, unknowns);
    if (power_up_x == 2 && unknowns == 0 && packets == 1) begin
      $display("FOURSTATE PASS tile");
    end
    else begin
      $display("FOURSTATE FAIL tile");
    end
    $finish;
  end

endmodule
