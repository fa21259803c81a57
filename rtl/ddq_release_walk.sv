module ddq_release_walk #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid [2],
  input  logic [7:0]  push_cell [2],
  input  logic [5:0]  push_count [2],
  input  logic [1:0]  push_amount [2],
  output logic [3:0]  job_count,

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

  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_READ = 3'd1;
  localparam logic [2:0] S_WAIT = 3'd2;
  localparam logic [2:0] S_DATA = 3'd3;
  localparam logic [2:0] S_DEC = 3'd4;
  localparam logic [2:0] S_LAST = 3'd5;

  // job queue
  logic [7:0]              job_cell [DEPTH];
  logic [5:0]              job_cells [DEPTH];
  logic [1:0]              job_amount [DEPTH];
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

  always_ff @(posedge clk) begin
    if (push_valid[0]) begin
      job_cell[write_pointer] <= push_cell[0];
      job_cells[write_pointer] <= push_count[0];
      job_amount[write_pointer] <= push_amount[0];
    end
    if (push_valid[1]) begin
      job_cell[push_valid[0] ? second_pointer : write_pointer] <= push_cell[1];
      job_cells[push_valid[0] ? second_pointer : write_pointer] <= push_count[1];
      job_amount[push_valid[0] ? second_pointer : write_pointer] <= push_amount[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      job_count <= '0;
    end else begin
      write_pointer <= advance(write_pointer, {1'b0, push_valid[0]} + {1'b0, push_valid[1]});
      read_pointer <= advance(read_pointer, {1'b0, pop});
      job_count <= job_count + 4'(push_valid[0]) + 4'(push_valid[1]) - 4'(pop);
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

  assign pop = (state == S_IDLE) && (job_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      walk_cell <= '0;
      next_cell <= '0;
      remaining <= '0;
      amount <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (pop) begin
            walk_cell <= job_cell[read_pointer];
            remaining <= job_cells[read_pointer];
            amount <= job_amount[read_pointer];
            state <= (job_cells[read_pointer] == 6'd1) ? S_LAST : S_READ;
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
      busy <= (state != S_IDLE) || (job_count != 4'd0) || push_valid[0] || push_valid[1];
    end
  end

endmodule
