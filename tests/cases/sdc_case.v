// =============================================================================
// sdc_case.v : Gated registers between ports, on a two-level clock tree
// =============================================================================

module sdc_case (clk, scan_en, scan_in, data_in, load, data_out, scan_out);
  input  clk;
  input  scan_en;
  input  scan_in;
  input  data_in;
  input  load;
  output data_out;
  output scan_out;

  wire clock_root;
  wire clock_near;
  wire clock_far;
  wire gated_in;
  wire gated_out;
  wire first_q;
  wire first_d;
  wire second_q;
  wire third_d;
  wire third_q;
  wire fourth_q;

  // Clock tree: the output registers sit one buffer deeper
  BUFx4_ASAP7_75t_L u_clock_root (.A(clk), .Y(clock_root));
  BUFx4_ASAP7_75t_L u_clock_far (.A(clock_root), .Y(clock_far));
  ICGx2_ASAP7_75t_L u_gate_in (.CLK(clock_root), .ENA(load), .SE(scan_en), .GCLK(gated_in));
  ICGx2_ASAP7_75t_L u_gate_out (.CLK(clock_far), .ENA(load), .SE(scan_en), .GCLK(gated_out));

  // Input registers
  SDFHx1_ASAP7_75t_L u_first (.CLK(gated_in), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(first_q));
  INVx1_ASAP7_75t_L u_first_inv (.A(first_q), .Y(first_d));
  SDFHx1_ASAP7_75t_L u_second (.CLK(gated_in), .D(first_d), .SE(scan_en), .SI(first_q), .QN(second_q));

  // Output registers
  AND2x2_ASAP7_75t_L u_third_and (.A(second_q), .B(data_in), .Y(third_d));
  SDFHx1_ASAP7_75t_L u_third (.CLK(gated_out), .D(third_d), .SE(scan_en), .SI(second_q), .QN(third_q));
  SDFHx1_ASAP7_75t_L u_fourth (.CLK(gated_out), .D(third_q), .SE(scan_en), .SI(third_q), .QN(fourth_q));
  BUFx2_ASAP7_75t_L u_data_out (.A(third_q), .Y(data_out));
  BUFx2_ASAP7_75t_L u_scan_out (.A(fourth_q), .Y(scan_out));
endmodule
