module fec_decoder_tb;

  // femtosecond precision keeps the 100 ppm offset of tx_clk in its period
  timeunit 1ns;
  timeprecision 1fs;

  localparam int MAX_LINES = 16384;
  localparam int STIM_BITS = 528;
  localparam int EXPECT_BITS = 528;
  localparam int LANES = 8;
  localparam int PASS_DEPTH = 9;
  localparam int RESET_CYCLES = 8;
  localparam int REPORT_LIMIT = 20;
  localparam real CLOCK_GHZ = 1.0625;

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

  // run settings
  string test_name;
  int unsigned seed = 0;
  real period_ns = 0.941;
  real tx_period_ns = 0.0;
  bit running = 1'b0;
  bit decoder_done = 1'b0;
  bit transmit_done = 1'b0;
  int unsigned cycles = 0;

  // vectors, with one extra bit that marks a line the file did not fill
  logic [31:0] cycle_file [0:0];
  logic [STIM_BITS:0] stimulus [0:MAX_LINES-1];
  logic [EXPECT_BITS:0] expected [0:MAX_LINES-1];

  // decoder results
  int unsigned lines_compared = 0;
  int unsigned lines_failed = 0;
  int unsigned field_errors = 0;
  int unsigned first_word = 0;
  int unsigned last_word = 0;
  int unsigned egress_words = 0;
  int unsigned egress_data_words = 0;
  bit seen_word = 1'b0;
  int unsigned idle_inputs = 0;

  // transmit model and results
  logic [511:0] pass_data [0:PASS_DEPTH-1];
  logic [PASS_DEPTH-1:0] pass_valid = '0;
  logic [PASS_DEPTH-1:0] data_known = '0;
  logic [PASS_DEPTH-1:0] valid_known = '0;
  int unsigned transmit_compared = 0;
  int unsigned transmit_failed = 0;
  int unsigned transmit_words = 0;
  int unsigned transmit_reset_cycles = 0;
  int unsigned quiet_first = 0;
  int unsigned quiet_second = 0;

  function automatic int unsigned name_seed(string name);
    int unsigned hash;
    hash = 32'd2166136261;
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ int'(name[i])) * 32'd16777619;
    end
    return hash;
  endfunction

  task automatic stop_with_failure(string reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
  endtask

  task automatic load_vectors();
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    cycle_file[0] = '0;
    $readmemh({folder, "cycles.hex"}, cycle_file);
    cycles = cycle_file[0];
    if (cycles == 0) begin
      stop_with_failure({"no cycle count in ", folder, "cycles.hex"});
    end
    if (cycles > MAX_LINES - 1) begin
      stop_with_failure($sformatf("%0d cycles exceed the bench's %0d lines", cycles, MAX_LINES - 1));
    end

    for (int n = 0; n <= cycles; n++) begin
      stimulus[n] = '0;
      stimulus[n][STIM_BITS] = 1'b1;
      expected[n] = '0;
      expected[n][EXPECT_BITS] = 1'b1;
    end
    $readmemh({folder, "stim.hex"}, stimulus);
    $readmemh({folder, "expect.hex"}, expected);

    for (int n = 0; n < cycles; n++) begin
      if (stimulus[n][STIM_BITS]) begin
        stop_with_failure($sformatf("%sstim.hex is missing or ends at line %0d of %0d", folder, n, cycles));
      end
      if (expected[n][EXPECT_BITS]) begin
        stop_with_failure($sformatf("%sexpect.hex is missing or ends at line %0d of %0d", folder, n, cycles));
      end
    end
    if (!stimulus[cycles][STIM_BITS] || !expected[cycles][EXPECT_BITS]) begin
      stop_with_failure($sformatf("vector files in %s hold more than %0d lines", folder, cycles));
    end
    $display("%s: %0d cycles, clk %0.6f ns, tx_clk %0.6f ns, seed %0d", test_name, cycles, period_ns,
             tx_period_ns, seed);
  endtask

  // first cycle from which rst_n stays high for 16 cycles either side
  function automatic int unsigned quiet_cycle(int unsigned from);
    for (int unsigned m = (from < 16) ? 16 : from; m + 16 < cycles; m++) begin
      bit quiet;
      quiet = 1'b1;
      for (int unsigned j = m - 16; j <= m + 16; j++) begin
        if (!stimulus[j][514]) begin
          quiet = 1'b0;
        end
      end
      if (quiet) begin
        return m;
      end
    end
    return from;
  endfunction

  function automatic bit transmit_reset(int unsigned m);
    if (m < RESET_CYCLES) begin
      return 1'b1;
    end
    if (test_name == "tx_reset") begin
      if (m >= quiet_first && m < quiet_first + 4) begin
        return 1'b1;
      end
      if (m == quiet_second) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // setup
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    tx_period_ns = period_ns * (1.0 - 100.0e-6);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = name_seed(test_name);
    end
    if (test_name == "") begin
      stop_with_failure("no +test=<run> given");
    end

    load_vectors();
    quiet_first = quiet_cycle(cycles / 3);
    quiet_second = quiet_cycle(2 * cycles / 3);
    if (test_name == "tx_reset") begin
      $display("tx_rst_n low in tx cycles %0d to %0d and %0d", quiet_first, quiet_first + 3, quiet_second);
    end
    running = 1'b1;
  end

  // clocks
  initial begin
    wait (running);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    wait (running);
    #(period_ns * 0.37);
    forever begin
      #(tx_period_ns / 2.0);
      tx_clk = 1'b1;
      #(tx_period_ns / 2.0);
      tx_clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    wait (running);
    #((cycles + 200) * period_ns);
    stop_with_failure($sformatf("watchdog at %0.1f ns, decoder done %0b, transmit done %0b", $realtime,
                                decoder_done, transmit_done));
  end

  // line n is checked and driven between edges n - 1 and n
  task automatic check_egress(int unsigned n);
    logic [EXPECT_BITS:0] line;
    bit failed;
    line = expected[n];
    if (!line[515]) begin
      return;
    end
    failed = 1'b0;
    lines_compared++;

    if (egr_valid !== line[513]) begin
      failed = 1'b1;
      field_errors++;
      if (lines_failed < REPORT_LIMIT) begin
        $display("mismatch cycle %0d egr_valid: got %b, expected %b", n, egr_valid, line[513]);
      end
    end
    if (egr_frame !== line[512]) begin
      failed = 1'b1;
      field_errors++;
      if (lines_failed < REPORT_LIMIT) begin
        $display("mismatch cycle %0d egr_frame: got %b, expected %b", n, egr_frame, line[512]);
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (egr_data[64*k +: 64] !== line[64*k +: 64]) begin
        failed = 1'b1;
        field_errors++;
        if (lines_failed < REPORT_LIMIT) begin
          $display("mismatch cycle %0d egr_data lane %0d: got %h, expected %h", n, k, egr_data[64*k +: 64],
                   line[64*k +: 64]);
        end
      end
    end
    if (failed) begin
      lines_failed++;
    end

    if (egr_valid === 1'b1) begin
      if (!seen_word) begin
        first_word = n;
      end
      seen_word = 1'b1;
      last_word = n;
      egress_words++;
      if (egr_frame === 1'b0) begin
        egress_data_words++;
      end
    end
  endtask

  task automatic drive_ingress(int unsigned n);
    logic [STIM_BITS:0] line;
    line = stimulus[n];
    rst_n = line[514];
    ing_valid = line[513];
    ing_frame = line[512];
    ing_data = line[511:0];
    if (n >= RESET_CYCLES && rst_n && !ing_valid) begin
      idle_inputs++;
    end
  endtask

  initial begin
    wait (running);
    for (int unsigned n = 0; n < cycles; n++) begin
      if (n > 0) begin
        @(negedge clk);
      end
      check_egress(n);
      drive_ingress(n);
    end
    decoder_done = 1'b1;
  end

  // random transmit traffic against a model of the nine pass-through stages
  task automatic check_transmit(int unsigned m);
    bit failed;
    failed = 1'b0;
    if (valid_known[PASS_DEPTH-1]) begin
      transmit_compared++;
      if (tx_out_valid !== pass_valid[PASS_DEPTH-1]) begin
        failed = 1'b1;
        if (transmit_failed < REPORT_LIMIT) begin
          $display("mismatch tx cycle %0d tx_out_valid: got %b, expected %b", m, tx_out_valid,
                   pass_valid[PASS_DEPTH-1]);
        end
      end
      if (tx_out_valid === 1'b1) begin
        transmit_words++;
      end
    end
    if (data_known[PASS_DEPTH-1]) begin
      if (tx_out_data !== pass_data[PASS_DEPTH-1]) begin
        failed = 1'b1;
        if (transmit_failed < REPORT_LIMIT) begin
          $display("mismatch tx cycle %0d tx_out_data: got %h, expected %h", m, tx_out_data,
                   pass_data[PASS_DEPTH-1]);
        end
      end
    end
    if (failed) begin
      transmit_failed++;
    end
  endtask

  task automatic drive_transmit(int unsigned m);
    bit near_reset;
    tx_rst_n = !transmit_reset(m);

    // words in flight at reset entry, during reset and in the first cycle after it
    near_reset = transmit_reset(m) || (m > 0 && transmit_reset(m - 1));
    for (int unsigned j = 1; j <= PASS_DEPTH; j++) begin
      if (transmit_reset(m + j)) begin
        near_reset = 1'b1;
      end
    end
    tx_in_valid = near_reset || ($urandom_range(3) != 0);
    for (int i = 0; i < 16; i++) begin
      tx_in_data[32*i +: 32] = $urandom;
    end
    if (!tx_rst_n) begin
      transmit_reset_cycles++;
    end
  endtask

  task automatic model_transmit_edge();
    for (int k = PASS_DEPTH - 1; k > 0; k--) begin
      pass_data[k] = pass_data[k-1];
    end
    pass_data[0] = tx_in_data;
    data_known = {data_known[PASS_DEPTH-2:0], 1'b1};
    if (!tx_rst_n) begin
      pass_valid = '0;
      valid_known = '1;
    end else begin
      pass_valid = {pass_valid[PASS_DEPTH-2:0], tx_in_valid};
      valid_known = {valid_known[PASS_DEPTH-2:0], 1'b1};
    end
  endtask

  initial begin
    wait (running);
    void'($urandom(seed));
    for (int unsigned m = 0; !decoder_done; m++) begin
      if (m > 0) begin
        @(negedge tx_clk);
      end
      check_transmit(m);
      drive_transmit(m);
      model_transmit_edge();
    end
    transmit_done = 1'b1;
  end

  // summary
  initial begin
    wait (transmit_done);
    $display("decoder: %0d of %0d lines compared, %0d lines and %0d fields mismatched", lines_compared, cycles,
             lines_failed, field_errors);
    $display("transmit: %0d cycles compared, %0d words carried, %0d reset cycles, %0d cycles mismatched",
             transmit_compared, transmit_words, transmit_reset_cycles, transmit_failed);

    if (test_name == "workload") begin
      real span;
      span = real'(last_word - first_word + 1);
      $display("ingress idle cycles after reset: %0d", idle_inputs);
      $display("egress words %0d in %0d cycles, %0d of them data words", egress_words, last_word - first_word + 1,
               egress_data_words);
      $display("FIGURE throughput_gbps %0.2f", 512.0 * real'(egress_words) / span * CLOCK_GHZ);
      $display("coded rate %0.2f Gb/s without header words", 512.0 * real'(egress_data_words) / span * CLOCK_GHZ);
    end

    if (lines_compared == 0) begin
      stop_with_failure("no decoder line was compared");
    end else if (transmit_compared == 0) begin
      stop_with_failure("no transmit cycle was compared");
    end else if (lines_failed != 0 || transmit_failed != 0) begin
      stop_with_failure($sformatf("%0d decoder lines and %0d transmit cycles mismatched", lines_failed,
                                  transmit_failed));
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
