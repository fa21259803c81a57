module ddq_seq_engine (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,

  input  logic        req_valid [3],
  output logic        req_ready [3],
  input  logic [2:0]  req_op [3],
  input  logic [8:0]  req_index [3],
  input  logic [47:0] req_sa [3],
  input  logic [15:0] req_seq [3],
  input  logic        req_good [3],
  input  logic [1:0]  req_lane [3],

  output logic        res_valid,
  output logic [1:0]  res_lane,
  output logic [2:0]  res_op,
  output logic        res_ring_fwd,
  output logic        res_icopy_pending,
  output logic        res_deliver_i,
  output logic        res_to_rings,
  output logic [15:0] res_seq,
  output logic        res_collision,
  output logic        res_discard,

  input  logic [15:0] sweep_interval,
  input  logic [2:0]  max_age,
  output logic        clear_done,
  output logic        busy,
  output logic        frame_busy,
  output logic        wake_sweep,
  output logic        cnt_collision
);

  localparam logic [2:0] OP_CHECK = 3'd1;
  localparam logic [2:0] OP_COMMIT = 3'd2;
  localparam logic [2:0] OP_CHECK_COMMIT = 3'd3;
  localparam logic [2:0] OP_COMMIT_I = 3'd4;
  localparam logic [2:0] OP_SWEEP = 3'd5;

  // sweep interval counter
  logic [15:0] interval_count;
  logic        sweep_request;
  logic        sweep_issued;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      interval_count <= '0;
      sweep_request <= 1'b0;
    end else if (sweep_interval == 16'd0) begin
      interval_count <= '0;
    end else if (interval_count >= sweep_interval - 16'd1) begin
      interval_count <= '0;
      if (!wake_sweep) begin
        sweep_request <= !sweep_request;
      end
    end else begin
      interval_count <= interval_count + 16'd1;
    end
  end

  assign wake_sweep = sweep_request ^ sweep_issued;

  // table clear
  logic       clearing;
  logic [8:0] clear_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 9'd1;
      if (clear_index == 9'd511) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing;

  // pipeline state
  logic        c0_valid;
  logic        c0_lookup;
  logic [2:0]  c0_op;
  logic [1:0]  c0_lane;
  logic [8:0]  c0_index;
  logic [8:0]  c0_alternative;
  logic [47:0] c0_sa;
  logic [15:0] c0_seq;
  logic        c0_good;

  logic        c1_valid;
  logic        c1_lookup;
  logic [2:0]  c1_op;
  logic [1:0]  c1_lane;
  logic [8:0]  c1_index;
  logic [8:0]  c1_alternative;
  logic [47:0] c1_sa;
  logic [15:0] c1_seq;
  logic        c1_good;
  logic        c1_writes;

  logic        c2_valid;
  logic [2:0]  c2_op;
  logic [1:0]  c2_lane;
  logic [8:0]  c2_index;
  logic [8:0]  c2_alternative;
  logic [47:0] c2_sa;
  logic [15:0] c2_seq;
  logic [10:0] c2_seq_high_next;
  logic [10:0] c2_seq_high_prev;
  logic        c2_writes;
  logic        forward_primary;
  logic        forward_alternative;
  logic        use_alternative;
  logic        c2_check;
  logic        c2_check_commit;
  logic        c2_commit;
  logic        c2_commit_i;
  logic        c2_sweep;
  logic        c2_good;
  logic        c2_ring_b;
  logic        c2_mark;
  logic        c2_mark_a;
  logic        c2_mark_b;

  logic        c3_slot;
  logic [8:0]  c3_index;
  logic [2:0]  c3_write;
  logic [95:0] c3_entry;

  logic [95:0] read_row;
  logic [95:0] read_row_alt;
  logic        issue_open;

  // request arbitration
  // Lanes share one round-robin pointer and win over the sweep. Nothing is taken while c2 holds a writing
  // op, because the read would meet that op's write-back on the port.
  logic [1:0] last_lane;
  logic       pick_valid;
  logic [1:0] pick_lane;
  logic       lane_take;
  logic       sweep_take;
  logic [8:0] sweep_index;

  always_comb begin
    pick_valid = req_valid[0] || req_valid[1] || req_valid[2];
    case (last_lane)
      2'd0: pick_lane = req_valid[1] ? 2'd1 : req_valid[2] ? 2'd2 : 2'd0;
      2'd1: pick_lane = req_valid[2] ? 2'd2 : req_valid[0] ? 2'd0 : 2'd1;
      default: pick_lane = req_valid[0] ? 2'd0 : req_valid[1] ? 2'd1 : 2'd2;
    endcase
  end

  assign req_ready[0] = issue_open && pick_valid && pick_lane == 2'd0;
  assign req_ready[1] = issue_open && pick_valid && pick_lane == 2'd1;
  assign req_ready[2] = issue_open && pick_valid && pick_lane == 2'd2;

  assign issue_open = !clearing && !c2_writes;
  assign lane_take = issue_open && pick_valid;
  assign sweep_take = issue_open && !pick_valid && wake_sweep;

  // alternative index
  // The upper address bits are folded 8 wide, against 9 in the primary hash, and bit 8 is inverted so the
  // two candidates never coincide.
  logic [47:0] pick_sa;
  logic [7:0]  pick_fold;
  logic [8:0]  pick_alternative;

  assign pick_sa = req_sa[pick_lane];
  assign pick_fold = pick_sa[16:9] ^ pick_sa[24:17] ^ pick_sa[32:25] ^ pick_sa[40:33] ^ {1'b0, pick_sa[47:41]};
  assign pick_alternative = req_index[pick_lane] ^ {1'b1, pick_fold};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= 2'd2;
      sweep_issued <= 1'b0;
      sweep_index <= '0;
    end else if (lane_take) begin
      last_lane <= pick_lane;
    end else if (sweep_take) begin
      sweep_issued <= !sweep_issued;
      sweep_index <= sweep_index + 9'd1;
    end
  end

  // c0 request register, drives the read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
      c0_lookup <= 1'b0;
      c0_index <= '0;
      c0_alternative <= '0;
    end else begin
      c0_valid <= lane_take || sweep_take;
      c0_lookup <= lane_take;
      if (lane_take) begin
        c0_index <= req_index[pick_lane];
        c0_alternative <= pick_alternative;
      end else if (sweep_take) begin
        c0_index <= sweep_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_take) begin
      c0_op <= req_op[pick_lane];
      c0_lane <= req_lane[pick_lane];
      c0_sa <= req_sa[pick_lane];
      c0_seq <= req_seq[pick_lane];
      c0_good <= req_good[pick_lane];
    end else if (sweep_take) begin
      c0_op <= OP_SWEEP;
      c0_lane <= 2'd0;
      c0_good <= 1'b0;
    end
  end

  // c1 macro read, control decoded from the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_lookup <= 1'b0;
      c1_writes <= 1'b0;
    end else begin
      c1_valid <= c0_valid;
      c1_lookup <= c0_lookup;
      c1_writes <= c0_valid && c0_op != OP_CHECK;
    end
  end

  always_ff @(posedge clk) begin
    if (c0_valid) begin
      c1_op <= c0_op;
      c1_lane <= c0_lane;
      c1_index <= c0_index;
      c1_alternative <= c0_alternative;
      c1_sa <= c0_sa;
      c1_seq <= c0_seq;
      c1_good <= c0_good;
    end
  end

  // read rows and forwarding selects
  // The write-back in c3 during c1 lands in the macros after these reads, so its entry replaces the read
  // data of either row at its index. The write-back one cycle later is taken from c3 in c2. Its index is
  // chosen only at the end of c2, so the choice selects which equality is registered as the forward flag.
  logic [95:0] read_data;
  logic [95:0] read_data_alt;
  logic        row_from_write;
  logic        alt_from_write;

  assign row_from_write = c3_slot && c3_index == c1_index;
  assign alt_from_write = c3_slot && c3_index == c1_alternative;

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      read_row <= row_from_write ? c3_entry : read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_lookup) begin
      read_row_alt <= alt_from_write ? c3_entry : read_data_alt;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_writes <= 1'b0;
      forward_primary <= 1'b0;
      forward_alternative <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
      c2_writes <= c1_writes;
      forward_primary <= c1_valid && c2_writes
                         && (use_alternative ? c2_alternative == c1_index : c2_index == c1_index);
      forward_alternative <= c1_lookup && c2_writes
                             && (use_alternative ? c2_alternative == c1_alternative : c2_index == c1_alternative);
    end
  end

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      c2_op <= c1_op;
      c2_lane <= c1_lane;
      c2_index <= c1_index;
      c2_alternative <= c1_alternative;
      c2_sa <= c1_sa;
      c2_seq <= c1_seq;
      c2_seq_high_next <= c1_seq[15:5] + 11'd1;
      c2_seq_high_prev <= c1_seq[15:5] - 11'd1;
      c2_good <= c1_good;
      c2_check <= c1_op == OP_CHECK;
      c2_check_commit <= c1_op == OP_CHECK_COMMIT;
      c2_commit <= c1_op == OP_COMMIT;
      c2_commit_i <= c1_op == OP_COMMIT_I;
      c2_sweep <= c1_op == OP_SWEEP;
      c2_ring_b <= c1_lane == 2'd1;
      c2_mark <= c1_good && (c1_op == OP_COMMIT || c1_op == OP_CHECK_COMMIT || c1_op == OP_COMMIT_I);
      c2_mark_a <= c1_good && (c1_op == OP_COMMIT || c1_op == OP_CHECK_COMMIT || c1_op == OP_COMMIT_I) && c1_lane != 2'd1;
      c2_mark_b <= c1_good && (c1_op == OP_COMMIT || c1_op == OP_CHECK_COMMIT || c1_op == OP_COMMIT_I) && c1_lane != 2'd0;
    end
  end

  // check collisions per ring lane
  // A check dropped for a collision leaves its bit set, and the lane's next op on the engine is the same
  // frame's commit, which then marks nothing even if a candidate has freed since the check.
  logic [1:0] check_collided;
  logic       commit_blocked;

  assign commit_blocked = c2_commit && check_collided[c2_ring_b];

  // c2 candidates
  logic [95:0] primary_entry;
  logic [95:0] alternative_entry;
  logic        mark;
  logic        mark_a;
  logic        mark_b;

  assign primary_entry = forward_primary ? c3_entry : read_row;
  assign alternative_entry = forward_alternative ? c3_entry : read_row_alt;
  assign mark = c2_mark && !commit_blocked;
  assign mark_a = c2_mark_a && !commit_blocked;
  assign mark_b = c2_mark_b && !commit_blocked;

  logic [95:0] primary_updated;
  logic        primary_held;
  logic        primary_match;
  logic        primary_seen_same;
  logic        primary_seen_other;
  logic        primary_create;
  logic        primary_shift;
  logic        primary_fresh;
  logic        primary_age_step;

  logic [95:0] alternative_updated;
  logic        alternative_held;
  logic        alternative_match;
  logic        alternative_seen_same;
  logic        alternative_seen_other;
  logic        alternative_create;
  logic        alternative_shift;
  logic        alternative_fresh;
  logic        alternative_age_step;

  ddq_seq_update u_primary_update (
    .entry_in(primary_entry),
    .at_alternative(1'b0),
    .sa(c2_sa),
    .seq(c2_seq),
    .seq_high_next(c2_seq_high_next),
    .seq_high_prev(c2_seq_high_prev),
    .ring_b(c2_ring_b),
    .mark(mark),
    .mark_a(mark_a),
    .mark_b(mark_b),
    .sweep(c2_sweep),
    .max_age(max_age),
    .entry_out(primary_updated),
    .held(primary_held),
    .match(primary_match),
    .seen_same(primary_seen_same),
    .seen_other(primary_seen_other),
    .create(primary_create),
    .shift(primary_shift),
    .fresh(primary_fresh),
    .age_step(primary_age_step)
  );

  ddq_seq_update u_alternative_update (
    .entry_in(alternative_entry),
    .at_alternative(1'b1),
    .sa(c2_sa),
    .seq(c2_seq),
    .seq_high_next(c2_seq_high_next),
    .seq_high_prev(c2_seq_high_prev),
    .ring_b(c2_ring_b),
    .mark(mark),
    .mark_a(mark_a),
    .mark_b(mark_b),
    .sweep(1'b0),
    .max_age(max_age),
    .entry_out(alternative_updated),
    .held(alternative_held),
    .match(alternative_match),
    .seen_same(alternative_seen_same),
    .seen_other(alternative_seen_other),
    .create(alternative_create),
    .shift(alternative_shift),
    .fresh(alternative_fresh),
    .age_step(alternative_age_step)
  );

  // candidate choice
  // The match comes first, then a free primary, then a free alternative. A sweep has only its primary.
  logic        collision;
  logic [95:0] updated;
  logic        seen_same;
  logic        seen_other;
  logic        create;
  logic        shift;
  logic        fresh;
  logic        age_step;

  assign use_alternative = !c2_sweep && !primary_match && (alternative_match || primary_held);
  assign collision = !c2_sweep && primary_held && !primary_match && alternative_held && !alternative_match;

  assign updated = use_alternative ? alternative_updated : primary_updated;
  assign seen_same = use_alternative ? alternative_seen_same : primary_seen_same;
  assign seen_other = use_alternative ? alternative_seen_other : primary_seen_other;
  assign create = use_alternative ? alternative_create : primary_create;
  assign shift = use_alternative ? alternative_shift : primary_shift;
  assign fresh = use_alternative ? alternative_fresh : primary_fresh;
  assign age_step = use_alternative ? alternative_age_step : primary_age_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_collided <= '0;
    end else if (c2_valid && c2_check) begin
      check_collided[c2_ring_b] <= collision;
    end
  end

  // c3 write-back
  // Every op but the check keeps its c3 slot, even when nothing changes, so the issue rule stays fixed.
  // Only the macros whose word changes are written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_slot <= 1'b0;
      c3_index <= '0;
      c3_write <= '0;
    end else if (clearing) begin
      c3_slot <= 1'b1;
      c3_index <= clear_index;
      c3_write <= 3'b111;
    end else begin
      c3_slot <= c2_writes;
      if (c2_valid) begin
        c3_index <= use_alternative ? c2_alternative : c2_index;
      end
      c3_write[0] <= c2_valid && create;
      c3_write[1] <= c2_valid && (create || shift || fresh || age_step);
      c3_write[2] <= c2_valid && (create || shift || fresh);
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      c3_entry <= '0;
    end else if (c2_valid) begin
      c3_entry <= updated;
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_lane <= '0;
      res_op <= '0;
      res_ring_fwd <= 1'b0;
      res_icopy_pending <= 1'b0;
      res_deliver_i <= 1'b0;
      res_to_rings <= 1'b0;
      res_seq <= '0;
      res_collision <= 1'b0;
      res_discard <= 1'b0;
      cnt_collision <= 1'b0;
    end else begin
      res_valid <= c2_valid && !c2_sweep;
      cnt_collision <= c2_valid && collision
                       && (c2_check || ((c2_commit && !commit_blocked || c2_check_commit || c2_commit_i) && c2_good));
      if (c2_valid && !c2_sweep) begin
        res_lane <= c2_lane;
        res_op <= c2_op;
        res_ring_fwd <= (c2_check || (c2_check_commit && c2_good)) && !collision && !seen_same;
        res_icopy_pending <= c2_check && !collision && !seen_same && !seen_other;
        res_deliver_i <= (c2_commit || c2_check_commit) && c2_good && !commit_blocked && !collision && !seen_same
                         && !seen_other;
        res_to_rings <= c2_commit_i && c2_good && !collision;
        res_seq <= c2_seq;
        res_collision <= collision;
        res_discard <= (c2_check || c2_check_commit) && seen_same;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= clearing || lane_take || sweep_take || c0_valid || c1_valid || c2_valid;
    end
  end

  // sweep work stays out of the busy that wakes the other regions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_busy <= 1'b1;
    end else begin
      frame_busy <= clearing || lane_take || (c0_valid && c0_op != OP_SWEEP) || (c1_valid && c1_op != OP_SWEEP)
                    || (c2_valid && !c2_sweep);
    end
  end

  // table macros
  logic        table_read;
  logic        table_read_alt;
  logic [8:0]  table_address;

  assign table_read = c0_valid;
  assign table_read_alt = c0_lookup;
  assign table_address = c3_slot ? c3_index : c0_index;

  ddq_sram_512x32 #(
    .READ_PORT(1'b1)
  ) u_seq0 (
    .clk(clk),
    .cs(table_read || c3_write[0]),
    .we(c3_slot),
    .wmask(4'hf),
    .addr(table_address),
    .wdata(c3_entry[95:64]),
    .rdata(read_data[95:64]),
    .read_cs(table_read_alt),
    .read_addr(c0_alternative),
    .read_rdata(read_data_alt[95:64])
  );

  ddq_sram_512x32 #(
    .READ_PORT(1'b1)
  ) u_seq1 (
    .clk(clk),
    .cs(table_read || c3_write[1]),
    .we(c3_slot),
    .wmask(4'hf),
    .addr(table_address),
    .wdata(c3_entry[63:32]),
    .rdata(read_data[63:32]),
    .read_cs(table_read_alt),
    .read_addr(c0_alternative),
    .read_rdata(read_data_alt[63:32])
  );

  ddq_sram_512x32 #(
    .READ_PORT(1'b1)
  ) u_seq2 (
    .clk(clk),
    .cs(table_read || c3_write[2]),
    .we(c3_slot),
    .wmask(4'hf),
    .addr(table_address),
    .wdata(c3_entry[31:0]),
    .rdata(read_data[31:0]),
    .read_cs(table_read_alt),
    .read_addr(c0_alternative),
    .read_rdata(read_data_alt[31:0])
  );

endmodule
