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

  localparam int STEP = $clog2(SOURCES + 1);
  localparam int LOW = 8;

  logic [STEP-1:0]      arrived;
  logic [STEP-1:0]      deferred;
  logic [STEP:0]        increment;
  logic [LOW:0]         low_sum;
  logic [WIDTH-LOW-1:0] high_next;
  logic [WIDTH-1:0]     count_next;
  logic                 enable;
  logic                 gclk;

  // events in this cycle
  always_comb begin
    arrived = '0;
    for (int i = 0; i < SOURCES; i++) begin
      arrived = arrived + STEP'(events[i]);
    end
  end

  assign increment = (STEP + 1)'(arrived) + (STEP + 1)'(deferred);

  // carry select
  // The upper bits are incremented from the flops alone and chosen by the carry of the low byte, to keep a
  // long carry chain behind the event inputs out of the mapped adder.
  assign low_sum = {1'b0, value[LOW-1:0]} + (LOW + 1)'(increment);
  assign high_next = low_sum[LOW] ? value[WIDTH-1:LOW] + 1'b1 : value[WIDTH-1:LOW];
  assign count_next = {high_next, low_sum[LOW-1:0]};

  // the gate also opens in reset, so a reset held from power-up, which has no falling edge in simulation, still
  // clears the flops on a clock edge.
  assign enable = write | (|events) | (|deferred) | !rst_n;

  ddq_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_mode),
    .gclk(gclk)
  );

  // An event in the cycle of a write is held for one cycle and then added to the written value, so the
  // write select comes after the adder and not before it. A read cannot follow a write that closely.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
      deferred <= '0;
    end else if (write) begin
      value <= write_data;
      deferred <= arrived;
    end else begin
      value <= count_next;
      deferred <= '0;
    end
  end

endmodule
