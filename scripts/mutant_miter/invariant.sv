module tile_invariant
  import fec_code_pkg::*;
#(
  parameter int STATE_BITS = 1
) (
  input  logic [STATE_BITS-1:0] state,
  output logic [85:0]           holds
);

  localparam int WINDOW = 5;

  `include "fields.svh"

  tile_fields fields (.*);

  // Each bit of holds is one group of clauses, proved on its own cone.
  logic [3:0] threshold;

  assign threshold = group_threshold[0][0];
  assign holds[0] = (control_oldest & (control_oldest - 1'b1)) == '0
      && (threshold & (threshold - 1'b1)) == '0
      && (control_valid == '0 || (control_oldest != '0 && threshold != '0))
      && (!control_resetting || (control_valid == '0 && control_header == '0 && control_start == '0
          && control_erased == '1 && !port_valid && !port_first && !port_header));

  // bits at r = 0 of positions that carry data
  logic [WINDOW-1:0][BITS-1:0] zero;

  for (genvar q = 0; q < WINDOW; q++) begin : g_slot
    localparam int NEXT = (q + 1) % WINDOW;
    localparam int FAR = (q + 2) % WINDOW;
    localparam int PREVIOUS = (q + WINDOW - 1) % WINDOW;

    logic data;
    logic iterate;
    logic [SPAN-1:0] use_row;
    logic [GROUPS-1:0] group_holds;

    assign data = control_valid[q] & ~control_header[q];
    assign iterate = data & ~control_oldest[q];
    assign use_row[0] = iterate & ~control_erased[q];
    assign use_row[1] = iterate & ~control_erased[NEXT] & ~control_oldest[NEXT];
    assign use_row[2] = iterate & ~control_erased[FAR] & ~control_oldest[NEXT] & ~control_oldest[FAR];

    // The copies in the slots are stale in the cycle after a reset edge.
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign zero[q][LIFT*g+:LIFT] = {LIFT{data}} & ~group_reliability_high[q][g] & ~group_reliability_low[q][g];
      assign group_holds[g] = group_oldest[q][g] == control_oldest[q]
          && group_threshold[q][g] == threshold
          && (control_resetting || (group_iterate[q][g] == iterate && group_use_row[q][g] == use_row))
          && (!data || (group_reliability_high[q][g] & group_reliability_low[q][g]) == '0);
    end

    assign holds[1+q] = &group_holds && row_oldest[q] == control_oldest[q]
        && (!control_valid[q] || control_start[q] || control_oldest[q] || control_valid[PREVIOUS])
        && (control_valid[q] || control_erased[q] || control_oldest == '0);
  end

  // Each live row counts exactly the bits at r = 0 among the twelve that each of its checks covers. The
  // position two back is left out once it has retired.
  for (genvar q = 0; q < WINDOW; q++) begin : g_row
    localparam int PREVIOUS = (q + WINDOW - 1) % WINDOW;

    logic live;

    assign live = control_valid[q] & ~control_erased[q] & ~control_oldest[q];

    for (genvar j = 0; j < LIFT; j++) begin : g_check
      logic [SPAN*GROUPS-1:0] covered;

      for (genvar k = 0; k < SPAN; k++) begin : g_position
        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          assign covered[GROUPS*k+g] = zero[(q + WINDOW - k) % WINDOW][covered_bit(k, g, j)]
              & (k != 2 || !control_oldest[PREVIOUS]);
        end
      end

      assign holds[6+LIFT*q+j] = !live || (row_erased_one[q][j] == (covered != '0)
          && row_erased_two[q][j] == ((covered & (covered - 1'b1)) != '0));
    end
  end

endmodule
