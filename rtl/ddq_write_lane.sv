module ddq_write_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hw_valid,
  input  logic [15:0] hw_data,
  input  logic        hw_last,
  input  logic        hw_onebyte,
  input  logic        hw_bad,
  input  logic        hw_first,
  output logic        hw_ready,
  input  logic [1:0]  fr_class,
  input  logic [15:0] fr_seq,

  input  logic        alloc_grant,
  input  logic [7:0]  alloc_cell,
  input  logic        alloc_none,
  output logic        alloc_req,

  input  logic        lane_free,
  input  logic        store_stop,

  output logic        fs_valid,
  output logic        fs_stored,
  output logic [7:0]  fs_cell,
  output logic        fe_valid,
  output logic        fe_bad,
  output logic        fe_trunc,
  output logic [1:0]  fe_class,
  output logic [15:0] fe_seq,

  output logic        op_valid,
  output logic        op_word,
  output logic [1:0]  op_bank,
  output logic [8:0]  op_addr,
  output logic [31:0] op_data,
  output logic        op_leave,
  output logic [7:0]  op_leave_cell,
  output logic [31:0] op_link,
  output logic        op_last,
  output logic [10:0] op_length,
  input  logic        op_grant,

  output logic [9:0]  prog_hw,
  output logic        prog_open,
  output logic        busy
);

  localparam logic [1:0] S_IDLE = 2'd0;
  localparam logic [1:0] S_OPEN = 2'd1;
  localparam logic [1:0] S_DROP = 2'd2;
  localparam logic [1:0] S_ENDING = 2'd3;

  logic [1:0]  state;
  logic [9:0]  position;
  logic [15:0] low_half;
  logic [7:0]  current_cell;
  logic        drop_leave;
  logic [9:0]  op_halfwords;
  logic        slot_free;
  logic        accept;
  logic        store;

  assign slot_free = !op_valid || op_grant;

  // A halfword that completes a word waits for the previous word to leave, without looking at this
  // cycle's grant, to keep the lane arbiter off the ready path.
  logic word_room;

  assign word_room = !op_valid || (!position[0] && !hw_last);

  // cell wait
  // With the pool dry, a returning cell can go to the other lanes first. A lane that has waited four cycles
  // takes the frame as finding no cell, because a longer wait at every cell would overflow its receive FIFO.
  logic       cell_waiting;
  logic [1:0] cell_wait;
  logic       cell_late;
  logic       cell_missing;

  assign cell_waiting = hw_valid && !alloc_grant && !alloc_none
                        && (state == S_OPEN && position[3:0] == 4'd15 && word_room && !store_stop
                            || state == S_IDLE && hw_first && lane_free);
  assign cell_missing = alloc_none || cell_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_wait <= '0;
      cell_late <= 1'b0;
    end else begin
      cell_wait <= cell_waiting ? cell_wait + 2'd1 : 2'd0;
      cell_late <= cell_waiting && cell_wait == 2'd3;
    end
  end

  // input handshake
  always_comb begin
    case (state)
      S_IDLE: hw_ready = !hw_first || (lane_free && (alloc_grant || cell_missing));
      S_OPEN: hw_ready = word_room && !store_stop && ((position[3:0] != 4'd15) || alloc_grant || cell_missing);
      S_DROP: hw_ready = 1'b1;
      default: hw_ready = 1'b0;
    endcase
  end

  assign accept = hw_valid && hw_ready;
  assign store = accept && (((state == S_IDLE) && hw_first && alloc_grant) || (state == S_OPEN));

  // word and link entry for the accepted halfword
  logic [9:0]  pos_now;
  logic [7:0]  cell_now;
  logic        forms_word;
  logic [10:0] bytes_total;
  logic [5:0]  bytes_in_cell;
  logic        cell_ends;

  always_comb begin
    pos_now = (state == S_IDLE) ? 10'd0 : position;
    cell_now = (state == S_IDLE) ? alloc_cell : current_cell;
    forms_word = pos_now[0] || hw_last;
    bytes_total = {pos_now, 1'b0} + 11'd2 - {10'd0, hw_onebyte};
    bytes_in_cell = {1'b0, pos_now[3:0], 1'b0} + 6'd2 - {5'd0, hw_onebyte};
    cell_ends = (pos_now[3:0] == 4'd15) && !hw_last;
  end

  // The next current_cell is taken with word 7, so a current_cell is always left before the first word
  // of its successor is written and before progress passes its end.
  assign alloc_req = accept && hw_first && (state == S_IDLE) && alloc_grant
                     || store && (state == S_OPEN) && cell_ends && alloc_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      position <= '0;
      low_half <= '0;
      current_cell <= '0;
      drop_leave <= 1'b0;
      op_valid <= 1'b0;
      op_word <= 1'b0;
      op_bank <= '0;
      op_addr <= '0;
      op_data <= '0;
      op_leave <= 1'b0;
      op_leave_cell <= '0;
      op_link <= '0;
      op_last <= 1'b0;
      op_length <= '0;
      op_halfwords <= '0;
      fe_valid <= 1'b0;
      fe_bad <= 1'b0;
      fe_trunc <= 1'b0;
      fe_class <= '0;
      fe_seq <= '0;
      prog_hw <= '0;
    end else begin
      fe_valid <= 1'b0;

      if (op_grant) begin
        op_valid <= 1'b0;
      end
      if (op_grant && op_word) begin
        prog_hw <= op_halfwords;
      end

      // frame start
      if (accept && hw_first && state == S_IDLE) begin
        position <= 10'd1;
        prog_hw <= '0;
        fe_trunc <= !alloc_grant;
        if (alloc_grant) begin
          current_cell <= alloc_cell;
        end
        state <= alloc_grant ? S_OPEN : S_DROP;
      end

      // store a halfword
      if (accept && state == S_DROP) begin
        position <= position + 10'd1;
      end

      if (store) begin
        position <= pos_now + 10'd1;
        if (!pos_now[0]) begin
          low_half <= hw_data;
        end
        if (forms_word) begin
          op_valid <= 1'b1;
          op_word <= 1'b1;
          op_bank <= pos_now[2:1];
          op_addr <= {cell_now, pos_now[3]};
          op_data <= pos_now[0] ? {hw_data, low_half} : {16'd0, hw_data};
          op_halfwords <= pos_now + 10'd1;
          op_leave <= 1'b0;
          op_last <= 1'b0;
          op_leave_cell <= cell_now;
          op_length <= bytes_total;
        end
        if (hw_last) begin
          op_leave <= 1'b1;
          op_last <= 1'b1;
          op_link <= {hw_bad, 1'b1, bytes_in_cell, 16'd0, 8'd0};
          state <= S_ENDING;
        end else if (cell_ends && alloc_grant) begin
          op_leave <= 1'b1;
          op_link <= {1'b0, 1'b0, 6'd32, 16'd0, alloc_cell};
          current_cell <= alloc_cell;
        end else if (cell_ends) begin
          op_leave <= 1'b1;
          op_last <= 1'b1;
          op_link <= {1'b1, 1'b1, 6'd32, 16'd0, 8'd0};
          fe_trunc <= 1'b1;
          state <= S_DROP;
        end
      end

      // no live copy left
      if (state == S_OPEN && store_stop) begin
        drop_leave <= 1'b1;
        state <= S_DROP;
      end

      if (drop_leave && slot_free) begin
        drop_leave <= 1'b0;
        op_valid <= 1'b1;
        op_word <= 1'b0;
        op_leave <= 1'b1;
        op_last <= 1'b1;
        op_leave_cell <= current_cell;
        op_link <= {1'b1, 1'b1, 6'd32, 16'd0, 8'd0};
        op_length <= {position, 1'b0};
      end

      // frame end
      if (accept && hw_last && (state != S_ENDING)) begin
        fe_bad <= hw_bad;
        fe_class <= fr_class;
        fe_seq <= fr_seq;
        if (state == S_DROP || (state == S_IDLE && hw_first)) begin
          state <= S_ENDING;
        end
      end

      if (state == S_ENDING && !op_valid && !drop_leave) begin
        fe_valid <= 1'b1;
        state <= S_IDLE;
      end
    end
  end

  assign fs_valid = accept && hw_first && (state == S_IDLE);
  assign fs_stored = alloc_grant;
  assign fs_cell = alloc_cell;
  assign prog_open = (state != S_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (state != S_IDLE) || op_valid || hw_valid;
    end
  end

endmodule
