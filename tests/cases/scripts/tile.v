module fec_tile (clk, tx_clk, tx_in, tx_out);
  input clk;
  input tx_clk;
  input tx_in;
  output tx_out;

  BUFx2_ASAP7_75t_R u_buf (.A(tx_in), .Y(tx_out));
endmodule
