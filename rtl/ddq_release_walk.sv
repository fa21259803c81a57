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

  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int LEAVES = 1 << SLOT_BITS;

  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_READ = 3'd1;
  localparam logic [2:0] S_WAIT = 3'd2;
  localparam logic [2:0] S_DATA = 3'd3;
  localparam logic [2:0] S_DEC = 3'd4;
  localparam logic [2:0] S_LAST = 3'd5;

  // pushes are registered before they are stored
  // The job count includes the pushes in this register, so the room seen by the queue manager stays exact.
  logic                    held_valid [2];
  logic [7:0]              held_cell [2];
  logic [5:0]              held_count [2];
  logic [1:0]              held_amount [2];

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

  // Every death pushes a job, so that the push does not wait for the cell count of a leave in the
  // same cycle. A job of no cells is dropped here and never takes a slot.
  logic       held_store [2];
  logic [1:0] held_dropped;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      held_store[i] = held_valid[i] && held_count[i] != 6'd0;
    end
    held_dropped = {1'b0, held_valid[0] && !held_store[0]} + {1'b0, held_valid[1] && !held_store[1]};
  end

  // job slots
  // Slots are not kept in order. The walk always takes the job with the fewest cells left, so a short
  // job never waits behind a long walk.
  logic [DEPTH-1:0]        slot_valid;
  logic [DEPTH-1:0][7:0]   job_cell;
  logic [DEPTH-1:0][5:0]   job_cells;
  logic [DEPTH-1:0][1:0]   job_amount;

  logic                    first_found;
  logic [SLOT_BITS-1:0]    first_free;
  logic                    second_found;
  logic [SLOT_BITS-1:0]    second_free;

  always_comb begin
    first_found = 1'b0;
    first_free = '0;
    second_found = 1'b0;
    second_free = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (!slot_valid[i]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_free = SLOT_BITS'(i);
        end else if (!second_found) begin
          second_found = 1'b1;
          second_free = SLOT_BITS'(i);
        end
      end
    end
  end

  // shortest job first
  // The choice is registered. It was made before the last take, so a choice of the slot taken or handed
  // back in the previous cycle is passed over for one cycle.
  logic                    node_valid [2*LEAVES];
  logic [5:0]              node_cells [2*LEAVES];
  logic [SLOT_BITS-1:0]    node_slot [2*LEAVES];
  logic                    pick_found;
  logic [SLOT_BITS-1:0]    pick_slot;
  logic [5:0]              pick_cells;
  logic                    taken;
  logic [SLOT_BITS-1:0]    taken_slot;
  logic                    pick_ready;
  logic                    start;
  logic                    swap;

  always_comb begin
    node_valid[0] = 1'b0;
    node_cells[0] = '0;
    node_slot[0] = '0;
    for (int i = 0; i < LEAVES; i++) begin
      node_valid[LEAVES + i] = (i < DEPTH) && slot_valid[i % DEPTH];
      node_cells[LEAVES + i] = job_cells[i % DEPTH];
      node_slot[LEAVES + i] = SLOT_BITS'(i);
    end
    for (int n = LEAVES - 1; n >= 1; n--) begin
      if (node_valid[2*n + 1] && (!node_valid[2*n] || node_cells[2*n + 1] < node_cells[2*n])) begin
        node_valid[n] = 1'b1;
        node_cells[n] = node_cells[2*n + 1];
        node_slot[n] = node_slot[2*n + 1];
      end else begin
        node_valid[n] = node_valid[2*n];
        node_cells[n] = node_cells[2*n];
        node_slot[n] = node_slot[2*n];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_found <= 1'b0;
      pick_slot <= '0;
      pick_cells <= '0;
      taken <= 1'b0;
      taken_slot <= '0;
    end else begin
      pick_found <= node_valid[1];
      pick_slot <= node_slot[1];
      pick_cells <= node_cells[1];
      taken <= start || swap;
      taken_slot <= pick_slot;
    end
  end

  assign pick_ready = pick_found && !(taken && taken_slot == pick_slot);

  // walk along the chain
  // A cell is decremented only after its link entry has been read, because a cell that reaches zero
  // can be allocated again at once.
  logic [2:0]           state;
  logic [7:0]           walk_cell;
  logic [7:0]           next_cell;
  logic [5:0]           remaining;
  logic [1:0]           amount;

  logic                 step_done;
  logic [7:0]           step_cell;
  logic                 finish;

  // After each cell the walk hands a longer job back to the slot of a shorter one and takes that one.
  // The job handed back uses the second store port, so the swap waits a cell while that port stores.
  always_comb begin
    step_done = (state == S_DATA || state == S_DEC) && dec_ready;
    step_cell = (state == S_DATA) ? lk_data[7:0] : next_cell;
    finish = (state == S_LAST) && dec_ready;
    start = pick_ready && (state == S_IDLE || finish);
    swap = step_done && remaining != 6'd2 && pick_ready && pick_cells < remaining - 6'd1 && !held_store[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      walk_cell <= '0;
      next_cell <= '0;
      remaining <= '0;
      amount <= '0;
    end else begin
      if (start || swap) begin
        walk_cell <= job_cell[pick_slot];
        remaining <= pick_cells;
        amount <= job_amount[pick_slot];
        state <= (pick_cells == 6'd1) ? S_LAST : S_READ;
      end else begin
        case (state)
          S_READ: begin
            if (lk_ready) begin
              state <= S_WAIT;
            end
          end
          S_WAIT: begin
            state <= S_DATA;
          end
          S_DATA, S_DEC: begin
            next_cell <= step_cell;
            if (dec_ready) begin
              walk_cell <= step_cell;
              remaining <= remaining - 6'd1;
              state <= (remaining == 6'd2) ? S_LAST : S_READ;
            end else begin
              state <= S_DEC;
            end
          end
          S_LAST: begin
            if (dec_ready) begin
              state <= S_IDLE;
            end
          end
          S_IDLE: begin
          end
          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // slot writes, each slot behind its own gate
  logic [DEPTH-1:0] first_write;
  logic [DEPTH-1:0] second_write;
  logic [7:0]       second_cell;
  logic [5:0]       second_count;
  logic [1:0]       second_amount;

  always_comb begin
    second_cell = swap ? step_cell : held_cell[1];
    second_count = swap ? remaining - 6'd1 : held_count[1];
    second_amount = swap ? amount : held_amount[1];
    for (int i = 0; i < DEPTH; i++) begin
      first_write[i] = held_store[0] && first_free == SLOT_BITS'(i);
      second_write[i] = held_store[1] && (held_store[0] ? second_free : first_free) == SLOT_BITS'(i)
                        || swap && pick_slot == SLOT_BITS'(i);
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
      entry_cell <= second_write[i] ? second_cell : held_cell[0];
      entry_cells <= second_write[i] ? second_count : held_count[0];
      entry_amount <= second_write[i] ? second_amount : held_amount[0];
    end

    assign job_cell[i] = entry_cell;
    assign job_cells[i] = entry_cells;
    assign job_amount[i] = entry_amount;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      job_count <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (first_write[i] || second_write[i]) begin
          slot_valid[i] <= 1'b1;
        end else if (start && pick_slot == SLOT_BITS'(i)) begin
          slot_valid[i] <= 1'b0;
        end
      end
      job_count <= job_count + COUNT_BITS'(push_valid[0]) + COUNT_BITS'(push_valid[1])
                   - COUNT_BITS'(start) - COUNT_BITS'(held_dropped);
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
