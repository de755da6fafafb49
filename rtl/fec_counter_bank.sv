module fec_counter_bank #(
  parameter int COUNTERS = 2,
  parameter int WIDTH = 24,
  parameter int STEP_WIDTH = 7
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 enable,
  input  logic                                 clear,
  input  logic [COUNTERS-1:0][STEP_WIDTH-1:0] step,
  output logic [COUNTERS-1:0][WIDTH-1:0]      count
);

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [WIDTH:0] base;
    logic [WIDTH:0] increment;
    logic [WIDTH:0] sum;

    // a clear restarts from the events of its own cycle
    assign base = clear ? '0 : {1'b0, count[index]};
    assign increment = enable ? (WIDTH + 1)'(step[index]) : '0;
    assign sum = base + increment;

    // saturating count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[index] <= '0;
      end else if (sum[WIDTH]) begin
        count[index] <= '1;
      end else begin
        count[index] <= sum[WIDTH-1:0];
      end
    end
  end

endmodule
