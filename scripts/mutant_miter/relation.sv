module tile_relation
  import fec_code_pkg::*;
#(
  parameter int STATE_BITS = 1
) (
  input  logic [STATE_BITS-1:0] state,
  input  logic [STATE_BITS-1:0] other,
  output logic [85:0]           same
);

  localparam int WINDOW = 5;

  `include "fields.svh"

  tile_fields fields (.*);

  // differences in the slots and rows
  logic [STATE_BITS-1:0] difference;
  logic [WINDOW-1:0][GROUPS-1:0][LIFT-1:0] corrected;
  logic [WINDOW-1:0][GROUPS-1:0][LIFT-1:0] decision;
  logic [WINDOW-1:0][GROUPS-1:0][LIFT-1:0] high;
  logic [WINDOW-1:0][GROUPS-1:0][LIFT-1:0] low;
  logic [WINDOW-1:0][LIFT-1:0] syndrome;
  logic [WINDOW-1:0][LIFT-1:0] one;
  logic [WINDOW-1:0][LIFT-1:0] two;

  assign difference = state ^ other;

  tile_fields differences (
    .state(difference),
    .group_corrected(corrected),
    .group_decision(decision),
    .group_reliability_high(high),
    .group_reliability_low(low),
    .row_syndrome(syndrome),
    .row_erased_one(one),
    .row_erased_two(two)
  );

  // The bits of an invalid slot and the rows of invalid or erased positions are never read into a
  // live value or an output, so two related states may differ there.
  for (genvar q = 0; q < WINDOW; q++) begin : g_slot
    assign same[q] = !control_valid[q] || (corrected[q] | decision[q] | high[q] | low[q]) == '0;

    for (genvar j = 0; j < LIFT; j++) begin : g_check
      assign same[WINDOW+LIFT*q+j] = !control_valid[q] || control_erased[q]
          || (syndrome[q][j] | one[q][j] | two[q][j]) == 1'b0;
    end
  end

  // everything else
  logic [STATE_BITS-1:0] slots;

  tile_pack slot_mask (
    .state(slots),
    .group_corrected('1),
    .group_decision('1),
    .group_reliability_high('1),
    .group_reliability_low('1),
    .row_syndrome('1),
    .row_erased_one('1),
    .row_erased_two('1)
  );

  assign same[85] = (difference & ~slots) == '0;

endmodule
