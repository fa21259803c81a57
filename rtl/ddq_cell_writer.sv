module ddq_cell_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hw_valid [3],
  input  logic [15:0] hw_data [3],
  input  logic        hw_last [3],
  input  logic        hw_onebyte [3],
  input  logic        hw_bad [3],
  input  logic        hw_first [3],
  output logic        hw_ready [3],
  input  logic [1:0]  fr_class [3],
  input  logic [15:0] fr_seq [3],

  input  logic        alloc_grant [3],
  input  logic [7:0]  alloc_cell [3],
  input  logic        alloc_none [3],
  output logic        alloc_req [3],

  input  logic        lane_free [3],
  input  logic        store_stop [3],

  output logic        fs_valid [3],
  output logic        fs_stored [3],
  output logic [7:0]  fs_cell [3],
  output logic        fe_valid [3],
  output logic        fe_bad [3],
  output logic        fe_trunc [3],
  output logic [1:0]  fe_class [3],
  output logic [15:0] fe_seq [3],

  output logic        leave_valid,
  output logic [1:0]  leave_lane,
  output logic [7:0]  leave_cell,
  output logic        leave_last,
  output logic [10:0] leave_length,

  output logic        bank_we [4],
  output logic [8:0]  bank_waddr [4],
  output logic [31:0] bank_wdata [4],
  output logic        link_we,
  output logic [7:0]  link_wcell,
  output logic [31:0] link_wdata,

  output logic [9:0]  prog_hw [3],
  output logic        prog_open [3],
  output logic        busy
);

  logic        op_valid [3];
  logic        op_word [3];
  logic [1:0]  op_bank [3];
  logic [8:0]  op_addr [3];
  logic [31:0] op_data [3];
  logic        op_leave [3];
  logic [7:0]  op_leave_cell [3];
  logic [31:0] op_link [3];
  logic        op_last [3];
  logic [10:0] op_length [3];
  logic        op_grant [3];
  logic        lane_busy [3];

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    ddq_write_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .hw_valid(hw_valid[lane]),
      .hw_data(hw_data[lane]),
      .hw_last(hw_last[lane]),
      .hw_onebyte(hw_onebyte[lane]),
      .hw_bad(hw_bad[lane]),
      .hw_first(hw_first[lane]),
      .hw_ready(hw_ready[lane]),
      .fr_class(fr_class[lane]),
      .fr_seq(fr_seq[lane]),
      .alloc_grant(alloc_grant[lane]),
      .alloc_cell(alloc_cell[lane]),
      .alloc_none(alloc_none[lane]),
      .alloc_req(alloc_req[lane]),
      .lane_free(lane_free[lane]),
      .store_stop(store_stop[lane]),
      .fs_valid(fs_valid[lane]),
      .fs_stored(fs_stored[lane]),
      .fs_cell(fs_cell[lane]),
      .fe_valid(fe_valid[lane]),
      .fe_bad(fe_bad[lane]),
      .fe_trunc(fe_trunc[lane]),
      .fe_class(fe_class[lane]),
      .fe_seq(fe_seq[lane]),
      .op_valid(op_valid[lane]),
      .op_word(op_word[lane]),
      .op_bank(op_bank[lane]),
      .op_addr(op_addr[lane]),
      .op_data(op_data[lane]),
      .op_leave(op_leave[lane]),
      .op_leave_cell(op_leave_cell[lane]),
      .op_link(op_link[lane]),
      .op_last(op_last[lane]),
      .op_length(op_length[lane]),
      .op_grant(op_grant[lane]),
      .prog_hw(prog_hw[lane]),
      .prog_open(prog_open[lane]),
      .busy(lane_busy[lane])
    );
  end

  // lane arbitration
  // A lane is granted only when its bank and, for a leave, the link port are both free,
  // so a word and the link entry that goes with it are always written in the same cycle.
  // Each rotation of the lane order is resolved with fixed indices and the rotation flop picks
  // one, which keeps the arbiter a few gates deep.
  logic [1:0] first_lane;
  logic [2:0] conflict [3];
  logic [2:0] order_grant [3];
  logic [2:0] grant;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        conflict[i][j] = (op_word[i] && op_word[j] && op_bank[i] == op_bank[j]) || (op_leave[i] && op_leave[j]);
      end
    end

    for (int r = 0; r < 3; r++) begin
      order_grant[r] = '0;
      order_grant[r][r] = op_valid[r];
      order_grant[r][(r + 1) % 3] = op_valid[(r + 1) % 3] && !(order_grant[r][r] && conflict[r][(r + 1) % 3]);
      order_grant[r][(r + 2) % 3] = op_valid[(r + 2) % 3]
                                    && !(order_grant[r][r] && conflict[r][(r + 2) % 3])
                                    && !(order_grant[r][(r + 1) % 3] && conflict[(r + 1) % 3][(r + 2) % 3]);
    end

    case (first_lane)
      2'd1: grant = order_grant[1];
      2'd2: grant = order_grant[2];
      default: grant = order_grant[0];
    endcase

    for (int l = 0; l < 3; l++) begin
      op_grant[l] = grant[l];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_lane <= '0;
    end else begin
      first_lane <= (first_lane == 2'd2) ? 2'd0 : first_lane + 2'd1;
    end
  end

  // bank and link write selection
  logic        bank_taken [4];
  logic [8:0]  bank_addr_next [4];
  logic [31:0] bank_data_next [4];
  logic        link_taken;
  logic [1:0]  link_owner;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_taken[b] = 1'b0;
      bank_addr_next[b] = '0;
      bank_data_next[b] = '0;
      for (int l = 0; l < 3; l++) begin
        if (grant[l] && op_word[l] && op_bank[l] == 2'(b)) begin
          bank_taken[b] = 1'b1;
          bank_addr_next[b] = bank_addr_next[b] | op_addr[l];
          bank_data_next[b] = bank_data_next[b] | op_data[l];
        end
      end
    end

    link_taken = 1'b0;
    link_owner = '0;
    for (int l = 0; l < 3; l++) begin
      if (grant[l] && op_leave[l]) begin
        link_taken = 1'b1;
        link_owner = 2'(l);
      end
    end
  end

  // bank and link write registers
  // Granted writes reach the macros one cycle later from flops, so the lane arbitration stays off the
  // bank read arbitration and the address pins. A reader that follows the published progress can only ask
  // for the written bank in the cycle of the write, where the writer still goes first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        bank_we[b] <= 1'b0;
      end
      link_we <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_we[b] <= bank_taken[b];
      end
      link_we <= link_taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_taken[b]) begin
        bank_waddr[b] <= bank_addr_next[b];
        bank_wdata[b] <= bank_data_next[b];
      end
    end
    if (link_taken) begin
      link_wcell <= op_leave_cell[link_owner];
      link_wdata <= op_link[link_owner];
    end
  end

  // leave report
  // The leave reaches the queue manager in the cycle that the link table is written, a cycle after the grant,
  // to keep the lane arbitration off the descriptor and cell count updates. The frame end of a lane follows
  // its last leave by two cycles, so the order seen by the queue manager is unchanged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leave_valid <= 1'b0;
      leave_lane <= '0;
      leave_cell <= '0;
      leave_last <= 1'b0;
      leave_length <= '0;
    end else begin
      leave_valid <= link_taken;
      leave_lane <= link_owner;
      leave_cell <= op_leave_cell[link_owner];
      leave_last <= op_last[link_owner];
      leave_length <= op_length[link_owner];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= lane_busy[0] || lane_busy[1] || lane_busy[2];
    end
  end

endmodule
