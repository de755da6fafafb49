module fec_frame_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ing_valid,
  input  logic        ing_frame,
  input  logic [15:0] frame_length,
  output logic        ingress_header,
  output logic        word_valid,
  output logic        word_header,
  output logic        word_first,
  output logic        word_error
);

  logic        ingress_valid;
  logic        ingress_frame;
  logic        locked;
  logic        overrun;
  logic [15:0] count;
  logic        data;
  logic        in_frame;
  logic        at_length;
  logic        in_place;
  logic        misplaced;
  logic        missing;
  logic        idle_error;

  // ingress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk) begin
    ingress_frame <= ing_frame;
  end

  // alignment decision
  assign ingress_header = ingress_valid & ingress_frame;
  assign data = ingress_valid & ~ingress_frame;
  assign in_frame = locked & ~overrun;
  assign at_length = count == frame_length;
  assign in_place = in_frame & at_length;
  assign misplaced = ingress_header & locked & ~in_place;
  assign missing = data & in_place;
  assign idle_error = ~ingress_valid & in_frame & ~at_length;

  // data words since the last header
  // The count stops at a missing header, and overrun then stands for every count above the frame length.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      overrun <= 1'b0;
      count <= '0;
    end else if (ingress_header) begin
      locked <= 1'b1;
      overrun <= 1'b0;
      count <= '0;
    end else if (missing) begin
      overrun <= 1'b1;
    end else if (data & in_frame) begin
      count <= count + 16'd1;
    end
  end

  // align stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_header <= 1'b0;
      word_first <= 1'b0;
      word_error <= 1'b0;
    end else begin
      word_valid <= ingress_valid;
      word_header <= ingress_header;
      word_first <= ingress_valid & (~word_valid | misplaced | missing);
      word_error <= misplaced | missing | idle_error;
    end
  end

endmodule
