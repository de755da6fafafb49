module fec_lane_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] ing_data,
  input  logic        check_valid,
  input  logic        check_header,
  input  logic        check_first,
  input  logic        threshold_write,
  input  logic [1:0]  threshold_value,
  output logic [63:0] ingress_data,
  output logic [63:0] pos_data,
  output logic        pos_valid,
  output logic        pos_first,
  output logic        pos_header,
  output logic [1:0]  cfg_threshold
);

  logic [63:0] align_data;
  logic [63:0] check_data;

  // ingress, align and check stages
  always_ff @(posedge clk) begin
    ingress_data <= ing_data;
    align_data <= ingress_data;
    check_data <= align_data;
  end

  // tile-facing registers
  always_ff @(posedge clk) begin
    pos_data <= (check_valid & ~check_header) ? check_data : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_valid <= 1'b0;
      pos_first <= 1'b0;
      pos_header <= 1'b0;
    end else begin
      pos_valid <= check_valid;
      pos_first <= check_first;
      pos_header <= check_header;
    end
  end

  // flip threshold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_threshold <= 2'd2;
    end else if (threshold_write) begin
      cfg_threshold <= threshold_value;
    end
  end

endmodule
