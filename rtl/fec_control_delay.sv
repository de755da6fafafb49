module fec_control_delay #(
  parameter int DEPTH = 9
) (
  input  logic clk,
  input  logic rst_n,
  input  logic word_valid,
  input  logic word_header,
  input  logic word_first,
  input  logic word_error,
  input  logic check_read,
  input  logic check_clear,
  input  logic check_rejected,
  output logic check_valid,
  output logic check_header,
  output logic check_first,
  output logic retire_valid,
  output logic retire_header,
  output logic retire_read,
  output logic retire_clear,
  output logic retire_error,
  output logic retire_rejected,
  output logic egr_valid,
  output logic egr_frame
);

  logic             check_error;
  logic [DEPTH-1:0] valid_line;
  logic [DEPTH-1:0] header_line;
  logic [DEPTH-1:0] read_line;
  logic [DEPTH-1:0] clear_line;
  logic [DEPTH-1:0] error_line;
  logic [DEPTH-1:0] rejected_line;

  // check stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_header <= 1'b0;
      check_first <= 1'b0;
      check_error <= 1'b0;
    end else begin
      check_valid <= word_valid;
      check_header <= word_header;
      check_first <= word_first;
      check_error <= word_error;
    end
  end

  // apply stage through the tile outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
      header_line <= '0;
      read_line <= '0;
      clear_line <= '0;
      error_line <= '0;
      rejected_line <= '0;
    end else begin
      valid_line <= {valid_line[DEPTH-2:0], check_valid};
      header_line <= {header_line[DEPTH-2:0], check_header};
      read_line <= {read_line[DEPTH-2:0], check_read};
      clear_line <= {clear_line[DEPTH-2:0], check_clear};
      error_line <= {error_line[DEPTH-2:0], check_error};
      rejected_line <= {rejected_line[DEPTH-2:0], check_rejected};
    end
  end

  assign retire_valid = valid_line[DEPTH-1];
  assign retire_header = header_line[DEPTH-1];
  assign retire_read = read_line[DEPTH-1];
  assign retire_clear = clear_line[DEPTH-1];
  assign retire_error = error_line[DEPTH-1];
  assign retire_rejected = rejected_line[DEPTH-1];

  // egress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      egr_frame <= 1'b0;
    end else begin
      egr_valid <= retire_valid;
      egr_frame <= retire_header;
    end
  end

endmodule
