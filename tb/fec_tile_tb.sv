module fec_tile_tb;

  // femtosecond precision keeps the 100 ppm offset of tx_clk in its period
  timeunit 1ns;
  timeprecision 1fs;

  localparam int MAX_LINES = 16384;
  localparam int STIM_BITS = 72;
  localparam int EXPECT_BITS = 80;
  localparam int RESET_CYCLES = 8;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] pos_data = '0;
  logic pos_valid = 1'b0;
  logic pos_first = 1'b0;
  logic pos_header = 1'b0;
  logic [1:0] cfg_threshold = 2'd2;
  wire [63:0] dec_data;
  wire dec_valid;
  wire [6:0] stat_corrected;
  wire [4:0] stat_unsatisfied;

  logic tx_clk = 1'b0;
  logic tx_rst_n = 1'b0;
  logic [511:0] tx_in_data = '0;
  logic tx_in_valid = 1'b0;
  wire [511:0] tx_out_data;
  wire tx_out_valid;

  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  logic tx_scan_in = 1'b0;
  wire tx_scan_out;

  fec_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .pos_data(pos_data),
    .pos_valid(pos_valid),
    .pos_first(pos_first),
    .pos_header(pos_header),
    .cfg_threshold(cfg_threshold),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .stat_corrected(stat_corrected),
    .stat_unsatisfied(stat_unsatisfied),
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
  int unsigned retired_positions = 0;

  // transmit model and results
  logic [511:0] pass_data = '0;
  logic pass_valid = 1'b0;
  logic data_known = 1'b0;
  logic valid_known = 1'b0;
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
        if (!stimulus[j][69]) begin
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
    if (test_name == "tile_reset") begin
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
    if (test_name == "tile_reset") begin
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
  task automatic check_retire(int unsigned n);
    logic [EXPECT_BITS:0] line;
    bit failed;
    line = expected[n];
    if (!line[79]) begin
      return;
    end
    failed = 1'b0;
    lines_compared++;

    if (dec_valid !== line[76]) begin
      failed = 1'b1;
      field_errors++;
      if (lines_failed < REPORT_LIMIT) begin
        $display("mismatch cycle %0d dec_valid: got %b, expected %b", n, dec_valid, line[76]);
      end
    end
    if (stat_corrected !== line[75:69]) begin
      failed = 1'b1;
      field_errors++;
      if (lines_failed < REPORT_LIMIT) begin
        $display("mismatch cycle %0d stat_corrected: got %0d, expected %0d", n, stat_corrected, line[75:69]);
      end
    end
    if (stat_unsatisfied !== line[68:64]) begin
      failed = 1'b1;
      field_errors++;
      if (lines_failed < REPORT_LIMIT) begin
        $display("mismatch cycle %0d stat_unsatisfied: got %0d, expected %0d", n, stat_unsatisfied,
                 line[68:64]);
      end
    end
    if (dec_data !== line[63:0]) begin
      failed = 1'b1;
      field_errors++;
      if (lines_failed < REPORT_LIMIT) begin
        $display("mismatch cycle %0d dec_data: got %h, expected %h", n, dec_data, line[63:0]);
      end
    end
    if (failed) begin
      lines_failed++;
    end
    if (dec_valid === 1'b1) begin
      retired_positions++;
    end
  endtask

  task automatic drive_port(int unsigned n);
    logic [STIM_BITS:0] line;
    line = stimulus[n];
    rst_n = line[69];
    pos_valid = line[68];
    pos_first = line[67];
    pos_header = line[66];
    cfg_threshold = line[65:64];
    pos_data = line[63:0];
  endtask

  initial begin
    wait (running);
    for (int unsigned n = 0; n < cycles; n++) begin
      if (n > 0) begin
        @(negedge clk);
      end
      check_retire(n);
      drive_port(n);
    end
    decoder_done = 1'b1;
  end

  // random transmit traffic against a model of the pass-through stage
  task automatic check_transmit(int unsigned m);
    bit failed;
    failed = 1'b0;
    if (valid_known) begin
      transmit_compared++;
      if (tx_out_valid !== pass_valid) begin
        failed = 1'b1;
        if (transmit_failed < REPORT_LIMIT) begin
          $display("mismatch tx cycle %0d tx_out_valid: got %b, expected %b", m, tx_out_valid, pass_valid);
        end
      end
      if (tx_out_valid === 1'b1) begin
        transmit_words++;
      end
    end
    if (data_known) begin
      if (tx_out_data !== pass_data) begin
        failed = 1'b1;
        if (transmit_failed < REPORT_LIMIT) begin
          $display("mismatch tx cycle %0d tx_out_data: got %h, expected %h", m, tx_out_data, pass_data);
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
    near_reset = transmit_reset(m) || transmit_reset(m + 1) || (m > 0 && transmit_reset(m - 1));
    tx_in_valid = near_reset || ($urandom_range(3) != 0);
    for (int i = 0; i < 16; i++) begin
      tx_in_data[32*i +: 32] = $urandom;
    end
    if (!tx_rst_n) begin
      transmit_reset_cycles++;
    end
  endtask

  task automatic model_transmit_edge();
    pass_data = tx_in_data;
    data_known = 1'b1;
    pass_valid = tx_rst_n && tx_in_valid;
    valid_known = 1'b1;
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
    $display("decoder: %0d of %0d lines compared, %0d positions retired, %0d lines and %0d fields mismatched",
             lines_compared, cycles, retired_positions, lines_failed, field_errors);
    $display("transmit: %0d cycles compared, %0d words carried, %0d reset cycles, %0d cycles mismatched",
             transmit_compared, transmit_words, transmit_reset_cycles, transmit_failed);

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
