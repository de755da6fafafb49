module fec_tile (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0, q1, q1_open;

  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(q0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  BUFx2_ASAP7_75t_R u_out0 (.A(q0), .Y(scan_out[0]));

  // the second chain stops at its flop: the output buffer hangs on a net nothing drives
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(q1), .SE(scan_en), .SI(scan_in[1]), .QN(q1));
  BUFx2_ASAP7_75t_R u_out1 (.A(q1_open), .Y(scan_out[1]));
endmodule
