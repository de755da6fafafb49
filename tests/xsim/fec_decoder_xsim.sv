module fec_decoder_xsim;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW = 5;
  // A word sampled at edge e leaves at edge e + OUTPUT_EDGE.
  localparam int OUTPUT_EDGE = WINDOW + 6;
  localparam int TX_OUTPUT_EDGE = 8;
  localparam int CYCLES = 200;
  localparam int RESET_CYCLES = 4;
  localparam int RESET_AGAIN = 60;
  localparam int TX_RESET_AGAIN = 120;
  localparam int REPORT_LIMIT = 20;

  // The two periods differ so that the clock edges drift against each other.
  localparam real HALF_PERIOD = 0.470;
  localparam real TX_HALF_PERIOD = 0.481;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [511:0] ing_data = '0;
  logic ing_valid = 1'b0;
  logic ing_frame = 1'b0;
  wire [511:0] egr_data;
  wire egr_valid;
  wire egr_frame;

  logic tx_clk = 1'b0;
  logic tx_rst_n = 1'b0;
  logic [511:0] tx_in_data = '0;
  logic tx_in_valid = 1'b0;
  wire [511:0] tx_out_data;
  wire tx_out_valid;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [3:0] tx_scan_in = '0;
  wire [3:0] tx_scan_out;

  fec_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing_data(ing_data),
    .ing_valid(ing_valid),
    .ing_frame(ing_frame),
    .egr_data(egr_data),
    .egr_valid(egr_valid),
    .egr_frame(egr_frame),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .tx_in_data(tx_in_data),
    .tx_in_valid(tx_in_valid),
    .tx_out_data(tx_out_data),
    .tx_out_valid(tx_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tx_scan_in(tx_scan_in),
    .tx_scan_out(tx_scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;
  always #(TX_HALF_PERIOD) tx_clk = ~tx_clk;

  // run settings
  bit unknown_valid = 1'b0;
  string valid_state = "known";
  int unsigned errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("XSIM FAIL at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Edge n samples rst_n low in the first cycles and again at RESET_AGAIN, and
  // tx_rst_n low in the first cycles and again at TX_RESET_AGAIN.
  function automatic bit reset_at(int edge_index, int again);
    return edge_index < RESET_CYCLES || (edge_index >= again && edge_index < again + RESET_CYCLES);
  endfunction

  // decoder stimulus
  int clk_edges = 0;

  task automatic drive_decoder(int edge_index);
    bit in_reset;
    bit first_after;
    in_reset = reset_at(edge_index, RESET_AGAIN);
    first_after = !in_reset && reset_at(edge_index - 1, RESET_AGAIN);
    rst_n <= !in_reset;
    for (int word = 0; word < 16; word++) begin
      ing_data[32*word+:32] <= $urandom;
    end
    if (in_reset && unknown_valid) begin
      ing_valid <= 1'bx;
      ing_frame <= 1'bx;
    end else begin
      ing_valid <= first_after || ($urandom_range(9) != 0);
      ing_frame <= $urandom_range(15) == 0;
    end
  endtask

  always @(posedge clk) begin
    clk_edges++;
    drive_decoder(clk_edges);
  end

  // transmit stimulus
  int tx_edges = 0;

  task automatic drive_transmit(int edge_index);
    bit in_reset;
    bit first_after;
    in_reset = reset_at(edge_index, TX_RESET_AGAIN);
    first_after = !in_reset && reset_at(edge_index - 1, TX_RESET_AGAIN);
    tx_rst_n <= !in_reset;
    for (int word = 0; word < 16; word++) begin
      tx_in_data[32*word+:32] <= $urandom;
    end
    if (in_reset && unknown_valid) begin
      tx_in_valid <= 1'bx;
    end else begin
      tx_in_valid <= first_after || ($urandom_range(4) != 0);
    end
  endtask

  always @(posedge tx_clk) begin
    tx_edges++;
    drive_transmit(tx_edges);
  end

  initial begin
    int unsigned seed;
    if ($test$plusargs("unknown_valid")) begin
      unknown_valid = 1'b1;
      valid_state = "unknown";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    drive_decoder(0);
    drive_transmit(0);
  end

  // Icarus takes the branch of an if on $isunknown of a concatenation even when
  // every bit is known, so the reduction XOR is used instead.
  function automatic bit unknown(logic [1023:0] value);
    return (^value) === 1'bx;
  endfunction

  // valid models, with every word in flight dropped at a reset
  logic [OUTPUT_EDGE:0] valid_line;
  logic [TX_OUTPUT_EDGE:0] tx_valid_line;
  bit armed = 1'b0;
  bit tx_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
      armed <= 1'b1;
    end else begin
      valid_line <= (OUTPUT_EDGE + 1)'({valid_line, ing_valid});
    end
  end

  always @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      tx_valid_line <= '0;
      tx_armed <= 1'b1;
    end else begin
      tx_valid_line <= (TX_OUTPUT_EDGE + 1)'({tx_valid_line, tx_in_valid});
    end
  end

  // decoder outputs, checked in every cycle from the first reset edge
  int unsigned decoder_words = 0;
  int unsigned words_after_reset = 0;
  int unsigned words_in_tx_reset = 0;
  int unsigned unknown_data_words = 0;

  always @(negedge clk) begin
    if (armed) begin
      if (unknown({egr_valid, egr_frame})) begin
        fail($sformatf("unknown egress output: egr_valid %b egr_frame %b", egr_valid, egr_frame));
      end
      if (unknown(scan_out)) begin
        fail($sformatf("unknown scan_out %b", scan_out));
      end
      if (egr_valid !== valid_line[OUTPUT_EDGE]) begin
        fail($sformatf("egr_valid %b, expected %b (rst_n %b)", egr_valid, valid_line[OUTPUT_EDGE], rst_n));
      end
      if (egr_valid === 1'b0 && egr_data !== '0) begin
        fail($sformatf("egr_valid low with egr_data %h", egr_data));
      end
      if (egr_valid === 1'b1) begin
        decoder_words++;
        if (clk_edges > RESET_AGAIN + RESET_CYCLES) begin
          words_after_reset++;
        end
        if (!tx_rst_n) begin
          words_in_tx_reset++;
        end
        if (unknown(egr_data)) begin
          unknown_data_words++;
        end
      end
    end
  end

  // transmit outputs
  int unsigned tx_words = 0;
  int unsigned tx_words_after_reset = 0;
  int unsigned tx_words_in_reset = 0;

  always @(negedge tx_clk) begin
    if (tx_armed) begin
      if (unknown({tx_out_valid, tx_scan_out})) begin
        fail($sformatf("unknown transmit output: tx_out_valid %b tx_scan_out %b", tx_out_valid, tx_scan_out));
      end
      if (tx_out_valid !== tx_valid_line[TX_OUTPUT_EDGE]) begin
        fail($sformatf("tx_out_valid %b, expected %b (tx_rst_n %b)", tx_out_valid, tx_valid_line[TX_OUTPUT_EDGE],
                       tx_rst_n));
      end
      if (tx_out_valid === 1'b1) begin
        tx_words++;
        if (tx_edges > TX_RESET_AGAIN + RESET_CYCLES) begin
          tx_words_after_reset++;
        end
        if (!rst_n) begin
          tx_words_in_reset++;
        end
      end
    end
  end

  // A reset that misses its test, because the other domain happened to be idle,
  // fails too.
  initial begin
    wait (clk_edges == CYCLES);
    if (!armed || !tx_armed) begin
      fail("a reset edge was never seen");
    end
    if (words_after_reset == 0 || tx_words_after_reset == 0) begin
      fail("no word after the second reset of a domain");
    end
    if (tx_words_in_reset == 0) begin
      fail("no pass-through word while rst_n was low alone");
    end
    if (words_in_tx_reset == 0) begin
      fail("no egress word while tx_rst_n was low alone");
    end
    if (unknown_data_words != 0) begin
      fail($sformatf("%0d egress words with unknown egr_data", unknown_data_words));
    end
    $display("xsim fec_decoder, valid %0s in reset: %0d decoder cycles, %0d egress words, %0d pass-through words",
             valid_state, CYCLES, decoder_words, tx_words);
    if (errors == 0) begin
      $display("XSIM PASS");
    end else begin
      $display("XSIM FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
