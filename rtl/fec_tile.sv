module fec_tile
  import fec_code_pkg::*;
#(
  parameter int WINDOW = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic [63:0]  pos_data,
  input  logic         pos_valid,
  input  logic         pos_first,
  input  logic         pos_header,
  input  logic [1:0]   cfg_threshold,
  output logic [63:0]  dec_data,
  output logic         dec_valid,
  output logic [6:0]   stat_corrected,
  output logic [4:0]   stat_unsatisfied,
  input  logic [511:0] tx_in_data,
  input  logic         tx_in_valid,
  output logic [511:0] tx_out_data,
  output logic         tx_out_valid,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         tx_scan_in,
  output logic         tx_scan_out
);

  // Port registers. The threshold is registered in every slot instead.
  logic [BITS-1:0] port_data;
  logic port_valid;
  logic port_first;
  logic port_header;

  always_ff @(posedge clk) begin
    port_data <= pos_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      port_header <= 1'b0;
    end else begin
      port_valid <= pos_valid;
      port_first <= pos_first;
      port_header <= pos_header;
    end
  end

  // write bus to every slot
  logic [BITS-1:0] write_data;
  logic [LIFT-1:0] write_parity;

  assign write_data = port_data & {BITS{~port_header}};
  assign write_parity = fold(0, write_data);

  // window control
  logic [WINDOW-1:0] oldest_next;
  logic [WINDOW-1:0] iterate_next;
  logic [WINDOW-1:0][SPAN-1:0] use_row_next;
  logic [WINDOW-1:0] drop_far;
  logic [WINDOW-1:0] bit_enable;
  logic [WINDOW-1:0] row_enable;
  logic [WINDOW-1:0] row_clear;
  logic retire_valid;
  logic retire_erased;

  fec_window_control #(
    .WINDOW(WINDOW)
  ) u_window_control (
    .clk(clk),
    .rst_n(rst_n),
    .port_valid(port_valid),
    .port_first(port_first),
    .port_header(port_header),
    .row_clear(row_clear),
    .oldest_next(oldest_next),
    .iterate_next(iterate_next),
    .use_row_next(use_row_next),
    .drop_far(drop_far),
    .bit_enable(bit_enable),
    .row_enable(row_enable),
    .retire_valid(retire_valid),
    .retire_erased(retire_erased)
  );

  // window slots, each with its bits and its check row
  logic [WINDOW-1:0][LIFT-1:0] syndrome;
  logic [WINDOW-1:0][LIFT-1:0] erased_one;
  logic [WINDOW-1:0][LIFT-1:0] erased_two;
  logic [WINDOW-1:0][BITS-1:0] flip;
  logic [WINDOW-1:0][BITS-1:0] erased;
  logic [WINDOW-1:0][SPAN-1:1][LIFT-1:0] decision_parity;
  logic [WINDOW-1:0][BITS-1:0] read_decision;
  logic [WINDOW-1:0][GROUPS-1:0][4:0] read_corrected;
  logic [WINDOW-1:0][LIFT-1:0] read_syndrome;

  for (genvar q = 0; q < WINDOW; q++) begin : g_slot
    localparam int NEXT = (q + 1) % WINDOW;
    localparam int FAR = (q + 2) % WINDOW;
    localparam int PREVIOUS = (q + WINDOW - 1) % WINDOW;
    localparam int BEFORE = (q + WINDOW - 2) % WINDOW;
    localparam int BAND = slot_band(WINDOW, q);

    // The readout chains run down the bands from the north to the retire unit.
    logic [BITS-1:0] decision_above;
    logic [LIFT-1:0] syndrome_above;

    if (BAND == WINDOW - 1) begin : g_north
      assign decision_above = '0;
      assign syndrome_above = '0;
    end else begin : g_chain
      localparam int ABOVE = band_slot(WINDOW, BAND + 1);

      assign decision_above = read_decision[ABOVE];
      assign syndrome_above = read_syndrome[ABOVE];
    end

    fec_slot u_slot (
      .clk(clk),
      .scan_en(scan_en),
      .clock_enable(bit_enable[q]),
      .oldest_next(oldest_next[q]),
      .iterate_next(iterate_next[q]),
      .use_row_next(use_row_next[q]),
      .threshold_next(cfg_threshold),
      .write_data(write_data),
      .write_header(port_header),
      .row_syndrome({syndrome[FAR], syndrome[NEXT], syndrome[q]}),
      .row_erased_one({erased_one[FAR], erased_one[NEXT], erased_one[q]}),
      .row_erased_two({erased_two[FAR], erased_two[NEXT], erased_two[q]}),
      .read_decision_in(decision_above),
      .flip(flip[q]),
      .erased(erased[q]),
      .decision_parity(decision_parity[q]),
      .read_decision_out(read_decision[q]),
      .read_corrected(read_corrected[q])
    );

    // The first syndrome's early terms are folded here, outside the row, so that
    // synthesis of the row keeps the late flips on the shortest paths of its tree.
    logic [LIFT-1:0] first_parity;

    assign first_parity = write_parity ^ decision_parity[PREVIOUS][1] ^ decision_parity[BEFORE][2];

    fec_check_row u_row (
      .clk(clk),
      .scan_en(scan_en),
      .clock_enable(row_enable[q]),
      .oldest_next(oldest_next[q]),
      .drop_far(drop_far[q]),
      .first_parity(first_parity),
      .flip({flip[BEFORE], flip[PREVIOUS], flip[q]}),
      .erased({erased[BEFORE], erased[PREVIOUS], erased[q]}),
      .read_syndrome_in(syndrome_above),
      .syndrome(syndrome[q]),
      .erased_one(erased_one[q]),
      .erased_two(erased_two[q]),
      .clear(row_clear[q]),
      .read_syndrome_out(read_syndrome[q])
    );
  end

  // retire unit, fed by the south end of the readout chains
  localparam int SOUTH = band_slot(WINDOW, 0);

  fec_retire #(
    .WINDOW(WINDOW)
  ) u_retire (
    .clk(clk),
    .rst_n(rst_n),
    .retire_valid(retire_valid),
    .retire_erased(retire_erased),
    .read_decision(read_decision[SOUTH]),
    .read_corrected(read_corrected),
    .read_syndrome(read_syndrome[SOUTH]),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .stat_corrected(stat_corrected),
    .stat_unsatisfied(stat_unsatisfied)
  );

  // pass-through
  fec_pass_stage u_pass_stage (
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .tx_in_data(tx_in_data),
    .tx_in_valid(tx_in_valid),
    .tx_out_data(tx_out_data),
    .tx_out_valid(tx_out_valid)
  );

  // Scan insertion connects the chains in the layout.
  assign scan_out = '0;
  assign tx_scan_out = 1'b0;

endmodule
