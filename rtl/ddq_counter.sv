module ddq_counter #(
  parameter int WIDTH = 32,
  parameter int SOURCES = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               write,
  input  logic [WIDTH-1:0]   write_data,
  input  logic [SOURCES-1:0] events,
  output logic [WIDTH-1:0]   value
);

  logic [WIDTH-1:0] increment;
  logic [WIDTH-1:0] base;
  logic             enable;
  logic             gclk;

  // events in this cycle
  always_comb begin
    increment = '0;
    for (int i = 0; i < SOURCES; i++) begin
      increment = increment + WIDTH'(events[i]);
    end
  end

  // an event in the cycle of a write is added to the written value
  assign base = write ? write_data : value;
  // the gate also opens in reset, so a reset held from power-up, which has no falling edge in simulation, still
  // clears the flops on a clock edge.
  assign enable = write | (|events) | !rst_n;

  ddq_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_mode),
    .gclk(gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= base + increment;
    end
  end

endmodule
