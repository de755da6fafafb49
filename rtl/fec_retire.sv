module fec_retire
  import fec_code_pkg::*;
#(
  parameter int WINDOW = 5
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               retire_valid,
  input  logic                               retire_erased,
  input  logic [BITS-1:0]                    read_decision,
  input  logic [WINDOW-1:0][GROUPS-1:0][4:0] read_corrected,
  input  logic [LIFT-1:0]                    read_syndrome,
  output logic [BITS-1:0]                    dec_data,
  output logic                               dec_valid,
  output logic [6:0]                         stat_corrected,
  output logic [4:0]                         stat_unsatisfied
);

  // Only the oldest slot drives a count, so the counts are merged with an OR
  // before the groups are added.
  logic [GROUPS-1:0][4:0] group_corrected;
  logic [6:0] lower_corrected;
  logic [6:0] upper_corrected;
  logic [6:0] corrected;

  always_comb begin
    group_corrected = '0;
    for (int q = 0; q < WINDOW; q++) begin
      group_corrected = group_corrected | read_corrected[q];
    end
  end

  assign lower_corrected = add_count(7'(group_corrected[0]), 7'(group_corrected[1]));
  assign upper_corrected = add_count(7'(group_corrected[2]), 7'(group_corrected[3]));
  assign corrected = add_count(lower_corrected, upper_corrected);

  logic [4:0] unsatisfied;

  assign unsatisfied = 5'(count_ones(BITS'(read_syndrome)));

  // The data registers have no reset, so rst_n also clears their inputs.
  logic keep;
  logic keep_row;

  assign keep = rst_n & retire_valid;
  assign keep_row = keep & ~retire_erased;

  always_ff @(posedge clk) begin
    dec_data <= read_decision & {BITS{keep}};
    stat_corrected <= corrected & {7{keep}};
    stat_unsatisfied <= unsatisfied & {5{keep_row}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= retire_valid;
    end
  end

endmodule
