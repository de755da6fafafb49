module fec_slot
  import fec_code_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      clock_enable,
  input  logic                      oldest_next,
  input  logic                      iterate_next,
  input  logic [SPAN-1:0]           use_row_next,
  input  logic [1:0]                threshold_next,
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
  output logic [GROUPS-1:0][4:0]    read_corrected
);

  // checks of rows t, t+1 and t+2 at every bit
  logic [SPAN-1:0][BITS-1:0] syndrome_spread;
  logic [SPAN-1:0][BITS-1:0] erased_one_spread;
  logic [SPAN-1:0][BITS-1:0] erased_two_spread;

  for (genvar k = 0; k < SPAN; k++) begin : g_spread
    assign syndrome_spread[k] = spread(k, row_syndrome[k]);
    assign erased_one_spread[k] = spread(k, row_erased_one[k]);
    assign erased_two_spread[k] = spread(k, row_erased_two[k]);
  end

  // one-hot threshold
  logic [3:0] threshold_one_hot;

  assign threshold_one_hot = 4'b0001 << threshold_next;

  logic [BITS-1:0] decision;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = LIFT * g;

    // Each group holds its own copies of the window flags and the threshold,
    // loaded at the same edge as the state they copy, to keep their fanout
    // local. Synthesis would merge the equal copies without the keep attribute.
    logic oldest;
    logic iterate;
    logic [SPAN-1:0] use_row;
    logic [3:0] threshold;

    (* keep *) always_ff @(posedge clk) begin
      oldest <= oldest_next;
      iterate <= iterate_next;
      use_row <= use_row_next;
      threshold <= threshold_one_hot;
    end

    // Bit state, clock-gated. The slot keeps d xor c instead of the channel
    // bits, because c serves only the corrected-bit count and this takes an
    // XOR off the retire path.
    logic group_clk;
    logic [LIFT-1:0] group_corrected;
    logic [LIFT-1:0] group_decision;
    logic [LIFT-1:0] reliability_high;
    logic [LIFT-1:0] reliability_low;
    logic [LIFT-1:0] corrected_next;
    logic [LIFT-1:0] decision_next;
    logic [LIFT-1:0] reliability_high_next;
    logic [LIFT-1:0] reliability_low_next;

    fec_clock_gate u_clock_gate (
      .clk(clk),
      .enable(clock_enable),
      .scan_en(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_corrected <= corrected_next;
      group_decision <= decision_next;
      reliability_high <= reliability_high_next;
      reliability_low <= reliability_low_next;
    end

    assign decision[LOW+:LIFT] = group_decision;

    // Only headers hold r = 3, and a header never iterates, so the rule needs
    // r = 0 to 2 alone and reads r = 1 and r = 2 from one bit each.
    logic [LIFT-1:0] reliability_zero;
    logic [LIFT-1:0] reliability_one;
    logic [LIFT-1:0] reliability_two;

    assign reliability_zero = ~reliability_high & ~reliability_low;
    assign reliability_one = reliability_low;
    assign reliability_two = reliability_high;

    // Messages. A row that this position must not use reads as erased in every check.
    logic [SPAN-1:0][LIFT-1:0] unsatisfied;
    logic [SPAN-1:0][LIFT-1:0] satisfied;

    for (genvar k = 0; k < SPAN; k++) begin : g_message
      logic [LIFT-1:0] definite;

      assign definite = {LIFT{use_row[k]}} & (~erased_one_spread[k][LOW+:LIFT] | (~erased_two_spread[k][LOW+:LIFT] & reliability_zero));
      assign unsatisfied[k] = definite & syndrome_spread[k][LOW+:LIFT];
      assign satisfied[k] = definite & ~syndrome_spread[k][LOW+:LIFT];
    end

    // message counts, with u - a called the lead
    logic [LIFT-1:0] unsatisfied_any;
    logic [LIFT-1:0] unsatisfied_two;
    logic [LIFT-1:0] unsatisfied_all;
    logic [LIFT-1:0] satisfied_any;
    logic [LIFT-1:0] satisfied_two;
    logic [LIFT-1:0] more_unsatisfied;
    logic [LIFT-1:0] more_satisfied;
    logic [LIFT-1:0] lead_two;

    assign unsatisfied_any = unsatisfied[0] | unsatisfied[1] | unsatisfied[2];
    assign unsatisfied_two = (unsatisfied[0] & unsatisfied[1]) | (unsatisfied[0] & unsatisfied[2]) | (unsatisfied[1] & unsatisfied[2]);
    assign unsatisfied_all = unsatisfied[0] & unsatisfied[1] & unsatisfied[2];
    assign satisfied_any = satisfied[0] | satisfied[1] | satisfied[2];
    assign satisfied_two = (satisfied[0] & satisfied[1]) | (satisfied[0] & satisfied[2]) | (satisfied[1] & satisfied[2]);
    assign more_unsatisfied = (unsatisfied_any & ~satisfied_any) | unsatisfied_two;
    assign more_satisfied = (satisfied_any & ~unsatisfied_any) | satisfied_two;
    assign lead_two = unsatisfied_two & ~satisfied_any;

    // r + T as one-hot levels, from flops alone
    logic [LIFT-1:0] level_zero;
    logic [LIFT-1:0] level_one;
    logic [LIFT-1:0] level_two;
    logic [LIFT-1:0] level_three;
    logic [LIFT-1:0] level_four;

    assign level_zero = reliability_zero & {LIFT{threshold[0]}};
    assign level_one = (reliability_zero & {LIFT{threshold[1]}}) | (reliability_one & {LIFT{threshold[0]}});
    assign level_two = (reliability_zero & {LIFT{threshold[2]}}) | (reliability_one & {LIFT{threshold[1]}}) | (reliability_two & {LIFT{threshold[0]}});
    assign level_three = (reliability_zero & {LIFT{threshold[3]}}) | (reliability_one & {LIFT{threshold[2]}}) | (reliability_two & {LIFT{threshold[1]}});
    assign level_four = (reliability_one & {LIFT{threshold[3]}}) | (reliability_two & {LIFT{threshold[2]}});

    // Bit rule. A bit flips when u >= 1 and u - a >= r + T - 1, and levels
    // above four never flip because u - a is at most three.
    logic [LIFT-1:0] group_flip;

    assign group_flip = (level_zero & unsatisfied_any) | (level_one & unsatisfied_any & ~satisfied_two) | (level_two & more_unsatisfied) | (level_three & lead_two) | (level_four & unsatisfied_all);

    // The new erased flags (r = 0 after this cycle) are decoded beside the
    // flip, not behind it, because they end the loop. A bit at r = 0 stays
    // there unless it flips or a > u, and a bit at r = 1 falls to 0 when
    // u > a and it does not flip, which needs T >= 2.
    logic erase_low;
    logic erase_two;
    logic erase_three;
    logic [LIFT-1:0] stay_zero;
    logic [LIFT-1:0] fall_zero;

    assign erase_low = iterate & (threshold[0] | threshold[1]);
    assign erase_two = iterate & threshold[2];
    assign erase_three = iterate & threshold[3];
    assign stay_zero = ({LIFT{erase_low}} & ~unsatisfied_any) | ({LIFT{erase_two}} & ~more_unsatisfied) | ({LIFT{erase_three}} & ~lead_two);
    assign fall_zero = ({LIFT{erase_two}} & ~lead_two) | ({LIFT{erase_three}} & ~unsatisfied_all);
    assign erased[LOW+:LIFT] = (reliability_zero & ~more_satisfied & stay_zero) | (reliability_one & more_unsatisfied & fall_zero);
    assign flip[LOW+:LIFT] = group_flip;

    // reliability update
    logic [LIFT-1:0] updated_high;
    logic [LIFT-1:0] updated_low;

    assign updated_high = ~group_flip & ~more_unsatisfied & reliability_high;
    assign updated_low = group_flip | (more_unsatisfied & reliability_two) | (~more_unsatisfied & (reliability_low | (more_satisfied & reliability_zero)));

    assign corrected_next = oldest ? '0 : group_corrected ^ group_flip;
    assign decision_next = oldest ? write_data[LOW+:LIFT] : group_decision ^ group_flip;
    assign reliability_high_next = oldest ? {LIFT{1'b1}} : updated_high;
    assign reliability_low_next = oldest ? {LIFT{write_header}} : updated_low;

    // Readout chain. Every group counts its own corrected bits, because a count
    // taken behind the readout mux does not fit in the cycle, and the retire
    // unit adds the groups. A count over the whole slot would be the longest
    // path in the slot, and synthesis of the slot would slow the bit rule to
    // match it.
    assign read_decision_out[LOW+:LIFT] = read_decision_in[LOW+:LIFT] | (group_decision & {LIFT{oldest}});
    assign read_corrected[g] = 5'(count_ones(BITS'(group_corrected))) & {5{oldest}};
  end

  // decisions folded for rows t+1 and t+2
  assign decision_parity[1] = fold(1, decision);
  assign decision_parity[2] = fold(2, decision);

endmodule
