module fec_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] ing_data,
  input  logic         ing_valid,
  input  logic         ing_frame,
  output logic [511:0] egr_data,
  output logic         egr_valid,
  output logic         egr_frame,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic [511:0] tx_in_data,
  input  logic         tx_in_valid,
  output logic [511:0] tx_out_data,
  output logic         tx_out_valid,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [3:0]   tx_scan_in,
  output logic [3:0]   tx_scan_out
);

  // must equal the default WINDOW of fec_tile, which is never overridden here
  localparam int WINDOW = 5;
  localparam int LANES = 8;

  logic [15:0]            frame_length;
  logic                   ingress_header;
  logic                   word_valid;
  logic                   word_header;
  logic                   word_first;
  logic                   word_error;
  logic                   check_valid;
  logic                   check_header;
  logic                   check_first;
  logic                   check_read;
  logic                   check_clear;
  logic                   check_rejected;
  logic [LANES-1:0]       threshold_write;
  logic [1:0]             threshold_value;
  logic                   retire_valid;
  logic                   retire_header;
  logic                   retire_read;
  logic                   retire_clear;
  logic                   retire_error;
  logic                   retire_rejected;
  logic [1:0][15:0]       global_count;
  logic [LANES-1:0][15:0] shared_count;
  logic [LANES-1:0][63:0] ingress_data;
  logic [LANES:0][511:0]  tx_data;
  logic [LANES:0]         tx_valid;

  // frame aligner
  fec_frame_aligner u_aligner (
    .clk            (clk),
    .rst_n          (rst_n),
    .ing_valid      (ing_valid),
    .ing_frame      (ing_frame),
    .frame_length   (frame_length),
    .ingress_header (ingress_header),
    .word_valid     (word_valid),
    .word_header    (word_header),
    .word_first     (word_first),
    .word_error     (word_error)
  );

  // packets
  fec_packet_engine u_packet (
    .clk             (clk),
    .rst_n           (rst_n),
    .ingress_word    (ingress_data[0]),
    .ingress_header  (ingress_header),
    .word_header     (word_header),
    .check_read      (check_read),
    .check_clear     (check_clear),
    .check_rejected  (check_rejected),
    .threshold_write (threshold_write),
    .threshold_value (threshold_value),
    .frame_length    (frame_length)
  );

  // control to egress
  fec_control_delay #(
    .DEPTH (WINDOW + 3)
  ) u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .word_valid      (word_valid),
    .word_header     (word_header),
    .word_first      (word_first),
    .word_error      (word_error),
    .check_read      (check_read),
    .check_clear     (check_clear),
    .check_rejected  (check_rejected),
    .check_valid     (check_valid),
    .check_header    (check_header),
    .check_first     (check_first),
    .retire_valid    (retire_valid),
    .retire_header   (retire_header),
    .retire_read     (retire_read),
    .retire_clear    (retire_clear),
    .retire_error    (retire_error),
    .retire_rejected (retire_rejected),
    .egr_valid       (egr_valid),
    .egr_frame       (egr_frame)
  );

  // alignment errors and rejected packets
  fec_counter_bank #(
    .COUNTERS   (2),
    .WIDTH      (16),
    .STEP_WIDTH (1)
  ) u_global_counters (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .clear  (retire_clear),
    .step   ({retire_rejected, retire_error}),
    .count  (global_count)
  );

  assign shared_count[0] = global_count[0];
  assign shared_count[1] = global_count[1];
  assign shared_count[LANES-1:2] = '0;

  // Pass-through ingress register. Every transmit register of the top would otherwise sit inside a tile,
  // behind the tile's own clock tree, and tx_in would need that whole insertion delay as hold delay.
  always_ff @(posedge tx_clk) begin
    tx_data[0] <= tx_in_data;
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      tx_valid[0] <= 1'b0;
    end else begin
      tx_valid[0] <= tx_in_valid;
    end
  end

  // lanes, each under its own tile

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0]      pos_data;
    logic             pos_valid;
    logic             pos_first;
    logic             pos_header;
    logic [1:0]       cfg_threshold;
    logic [63:0]      dec_data;
    logic [6:0]       stat_corrected;
    logic [4:0]       stat_unsatisfied;
    logic [1:0][23:0] tile_count;

    fec_lane_pipeline u_pipeline (
      .clk             (clk),
      .rst_n           (rst_n),
      .ing_data        (ing_data[64*lane +: 64]),
      .check_valid     (check_valid),
      .check_header    (check_header),
      .check_first     (check_first),
      .threshold_write (threshold_write[lane]),
      .threshold_value (threshold_value),
      .ingress_data    (ingress_data[lane]),
      .pos_data        (pos_data),
      .pos_valid       (pos_valid),
      .pos_first       (pos_first),
      .pos_header      (pos_header),
      .cfg_threshold   (cfg_threshold)
    );

    fec_tile u_tile (
      .clk              (clk),
      .rst_n            (rst_n),
      .tx_clk           (tx_clk),
      .tx_rst_n         (tx_rst_n),
      .pos_data         (pos_data),
      .pos_valid        (pos_valid),
      .pos_first        (pos_first),
      .pos_header       (pos_header),
      .cfg_threshold    (cfg_threshold),
      .dec_data         (dec_data),
      .dec_valid        (),
      .stat_corrected   (stat_corrected),
      .stat_unsatisfied (stat_unsatisfied),
      .tx_in_data       (tx_data[lane]),
      .tx_in_valid      (tx_valid[lane]),
      .tx_out_data      (tx_data[lane+1]),
      .tx_out_valid     (tx_valid[lane+1]),
      .scan_en          (scan_en),
      .scan_in          (4'd0),
      .scan_out         (),
      .tx_scan_in       (1'b0),
      .tx_scan_out      ()
    );

    fec_counter_bank #(
      .COUNTERS   (2),
      .WIDTH      (24),
      .STEP_WIDTH (7)
    ) u_counters (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (retire_valid),
      .clear  (retire_clear),
      .step   ({{2'd0, stat_unsatisfied}, stat_corrected}),
      .count  (tile_count)
    );

    fec_egress_merger u_egress (
      .clk               (clk),
      .rst_n             (rst_n),
      .retire_valid      (retire_valid),
      .retire_header     (retire_header),
      .retire_read       (retire_read),
      .dec_data          (dec_data),
      .corrected_count   (tile_count[0]),
      .unsatisfied_count (tile_count[1]),
      .shared_count      (shared_count[lane]),
      .egr_data          (egr_data[64*lane +: 64])
    );
  end

  assign tx_out_data = tx_data[LANES];
  assign tx_out_valid = tx_valid[LANES];

  // scan chains are stitched in the layout
  assign scan_out = '0;
  assign tx_scan_out = '0;

endmodule
