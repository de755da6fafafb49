module fec_window_control
  import fec_code_pkg::*;
#(
  parameter int WINDOW = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_valid,
  input  logic                        port_first,
  input  logic                        port_header,
  input  logic [WINDOW-1:0]           row_clear,
  output logic [WINDOW-1:0]           oldest_next,
  output logic [WINDOW-1:0]           iterate_next,
  output logic [WINDOW-1:0][SPAN-1:0] use_row_next,
  output logic [WINDOW-1:0]           drop_far,
  output logic [WINDOW-1:0]           bit_enable,
  output logic [WINDOW-1:0]           row_enable,
  output logic                        retire_valid,
  output logic                        retire_erased
);

  logic [WINDOW-1:0] valid;
  logic [WINDOW-1:0] header;
  logic [WINDOW-1:0] start;
  logic [WINDOW-1:0] erased;

  logic [WINDOW-1:0] oldest;
  logic resetting;
  logic [WINDOW-1:0] valid_next;
  logic [WINDOW-1:0] header_next;
  logic [WINDOW-1:0] start_next;
  logic [WINDOW-1:0] erased_next;

  logic [WINDOW-1:0] quiet_row;
  logic [WINDOW-1:0] quiet_bits;

  for (genvar q = 0; q < WINDOW; q++) begin : g_slot
    localparam int NEXT = (q + 1) % WINDOW;
    localparam int FAR = (q + 2) % WINDOW;
    localparam int PREVIOUS = (q + WINDOW - 1) % WINDOW;
    localparam int BEFORE = (q + WINDOW - 2) % WINDOW;

    // flags of the position written into the oldest slot
    logic start_written;

    assign start_written = port_valid & (port_first | ~valid[PREVIOUS]);
    assign oldest_next[q] = resetting ? 1'(q == 0) : oldest[PREVIOUS];
    assign valid_next[q] = oldest[q] ? port_valid : valid[q];
    assign header_next[q] = oldest[q] ? (port_valid & port_header) : header[q];
    assign start_next[q] = oldest[q] ? start_written : start[q];
    assign erased_next[q] = oldest[q] ? (~port_valid | start_written | start[PREVIOUS]) : erased[q];

    // Rows t+1 and t+2 are cut at the seam, where the ring wraps from the newest
    // position to the oldest, and wherever the row is erased. The slots hold
    // these flags without a reset, so in the cycle after a reset edge they can
    // still be those of the dropped window. They then act only on invalid
    // slots and erased rows.
    assign iterate_next[q] = valid_next[q] & ~header_next[q] & ~oldest_next[q];
    assign use_row_next[q][0] = iterate_next[q] & ~erased_next[q];
    assign use_row_next[q][1] = iterate_next[q] & ~erased_next[NEXT] & ~oldest_next[NEXT];
    assign use_row_next[q][2] = iterate_next[q] & ~erased_next[FAR] & ~oldest_next[NEXT] & ~oldest_next[FAR];
    assign drop_far[q] = oldest[PREVIOUS];

    // clock gate enables
    assign quiet_row[q] = ~erased[q] & row_clear[q];
    assign quiet_bits[q] = header[q] | ~valid[q] | (quiet_row[q] & quiet_row[NEXT] & quiet_row[FAR] & ~oldest[NEXT] & ~oldest[FAR]);
    assign bit_enable[q] = oldest[q] | ~quiet_bits[q];
    assign row_enable[q] = oldest[q] | ~(quiet_bits[q] & quiet_bits[PREVIOUS] & (oldest[PREVIOUS] | quiet_bits[BEFORE]));
  end

  // The slots and rows keep copies of the oldest flags, and all copies load
  // oldest_next. The ring is cleared from a registered reset, one cycle after
  // the other flags, to keep the reset port off the wires to the copies. Every
  // slot is invalid by then, so the cycle's delay changes no result.
  always_ff @(posedge clk) begin
    resetting <= ~rst_n;
    oldest <= oldest_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      header <= '0;
      start <= '0;
      erased <= '1;
    end else begin
      valid <= valid_next;
      header <= header_next;
      start <= start_next;
      erased <= erased_next;
    end
  end

  // flags of the oldest slot for the retire unit
  assign retire_valid = |(oldest & valid);
  assign retire_erased = |(oldest & erased);

endmodule
