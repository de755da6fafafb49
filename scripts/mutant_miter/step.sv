module invariant_step #(
  parameter int STATE_BITS = 1
) (
  input  logic [STATE_BITS-1:0] state,
  input  logic                  rst_n,
  input  logic                  tx_rst_n,
  input  logic [63:0]           pos_data,
  input  logic                  pos_valid,
  input  logic                  pos_first,
  input  logic                  pos_header,
  input  logic [1:0]            cfg_threshold,
  input  logic [511:0]          tx_in_data,
  input  logic                  tx_in_valid,
  input  logic                  scan_en,
  output logic [86:0]           broken
);

  logic [STATE_BITS-1:0] next_state;
  logic [85:0] holds;
  logic [85:0] holds_next;
  logic [85:0] holds_start;
  logic resetting;

  step_gold gold (
    .state(state), .next_state(next_state),
    .clk(1'b0), .rst_n(rst_n), .tx_clk(1'b0), .tx_rst_n(tx_rst_n),
    .pos_data(pos_data), .pos_valid(pos_valid), .pos_first(pos_first), .pos_header(pos_header),
    .cfg_threshold(cfg_threshold),
    .dec_data(), .dec_valid(), .stat_corrected(), .stat_unsatisfied(),
    .tx_in_data(tx_in_data), .tx_in_valid(tx_in_valid), .tx_out_data(), .tx_out_valid(),
    .scan_en(scan_en), .scan_in(4'b0), .scan_out(), .tx_scan_in(1'b0), .tx_scan_out()
  );

  tile_invariant #(.STATE_BITS(STATE_BITS)) now (.state(state), .holds(holds));
  tile_invariant #(.STATE_BITS(STATE_BITS)) after (.state(next_state), .holds(holds_next));
  tile_invariant #(.STATE_BITS(STATE_BITS)) start (.state('0), .holds(holds_start));

  tile_fields fields (.state(state), .control_resetting(resetting));

  // Bits 0 to 85 are the parts of the invariant after one edge, from a state where it holds or from the
  // second cycle of a reset, and bit 86 is the invariant in the start of zeros.
  assign broken = {~&holds_start, {86{&holds | (resetting & ~rst_n)}} & ~holds_next};

endmodule

module step_miter #(
  parameter int STATE_BITS = 1
) (
  input  logic [STATE_BITS-1:0] state,
  input  logic [STATE_BITS-1:0] mutant_state,
  input  logic                  rst_n,
  input  logic                  tx_rst_n,
  input  logic [63:0]           pos_data,
  input  logic                  pos_valid,
  input  logic                  pos_first,
  input  logic                  pos_header,
  input  logic [1:0]            cfg_threshold,
  input  logic [511:0]          tx_in_data,
  input  logic                  tx_in_valid,
  input  logic                  scan_en,
  output logic [86:0]           differ
);

  logic [1:0][STATE_BITS-1:0] next_state;
  logic [1:0][63:0] dec_data;
  logic [1:0] dec_valid;
  logic [1:0][6:0] stat_corrected;
  logic [1:0][4:0] stat_unsatisfied;
  logic [1:0][511:0] tx_out_data;
  logic [1:0] tx_out_valid;
  logic [1:0][3:0] scan_out;
  logic [1:0] tx_scan_out;
  logic [85:0] holds;
  logic [85:0] same;
  logic [85:0] same_next;
  logic assumed;
  logic outputs_differ;

  step_gold gold (
    .state(state), .next_state(next_state[0]),
    .clk(1'b0), .rst_n(rst_n), .tx_clk(1'b0), .tx_rst_n(tx_rst_n),
    .pos_data(pos_data), .pos_valid(pos_valid), .pos_first(pos_first), .pos_header(pos_header),
    .cfg_threshold(cfg_threshold),
    .dec_data(dec_data[0]), .dec_valid(dec_valid[0]), .stat_corrected(stat_corrected[0]),
    .stat_unsatisfied(stat_unsatisfied[0]),
    .tx_in_data(tx_in_data), .tx_in_valid(tx_in_valid),
    .tx_out_data(tx_out_data[0]), .tx_out_valid(tx_out_valid[0]),
    .scan_en(scan_en), .scan_in(4'b0), .scan_out(scan_out[0]), .tx_scan_in(1'b0), .tx_scan_out(tx_scan_out[0])
  );

  step_mutant mutant (
    .state(mutant_state), .next_state(next_state[1]),
    .clk(1'b0), .rst_n(rst_n), .tx_clk(1'b0), .tx_rst_n(tx_rst_n),
    .pos_data(pos_data), .pos_valid(pos_valid), .pos_first(pos_first), .pos_header(pos_header),
    .cfg_threshold(cfg_threshold),
    .dec_data(dec_data[1]), .dec_valid(dec_valid[1]), .stat_corrected(stat_corrected[1]),
    .stat_unsatisfied(stat_unsatisfied[1]),
    .tx_in_data(tx_in_data), .tx_in_valid(tx_in_valid),
    .tx_out_data(tx_out_data[1]), .tx_out_valid(tx_out_valid[1]),
    .scan_en(scan_en), .scan_in(4'b0), .scan_out(scan_out[1]), .tx_scan_in(1'b0), .tx_scan_out(tx_scan_out[1])
  );

  tile_invariant #(.STATE_BITS(STATE_BITS)) invariant (.state(state), .holds(holds));
  tile_relation #(.STATE_BITS(STATE_BITS)) now (.state(state), .other(mutant_state), .same(same));
  tile_relation #(.STATE_BITS(STATE_BITS)) after (.state(next_state[0]), .other(next_state[1]), .same(same_next));

  // Bits 0 to 85 are the parts of the relation after one edge and bit 86 the outputs. A low rst_n needs no
  // invariant, because the edge leaves every slot invalid.
  assign assumed = &same & (&holds | ~rst_n);
  assign outputs_differ = dec_data[0] != dec_data[1] || dec_valid[0] != dec_valid[1]
      || stat_corrected[0] != stat_corrected[1] || stat_unsatisfied[0] != stat_unsatisfied[1]
      || tx_out_data[0] != tx_out_data[1] || tx_out_valid[0] != tx_out_valid[1]
      || scan_out[0] != scan_out[1] || tx_scan_out[0] != tx_scan_out[1];
  assign differ = {assumed & outputs_differ, {86{assumed}} & ~same_next};

endmodule
