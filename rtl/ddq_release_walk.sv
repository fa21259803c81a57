module ddq_release_walk #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        push_valid [2],
  input  logic [7:0]  push_cell [2],
  input  logic [5:0]  push_count [2],
  input  logic [1:0]  push_amount [2],
  output logic [$clog2(DEPTH+1)-1:0] job_count,

  output logic        lk_valid,
  output logic [7:0]  lk_cell,
  input  logic        lk_ready,
  input  logic [31:0] lk_data,

  output logic        dec_valid,
  output logic [7:0]  dec_cell,
  output logic [1:0]  dec_amount,
  input  logic        dec_ready,

  output logic        busy
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_READ = 3'd1;
  localparam logic [2:0] S_WAIT = 3'd2;
  localparam logic [2:0] S_DATA = 3'd3;
  localparam logic [2:0] S_DEC = 3'd4;
  localparam logic [2:0] S_LAST = 3'd5;

  // job queue
  logic [DEPTH-1:0][7:0]   job_cell;
  logic [DEPTH-1:0][5:0]   job_cells;
  logic [DEPTH-1:0][1:0]   job_amount;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic                    pop;

  assign second_pointer = (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer,
                                                       input logic [1:0] steps);
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + (POINTER_BITS+1)'(steps);
    if (sum >= (POINTER_BITS+1)'(DEPTH)) begin
      sum = sum - (POINTER_BITS+1)'(DEPTH);
    end
    return sum[POINTER_BITS-1:0];
  endfunction

  // pushes are registered before they are written
  // The job count includes the pushes in this register, so the room seen by the queue manager stays exact.
  logic                    held_valid [2];
  logic [7:0]              held_cell [2];
  logic [5:0]              held_count [2];
  logic [1:0]              held_amount [2];
  logic [COUNT_BITS-1:0]   stored_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        held_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        held_valid[i] <= push_valid[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push_valid[i]) begin
        held_cell[i] <= push_cell[i];
        held_count[i] <= push_count[i];
        held_amount[i] <= push_amount[i];
      end
    end
  end

  // queue entries, each behind its own gate
  logic [DEPTH-1:0] first_write;
  logic [DEPTH-1:0] second_write;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      first_write[i] = held_valid[0] && write_pointer == POINTER_BITS'(i);
      second_write[i] = held_valid[1] && (held_valid[0] ? second_pointer : write_pointer) == POINTER_BITS'(i);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_job
    logic job_clock;

    ddq_clock_gate u_gate (
      .clk(clk),
      .enable(first_write[i] || second_write[i]),
      .test_enable(test_mode),
      .gclk(job_clock)
    );

    logic [7:0] entry_cell;
    logic [5:0] entry_cells;
    logic [1:0] entry_amount;

    always_ff @(posedge job_clock) begin
      entry_cell <= second_write[i] ? held_cell[1] : held_cell[0];
      entry_cells <= second_write[i] ? held_count[1] : held_count[0];
      entry_amount <= second_write[i] ? held_amount[1] : held_amount[0];
    end

    assign job_cell[i] = entry_cell;
    assign job_cells[i] = entry_cells;
    assign job_amount[i] = entry_amount;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      job_count <= '0;
      stored_count <= '0;
    end else begin
      write_pointer <= advance(write_pointer, {1'b0, held_valid[0]} + {1'b0, held_valid[1]});
      read_pointer <= advance(read_pointer, {1'b0, pop});
      job_count <= job_count + COUNT_BITS'(push_valid[0]) + COUNT_BITS'(push_valid[1]) - COUNT_BITS'(pop);
      stored_count <= stored_count + COUNT_BITS'(held_valid[0]) + COUNT_BITS'(held_valid[1]) - COUNT_BITS'(pop);
    end
  end

  // walk along the chain
  // A cell is decremented only after its link entry has been read, because a cell that
  // reaches zero can be allocated again at once.
  logic [2:0] state;
  logic [7:0] walk_cell;
  logic [7:0] next_cell;
  logic [5:0] remaining;
  logic [1:0] amount;

  assign pop = (state == S_IDLE) && (stored_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      walk_cell <= '0;
      next_cell <= '0;
      remaining <= '0;
      amount <= '0;
    end else begin
      case (state)
        // A job of no cells is dropped here. Every death pushes a job, so that the push does not wait
        // for the cell count of a leave in the same cycle.
        S_IDLE: begin
          if (pop) begin
            walk_cell <= job_cell[read_pointer];
            remaining <= job_cells[read_pointer];
            amount <= job_amount[read_pointer];
            if (job_cells[read_pointer] == 6'd1) begin
              state <= S_LAST;
            end else if (job_cells[read_pointer] != 6'd0) begin
              state <= S_READ;
            end
          end
        end
        S_READ: begin
          if (lk_ready) begin
            state <= S_WAIT;
          end
        end
        S_WAIT: begin
          state <= S_DATA;
        end
        S_DATA: begin
          next_cell <= lk_data[7:0];
          if (dec_ready) begin
            walk_cell <= lk_data[7:0];
            remaining <= remaining - 6'd1;
            state <= (remaining == 6'd2) ? S_LAST : S_READ;
          end else begin
            state <= S_DEC;
          end
        end
        S_DEC: begin
          if (dec_ready) begin
            walk_cell <= next_cell;
            remaining <= remaining - 6'd1;
            state <= (remaining == 6'd2) ? S_LAST : S_READ;
          end
        end
        S_LAST: begin
          if (dec_ready) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign lk_valid = (state == S_READ);
  assign lk_cell = walk_cell;
  assign dec_valid = (state == S_DATA) || (state == S_DEC) || (state == S_LAST);
  assign dec_cell = walk_cell;
  assign dec_amount = amount;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (state != S_IDLE) || (job_count != '0) || push_valid[0] || push_valid[1] || held_valid[0] || held_valid[1];
    end
  end

endmodule
