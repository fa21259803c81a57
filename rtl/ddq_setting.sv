module ddq_setting #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic enable;
  logic gclk;

  // the gate also opens in reset, so a reset held from power-up, which has no falling edge in simulation, still
  // clears the flops on a clock edge.
  assign enable = write | !rst_n;

  ddq_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_mode),
    .gclk(gclk)
  );

  // the gate is forced open in test mode, so the hold term keeps the value through scan capture
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      value <= RESET_VALUE;
    end else if (write) begin
      value <= write_data;
    end
  end

endmodule
