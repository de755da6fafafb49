module fec_slot
  import fec_code_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      clock_enable,
  input  logic                      oldest,
  input  logic                      iterate,
  input  logic [SPAN-1:0]           use_row,
  input  logic [1:0]                threshold,
  input  logic [BITS-1:0]           write_data,
  input  logic                      write_header,
  input  logic [SPAN-1:0][LIFT-1:0] row_syndrome,
  input  logic [SPAN-1:0][LIFT-1:0] row_erased_one,
  input  logic [SPAN-1:0][LIFT-1:0] row_erased_two,
  input  logic [BITS-1:0]           read_decision_in,
  output logic [BITS-1:0]           flip,
  output logic [BITS-1:0]           erased,
  output logic [SPAN-1:1][LIFT-1:0] decision_parity,
  output logic [BITS-1:0]           read_decision_out,
  output logic [6:0]                read_corrected
);

  // The slot keeps d xor c instead of the channel bits, because c serves only
  // the corrected-bit count and this takes an XOR off the retire path.
  logic [BITS-1:0] corrected;
  logic [BITS-1:0] decision;
  logic [BITS-1:0] reliability_high;
  logic [BITS-1:0] reliability_low;

  logic [BITS-1:0] erased_now;
  logic [SPAN-1:0][BITS-1:0] unsatisfied;
  logic [SPAN-1:0][BITS-1:0] satisfied;

  assign erased_now = ~reliability_high & ~reliability_low;

  // Messages of rows t, t+1 and t+2. A row that this position must not use
  // reads as erased in every check.
  for (genvar k = 0; k < SPAN; k++) begin : g_message
    logic [LIFT-1:0] check_one;
    logic [LIFT-1:0] check_two;
    logic [BITS-1:0] syndrome;
    logic [BITS-1:0] erased_one;
    logic [BITS-1:0] erased_two;
    logic [BITS-1:0] definite;

    assign check_one = row_erased_one[k] | {LIFT{~use_row[k]}};
    assign check_two = row_erased_two[k] | {LIFT{~use_row[k]}};
    assign syndrome = spread(k, row_syndrome[k]);
    assign erased_one = spread(k, check_one);
    assign erased_two = spread(k, check_two);
    assign definite = ~erased_one | (~erased_two & erased_now);
    assign unsatisfied[k] = definite & syndrome;
    assign satisfied[k] = definite & ~syndrome;
  end

  // message counts
  logic [BITS-1:0] unsatisfied_any;
  logic [BITS-1:0] unsatisfied_two;
  logic [BITS-1:0] unsatisfied_all;
  logic [BITS-1:0] satisfied_any;
  logic [BITS-1:0] satisfied_two;
  logic [BITS-1:0] more_unsatisfied;
  logic [BITS-1:0] more_satisfied;

  assign unsatisfied_any = unsatisfied[0] | unsatisfied[1] | unsatisfied[2];
  assign unsatisfied_two = (unsatisfied[0] & unsatisfied[1]) | (unsatisfied[0] & unsatisfied[2]) | (unsatisfied[1] & unsatisfied[2]);
  assign unsatisfied_all = unsatisfied[0] & unsatisfied[1] & unsatisfied[2];
  assign satisfied_any = satisfied[0] | satisfied[1] | satisfied[2];
  assign satisfied_two = (satisfied[0] & satisfied[1]) | (satisfied[0] & satisfied[2]) | (satisfied[1] & satisfied[2]);
  assign more_unsatisfied = (unsatisfied_any & ~satisfied_any) | unsatisfied_two;
  assign more_satisfied = (satisfied_any & ~unsatisfied_any) | satisfied_two;

  // r + T as one-hot levels
  logic threshold_zero;
  logic threshold_one;
  logic threshold_two;
  logic threshold_three;
  logic [BITS-1:0] reliability_zero;
  logic [BITS-1:0] reliability_one;
  logic [BITS-1:0] reliability_two;
  logic [BITS-1:0] reliability_three;
  logic [BITS-1:0] level_zero;
  logic [BITS-1:0] level_one;
  logic [BITS-1:0] level_two;
  logic [BITS-1:0] level_three;
  logic [BITS-1:0] level_four;

  assign threshold_zero = ~threshold[1] & ~threshold[0];
  assign threshold_one = ~threshold[1] & threshold[0];
  assign threshold_two = threshold[1] & ~threshold[0];
  assign threshold_three = threshold[1] & threshold[0];
  assign reliability_zero = erased_now;
  assign reliability_one = ~reliability_high & reliability_low;
  assign reliability_two = reliability_high & ~reliability_low;
  assign reliability_three = reliability_high & reliability_low;
  assign level_zero = reliability_zero & {BITS{threshold_zero}};
  assign level_one = (reliability_zero & {BITS{threshold_one}}) | (reliability_one & {BITS{threshold_zero}});
  assign level_two = (reliability_zero & {BITS{threshold_two}}) | (reliability_one & {BITS{threshold_one}}) | (reliability_two & {BITS{threshold_zero}});
  assign level_three = (reliability_zero & {BITS{threshold_three}}) | (reliability_one & {BITS{threshold_two}}) | (reliability_two & {BITS{threshold_one}}) | (reliability_three & {BITS{threshold_zero}});
  assign level_four = (reliability_one & {BITS{threshold_three}}) | (reliability_two & {BITS{threshold_two}}) | (reliability_three & {BITS{threshold_one}});

  // Bit rule. A bit flips when u >= 1 and u - a >= r + T - 1, and levels
  // above four never flip because u - a is at most three.
  logic [BITS-1:0] updated_high;
  logic [BITS-1:0] updated_low;

  assign flip = (level_zero & unsatisfied_any) | (level_one & unsatisfied_any & ~satisfied_two) | (level_two & more_unsatisfied) | (level_three & unsatisfied_two & ~satisfied_any) | (level_four & unsatisfied_all);
  assign updated_high = ~flip & ((more_unsatisfied & reliability_three) | (~more_unsatisfied & reliability_high));
  assign updated_low = flip | (more_unsatisfied & reliability_two) | (~more_unsatisfied & (reliability_low | (more_satisfied & reliability_zero)));

  // new erased flags, r = 0 after this cycle
  assign erased = {BITS{iterate}} & ~flip & ((reliability_zero & ~more_satisfied) | (reliability_one & more_unsatisfied));

  // bit state
  logic [BITS-1:0] corrected_next;
  logic [BITS-1:0] decision_next;
  logic [BITS-1:0] reliability_high_next;
  logic [BITS-1:0] reliability_low_next;

  assign corrected_next = oldest ? '0 : corrected ^ flip;
  assign decision_next = oldest ? write_data : decision ^ flip;
  assign reliability_high_next = oldest ? {BITS{1'b1}} : updated_high;
  assign reliability_low_next = oldest ? {BITS{write_header}} : updated_low;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;
    logic [LIFT-1:0] group_corrected;
    logic [LIFT-1:0] group_decision;
    logic [LIFT-1:0] group_high;
    logic [LIFT-1:0] group_low;

    fec_clock_gate u_clock_gate (
      .clk(clk),
      .enable(clock_enable),
      .scan_en(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_corrected <= corrected_next[LIFT*g+:LIFT];
      group_decision <= decision_next[LIFT*g+:LIFT];
      group_high <= reliability_high_next[LIFT*g+:LIFT];
      group_low <= reliability_low_next[LIFT*g+:LIFT];
    end

    assign corrected[LIFT*g+:LIFT] = group_corrected;
    assign decision[LIFT*g+:LIFT] = group_decision;
    assign reliability_high[LIFT*g+:LIFT] = group_high;
    assign reliability_low[LIFT*g+:LIFT] = group_low;
  end

  // decisions folded for rows t+1 and t+2
  assign decision_parity[1] = fold(1, decision);
  assign decision_parity[2] = fold(2, decision);

  // readout chain
  assign read_decision_out = read_decision_in | (decision & {BITS{oldest}});

  // Every slot counts its own corrected bits, because a count taken behind the
  // readout mux does not fit in the cycle.
  assign read_corrected = count_ones(corrected) & {7{oldest}};

endmodule
