module fec_pass_stage (
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic [511:0] tx_in_data,
  input  logic         tx_in_valid,
  output logic [511:0] tx_out_data,
  output logic         tx_out_valid
);

  always_ff @(posedge tx_clk) begin
    tx_out_data <= tx_in_data;
    tx_out_valid <= tx_in_valid;
  end

endmodule
