module fec_decoder (clk, tx_clk, tx_in, tx_out);
  input clk;
  input tx_clk;
  input tx_in;
  output tx_out;

  fec_tile \g_lane[0].u_tile  (.clk(clk), .tx_clk(tx_clk), .tx_in(tx_in), .tx_out(tx_out));
endmodule
