module fec_check_row
  import fec_code_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      clock_enable,
  input  logic                      oldest_next,
  input  logic                      drop_far,
  input  logic [LIFT-1:0]           first_parity,
  input  logic [SPAN-1:0][BITS-1:0] flip,
  input  logic [SPAN-1:0][BITS-1:0] erased,
  input  logic [LIFT-1:0]           read_syndrome_in,
  output logic [LIFT-1:0]           syndrome,
  output logic [LIFT-1:0]           erased_one,
  output logic [LIFT-1:0]           erased_two,
  output logic                      clear,
  output logic [LIFT-1:0]           read_syndrome_out
);

  // Once position t - 2 has retired, its slot holds the newest position, so those flags are dropped.
  logic [SPAN-1:0][BITS-1:0] flip_taken;
  logic [SPAN-1:0][BITS-1:0] erased_taken;

  assign flip_taken[0] = flip[0];
  assign flip_taken[1] = flip[1];
  assign flip_taken[2] = flip[2] & {BITS{~drop_far}};
  assign erased_taken[0] = erased[0];
  assign erased_taken[1] = erased[1];
  assign erased_taken[2] = erased[2] & {BITS{~drop_far}};

  // The erased flags of a check are counted per group across the three
  // positions, then per half and over both halves. Each step keeps two flags,
  // one or more erased and two or more, so e2 takes three gate levels.
  logic [SPAN-1:0][LIFT-1:0] flip_parity;
  logic [GROUPS-1:0][LIFT-1:0] erased_any;
  logic [GROUPS-1:0][LIFT-1:0] erased_pair;
  logic [SPAN-1:0][BITS-1:0] erased_gathered;

  for (genvar k = 0; k < SPAN; k++) begin : g_position
    logic [BITS-1:0] flip_gathered;

    assign flip_gathered = gather(k, flip_taken[k]);
    assign erased_gathered[k] = gather(k, erased_taken[k]);

    for (genvar j = 0; j < LIFT; j++) begin : g_check
      assign flip_parity[k][j] = ^flip_gathered[GROUPS*j+:GROUPS];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar j = 0; j < LIFT; j++) begin : g_check
      logic [SPAN-1:0] three;

      assign three = {erased_gathered[2][GROUPS*j+g], erased_gathered[1][GROUPS*j+g], erased_gathered[0][GROUPS*j+g]};
      assign erased_any[g][j] = |three;
      assign erased_pair[g][j] = (three[0] & three[1]) | (three[0] & three[2]) | (three[1] & three[2]);
    end
  end

  // The row keeps its own copy of the oldest flag, loaded with the window
  // control's, to keep its fanout local.
  logic oldest;

  (* keep *) always_ff @(posedge clk) begin
    oldest <= oldest_next;
  end

  // Row update, or the first syndrome of the position written into this slot. Both
  // take the same flip terms, because the oldest slot never flips. The base is
  // early and joins the XOR tree one level below its root.
  logic [LIFT-1:0] base;
  logic [LIFT-1:0] syndrome_next;

  assign base = oldest ? first_parity : syndrome;
  assign syndrome_next = (base ^ flip_parity[0]) ^ (flip_parity[1] ^ flip_parity[2]);

  // erasure counts
  logic [1:0][LIFT-1:0] half_any;
  logic [1:0][LIFT-1:0] half_pair;
  logic [LIFT-1:0] erased_one_next;
  logic [LIFT-1:0] erased_two_next;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_any[h] = erased_any[2*h] | erased_any[2*h+1];
    assign half_pair[h] = erased_pair[2*h] | erased_pair[2*h+1] | (erased_any[2*h] & erased_any[2*h+1]);
  end

  assign erased_one_next = half_any[0] | half_any[1];
  assign erased_two_next = half_pair[0] | half_pair[1] | (half_any[0] & half_any[1]);

  logic row_clk;

  fec_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    syndrome <= syndrome_next;
    erased_one <= erased_one_next;
    erased_two <= erased_two_next;
  end

  assign clear = ~|syndrome & ~|erased_one;

  // readout chain
  assign read_syndrome_out = read_syndrome_in | (syndrome & {LIFT{oldest}});

endmodule
