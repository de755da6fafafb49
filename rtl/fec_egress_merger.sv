module fec_egress_merger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        retire_valid,
  input  logic        retire_header,
  input  logic        retire_read,
  input  logic [63:0] dec_data,
  input  logic [23:0] corrected_count,
  input  logic [23:0] unsatisfied_count,
  input  logic [15:0] shared_count,
  output logic [63:0] egr_data
);

  logic [63:0] response;
  logic [63:0] merged;

  // decisions, or the response in the slot of an accepted read
  assign response = {shared_count, unsatisfied_count, corrected_count};

  always_comb begin
    if (!retire_valid) begin
      merged = '0;
    end else if (!retire_header) begin
      merged = dec_data;
    end else if (retire_read) begin
      merged = response;
    end else begin
      merged = '0;
    end
  end

  // egress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_data <= '0;
    end else begin
      egr_data <= merged;
    end
  end

endmodule
