package fec_code_pkg;

  localparam int LIFT = 16;
  localparam int GROUPS = 4;
  localparam int BITS = LIFT * GROUPS;
  localparam int SPAN = 3;

  // circulant shifts S[k][g], one hex digit per group from group 3 down to group 0
  localparam logic [15:0] SHIFT_0 = 16'h0000;
  localparam logic [15:0] SHIFT_1 = 16'h3C80;
  localparam logic [15:0] SHIFT_2 = 16'h7D39;

  function automatic int shift(int k, int g);
    logic [15:0] digits;
    digits = (k == 0) ? SHIFT_0 : (k == 1) ? SHIFT_1 : SHIFT_2;
    return int'(digits[4*g+:4]);
  endfunction

  // bit of position t - k in group g that check j of row t covers
  function automatic int covered_bit(int k, int g, int j);
    return LIFT * g + (j + shift(k, g)) % LIFT;
  endfunction

  // check of row t + k that covers bit i in group g of position t
  function automatic int covering_check(int k, int g, int i);
    return (i + LIFT - shift(k, g)) % LIFT;
  endfunction

  // value of the covering check of row t + k, for every bit of position t
  function automatic logic [BITS-1:0] spread(int k, logic [LIFT-1:0] check);
    logic [BITS-1:0] result;
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < LIFT; i++) begin
        result[LIFT*g+i] = check[covering_check(k, g, i)];
      end
    end
    return result;
  endfunction

  // the four bits of position t - k in each check j of row t, at bits 4j+3 .. 4j
  function automatic logic [BITS-1:0] gather(int k, logic [BITS-1:0] bits);
    logic [BITS-1:0] result;
    for (int j = 0; j < LIFT; j++) begin
      for (int g = 0; g < GROUPS; g++) begin
        result[GROUPS*j+g] = bits[covered_bit(k, g, j)];
      end
    end
    return result;
  endfunction

  // parity of the four bits of position t - k in each check of row t
  function automatic logic [LIFT-1:0] fold(int k, logic [BITS-1:0] bits);
    logic [BITS-1:0] gathered;
    logic [LIFT-1:0] result;
    gathered = gather(k, bits);
    for (int j = 0; j < LIFT; j++) begin
      result[j] = ^gathered[GROUPS*j+:GROUPS];
    end
    return result;
  endfunction

  // Written as gates, because synthesis merges a sum of single bits into one
  // multiplier-style adder whose carry chains are far longer than this tree.
  function automatic logic [6:0] add_count(logic [6:0] left, logic [6:0] right);
    logic [6:0] sum;
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < 7; i++) begin
      sum[i] = left[i] ^ right[i] ^ carry;
      carry = (left[i] & right[i]) | (left[i] & carry) | (right[i] & carry);
    end
    return sum;
  endfunction

  // pairwise adder tree
  function automatic logic [6:0] count_ones(logic [BITS-1:0] bits);
    logic [6:0] partial [BITS];
    for (int i = 0; i < BITS; i++) begin
      partial[i] = 7'(bits[i]);
    end
    for (int size = BITS / 2; size >= 1; size = size / 2) begin
      for (int i = 0; i < size; i++) begin
        partial[i] = add_count(partial[2*i], partial[2*i+1]);
      end
    end
    return partial[0];
  endfunction

  // The ring is folded into bands from the south (0, W-1, 1, W-2, ...) so that ring
  // neighbours up to two slots apart are never more than four bands apart.
  function automatic int slot_band(int window, int slot);
    if (2 * slot < window) begin
      return 2 * slot;
    end
    return 2 * (window - 1 - slot) + 1;
  endfunction

  function automatic int band_slot(int window, int band);
    if (band % 2 == 0) begin
      return band / 2;
    end
    return window - 1 - (band - 1) / 2;
  endfunction

endpackage
