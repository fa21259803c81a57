module ddq_async_fifo #(
  parameter int WIDTH = 19,
  parameter int DEPTH = 32
) (
  input  logic                       wr_clk,
  input  logic                       wr_rst_n,
  input  logic                       wr_clear,
  input  logic                       wr_push,
  input  logic [WIDTH-1:0]           wr_data,
  output logic                       wr_full,
  output logic [$clog2(DEPTH):0]     wr_free,

  input  logic                       test_mode,

  input  logic                       rd_clk,
  input  logic                       rd_free_clk,
  input  logic                       rd_rst_n,
  input  logic                       rd_clear,
  input  logic                       rd_pop,
  output logic [WIDTH-1:0]           rd_data,
  output logic                       rd_empty,
  output logic [$clog2(DEPTH):0]     rd_level,
  output logic [WIDTH-1:0]           rd_tail
);

  localparam int AW = $clog2(DEPTH);
  localparam int PW = AW + 1;
  localparam int SPAN = 2 * DEPTH;
  localparam logic [PW-1:0] OFFSET = PW'((1 << AW) - DEPTH);
  localparam logic [PW-1:0] LAST_POINTER = PW'(SPAN - 1);
  localparam logic [AW-1:0] LAST_INDEX = AW'(DEPTH - 1);
  localparam logic [PW-1:0] FIRST_CODE = OFFSET ^ (OFFSET >> 1);

  // pointer codes
  // a pointer k (0 to 2*DEPTH-1) is sent as the reflected Gray code of k + OFFSET, which centres the sequence in
  // the power-of-two code space so that the wrap also changes one bit. the code is XORed with the code of k = 0
  // so that every register and synchronizer resets to zero.
  function automatic logic [PW-1:0] encode(input logic [PW-1:0] pointer);
    logic [PW-1:0] biased;
    biased = pointer + OFFSET;
    return (biased ^ (biased >> 1)) ^ FIRST_CODE;
  endfunction

  function automatic logic [PW-1:0] decode(input logic [PW-1:0] code);
    logic [PW-1:0] gray;
    logic [PW-1:0] biased;
    gray = code ^ FIRST_CODE;
    biased[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      biased[i] = biased[i+1] ^ gray[i];
    end
    return biased - OFFSET;
  endfunction

  function automatic logic [PW-1:0] distance(input logic [PW-1:0] ahead, input logic [PW-1:0] behind);
    logic [PW:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    if (difference[PW]) begin
      difference = difference + (PW+1)'(SPAN);
    end
    return difference[PW-1:0];
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // write side
  logic [PW-1:0] wr_pointer;
  logic [PW-1:0] wr_pointer_next;
  logic [AW-1:0] wr_index;
  logic [AW-1:0] wr_index_next;
  logic [PW-1:0] wr_code;
  logic [PW-1:0] rd_code_sync;
  logic [PW-1:0] rd_pointer_seen;
  logic [PW-1:0] wr_used;
  logic          push_ok;

  logic [PW-1:0] rd_pointer;
  logic [PW-1:0] rd_pointer_next;
  logic [AW-1:0] rd_index;
  logic [AW-1:0] rd_index_next;
  logic [PW-1:0] rd_code;
  logic [PW-1:0] wr_code_sync;
  logic [PW-1:0] wr_pointer_seen;
  logic [AW-1:0] wr_index_seen;
  logic [AW-1:0] tail_index;
  logic [PW-1:0] rd_used;
  logic          pop_ok;

  assign push_ok = wr_push && !wr_full && !wr_clear;

  // both outcomes are formed ahead of the push, which only selects
  logic [PW-1:0] wr_pointer_step;
  logic [AW-1:0] wr_index_step;
  logic [PW-1:0] wr_used_hold;
  logic [PW-1:0] wr_used_step;

  assign wr_pointer_step = (wr_pointer == LAST_POINTER) ? '0 : wr_pointer + 1'b1;
  assign wr_index_step = (wr_index == LAST_INDEX) ? '0 : wr_index + 1'b1;
  assign wr_used_hold = distance(wr_pointer, rd_pointer_seen);
  assign wr_used_step = distance(wr_pointer_step, rd_pointer_seen);
  assign wr_pointer_next = push_ok ? wr_pointer_step : wr_pointer;
  assign wr_index_next = push_ok ? wr_index_step : wr_index;
  assign wr_used = push_ok ? wr_used_step : wr_used_hold;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_pointer <= '0;
      wr_index <= '0;
      wr_code <= '0;
      rd_pointer_seen <= '0;
      wr_free <= (AW+1)'(DEPTH);
      wr_full <= 1'b0;
    end else if (wr_clear) begin
      wr_pointer <= '0;
      wr_index <= '0;
      wr_code <= '0;
      rd_pointer_seen <= '0;
      wr_free <= (AW+1)'(DEPTH);
      wr_full <= 1'b0;
    end else begin
      wr_pointer <= wr_pointer_next;
      wr_index <= wr_index_next;
      if (push_ok) begin
        wr_code <= encode(wr_pointer_step);
      end
      rd_pointer_seen <= decode(rd_code_sync);
      // a count past DEPTH is only seen while the other side resets, so it reads as full
      if (wr_used >= PW'(DEPTH)) begin
        wr_free <= '0;
        wr_full <= 1'b1;
      end else begin
        wr_free <= (AW+1)'(DEPTH) - (AW+1)'(wr_used);
        wr_full <= 1'b0;
      end
    end
  end

  // storage clock
  // The words are clocked only on a push, so that an idle port's FIFO draws no clock power.
  logic storage_clk;

  ddq_clock_gate u_storage_gate (
    .clk(wr_clk),
    .enable(push_ok),
    .test_enable(test_mode),
    .gclk(storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (push_ok) begin
      storage[wr_index] <= wr_data;
    end
  end

  ddq_sync #(
    .WIDTH(PW)
  ) u_rd_code_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_code),
    .q(rd_code_sync)
  );

  // read side
  assign rd_empty = (wr_pointer_seen == rd_pointer);
  assign pop_ok = rd_pop && !rd_empty && !rd_clear;

  // the pop arrives late from the transmit port's tready, so it only selects
  logic [PW-1:0] rd_pointer_step;
  logic [AW-1:0] rd_index_step;
  logic [PW-1:0] rd_used_hold;
  logic [PW-1:0] rd_used_step;

  assign rd_pointer_step = (rd_pointer == LAST_POINTER) ? '0 : rd_pointer + 1'b1;
  assign rd_index_step = (rd_index == LAST_INDEX) ? '0 : rd_index + 1'b1;
  assign rd_used_hold = distance(wr_pointer_seen, rd_pointer);
  assign rd_used_step = distance(wr_pointer_seen, rd_pointer_step);
  assign rd_pointer_next = pop_ok ? rd_pointer_step : rd_pointer;
  assign rd_index_next = pop_ok ? rd_index_step : rd_index;
  assign rd_used = pop_ok ? rd_used_step : rd_used_hold;
  assign wr_index_seen = (wr_pointer_seen >= PW'(DEPTH)) ? AW'(wr_pointer_seen - PW'(DEPTH)) : AW'(wr_pointer_seen);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
      rd_index <= '0;
      rd_code <= '0;
      rd_level <= '0;
      tail_index <= LAST_INDEX;
    end else if (rd_clear) begin
      rd_pointer <= '0;
      rd_index <= '0;
      rd_code <= '0;
      rd_level <= '0;
      tail_index <= LAST_INDEX;
    end else begin
      rd_pointer <= rd_pointer_next;
      rd_index <= rd_index_next;
      if (pop_ok) begin
        rd_code <= encode(rd_pointer_step);
      end
      rd_level <= (rd_used > PW'(DEPTH)) ? '0 : (AW+1)'(rd_used);
      tail_index <= (wr_index_seen == '0) ? LAST_INDEX : wr_index_seen - 1'b1;
    end
  end

  // synchronizers and the seen pointer run on the free clock so that an arriving word can wake a gated reader
  always_ff @(posedge rd_free_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_pointer_seen <= '0;
    end else if (rd_clear) begin
      wr_pointer_seen <= '0;
    end else begin
      wr_pointer_seen <= decode(wr_code_sync);
    end
  end

  ddq_sync #(
    .WIDTH(PW)
  ) u_wr_code_sync (
    .clk(rd_free_clk),
    .rst_n(rd_rst_n),
    .d(wr_code),
    .q(wr_code_sync)
  );

  assign rd_data = storage[rd_index];
  assign rd_tail = storage[tail_index];

endmodule
