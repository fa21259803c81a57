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
  logic [1:0] first_lane;
  logic [3:0] bank_taken;
  logic       link_taken;
  logic [1:0] bank_owner [4];
  logic [1:0] link_owner;
  logic [1:0] lane;

  always_comb begin
    bank_taken = '0;
    link_taken = 1'b0;
    link_owner = '0;
    for (int b = 0; b < 4; b++) begin
      bank_owner[b] = '0;
    end
    for (int l = 0; l < 3; l++) begin
      op_grant[l] = 1'b0;
    end
    for (int k = 0; k < 3; k++) begin
      lane = (32'(first_lane) + k >= 3) ? 2'(32'(first_lane) + k - 3) : 2'(32'(first_lane) + k);
      if (op_valid[lane]
          && !(op_word[lane] && bank_taken[op_bank[lane]])
          && !(op_leave[lane] && link_taken)) begin
        op_grant[lane] = 1'b1;
        if (op_word[lane]) begin
          bank_taken[op_bank[lane]] = 1'b1;
          bank_owner[op_bank[lane]] = lane;
        end
        if (op_leave[lane]) begin
          link_taken = 1'b1;
          link_owner = lane;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_lane <= '0;
    end else begin
      first_lane <= (first_lane == 2'd2) ? 2'd0 : first_lane + 2'd1;
    end
  end

  // bank and link writes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b] = bank_taken[b];
      bank_waddr[b] = op_addr[bank_owner[b]];
      bank_wdata[b] = op_data[bank_owner[b]];
    end
    link_we = link_taken;
    link_wcell = op_leave_cell[link_owner];
    link_wdata = op_link[link_owner];
  end

  // leave report
  // The leave reaches the queue manager a cycle after its link write, to keep the lane arbitration off the
  // descriptor and cell count updates. The frame end of a lane follows its last leave by two cycles, so the
  // order seen by the queue manager is unchanged.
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
