module ddq_queue_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [5:0]  desc_limit [3],
  input  logic [7:0]  cell_limit [3],

  input  logic        res_valid,
  input  logic [1:0]  res_lane,
  input  logic [2:0]  res_op,
  input  logic        res_ring_fwd,
  input  logic        res_icopy_pending,
  input  logic        res_deliver_i,
  input  logic        res_to_rings,
  input  logic [15:0] res_seq,
  input  logic        res_collision,
  input  logic        res_discard,

  output logic        alloc_grant [3],
  output logic [7:0]  alloc_cell [3],
  output logic        alloc_none [3],
  input  logic        alloc_req [3],
  output logic        lane_free [3],
  output logic        store_stop [3],

  input  logic        fs_valid [3],
  input  logic        fs_stored [3],
  input  logic [7:0]  fs_cell [3],
  input  logic        fe_valid [3],
  input  logic        fe_bad [3],
  input  logic        fe_trunc [3],
  input  logic [1:0]  fe_class [3],
  input  logic [15:0] fe_seq [3],

  input  logic        leave_valid,
  input  logic [1:0]  leave_lane,
  input  logic [7:0]  leave_cell,
  input  logic        leave_last,
  input  logic [10:0] leave_length,

  output logic        head_valid [3],
  output logic [5:0]  head_desc [3],
  output logic [7:0]  head_first_cell [3],
  output logic [1:0]  head_lane [3],
  output logic [1:0]  head_kind [3],
  output logic [15:0] head_seq [3],
  output logic [10:0] head_length [3],
  output logic        head_complete [3],
  input  logic        take [3],
  output logic        svc_complete [3],
  output logic [5:0]  svc_counted [3],

  input  logic        cell_done_valid [3],
  input  logic [7:0]  cell_done_cell [3],
  output logic        cell_done_ready [3],

  input  logic        end_valid [3],
  input  logic        end_abort [3],
  input  logic [7:0]  end_cell [3],
  input  logic [5:0]  end_done_cells [3],
  output logic        end_ready [3],

  output logic        walk_lk_valid,
  output logic [7:0]  walk_lk_cell,
  input  logic        walk_lk_ready,
  input  logic [31:0] lk_data,

  output logic        rx_frames [3],
  output logic        rx_bad [3],
  output logic        discard [3],
  output logic        drop_limit [3],
  output logic        collision,
  output logic        no_buffer,
  output logic [8:0]  free_cells,
  output logic [6:0]  free_descs,
  output logic        busy
);

  localparam logic [2:0] OP_CHECK = 3'd1;
  localparam logic [2:0] OP_COMMIT = 3'd2;
  localparam logic [2:0] OP_CHECK_COMMIT = 3'd3;
  localparam logic [2:0] OP_COMMIT_I = 3'd4;

  localparam logic [1:0] CLASS_PLAIN = 2'd0;
  localparam logic [1:0] CLASS_PRP = 2'd2;

  localparam logic [1:0] KIND_FORWARD = 2'd0;
  localparam logic [1:0] KIND_STRIP = 2'd1;
  localparam logic [1:0] KIND_INSERT = 2'd2;

  localparam int JOB_DEPTH = 16;

  function automatic logic [2:0] destinations(input logic [1:0] lane);
    case (lane)
      2'd0: return 3'b110;
      2'd1: return 3'b101;
      default: return 3'b011;
    endcase
  endfunction

  function automatic logic [1:0] ones(input logic [2:0] bits);
    return {1'b0, bits[0]} + {1'b0, bits[1]} + {1'b0, bits[2]};
  endfunction

  // engine result register
  logic        result_valid;
  logic [1:0]  result_lane;
  logic [2:0]  result_op;
  logic        result_ring_fwd;
  logic        result_icopy_pending;
  logic        result_deliver_i;
  logic        result_to_rings;
  logic [15:0] result_seq;
  logic        result_collision;
  logic        result_discard;
  logic        result_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_lane <= '0;
      result_op <= '0;
      result_ring_fwd <= 1'b0;
      result_icopy_pending <= 1'b0;
      result_deliver_i <= 1'b0;
      result_to_rings <= 1'b0;
      result_seq <= '0;
      result_collision <= 1'b0;
      result_discard <= 1'b0;
      result_check <= 1'b0;
    end else begin
      result_valid <= res_valid;
      result_lane <= res_lane;
      result_op <= res_op;
      result_ring_fwd <= res_ring_fwd;
      result_icopy_pending <= res_icopy_pending;
      result_deliver_i <= res_deliver_i;
      result_to_rings <= res_to_rings;
      result_seq <= res_seq;
      result_collision <= res_collision;
      result_discard <= res_discard;
      result_check <= res_valid && res_op == OP_CHECK;
    end
  end

  // free cells and lane spares
  logic       cell_release_valid [2];
  logic [7:0] cell_release_index [2];
  logic [1:0] cell_pop;
  logic       cell_head_valid [2];
  logic [7:0] cell_head_index [2];
  logic [8:0] cell_free_count;
  logic       cell_map_empty;

  ddq_free_map #(
    .ENTRIES(256),
    .GROUP(16),
    .DEPTH(4)
  ) u_cell_map (
    .clk(clk),
    .rst_n(rst_n),
    .release_valid(cell_release_valid),
    .release_index(cell_release_index),
    .pop_count(cell_pop),
    .head_valid(cell_head_valid),
    .head_index(cell_head_index),
    .free_count(cell_free_count),
    .map_empty(cell_map_empty)
  );

  logic       spare_valid [3];
  logic [7:0] spare_cell [3];
  logic [1:0] refill_lane;
  logic       refill;
  logic [1:0] refill_first;
  logic [1:0] refill_scan;

  // lanes without a spare are refilled in turn, so a dry pool is shared
  always_comb begin
    refill = 1'b0;
    refill_lane = '0;
    for (int k = 2; k >= 0; k--) begin
      refill_scan = (32'(refill_first) + k >= 3) ? 2'(32'(refill_first) + k - 3) : 2'(32'(refill_first) + k);
      if (!spare_valid[refill_scan] && cell_head_valid[0]) begin
        refill = 1'b1;
        refill_lane = refill_scan;
      end
    end
    cell_pop = {1'b0, refill};
    for (int l = 0; l < 3; l++) begin
      alloc_grant[l] = spare_valid[l];
      alloc_cell[l] = spare_cell[l];
      alloc_none[l] = !spare_valid[l] && !cell_head_valid[0] && cell_map_empty;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_first <= '0;
      for (int l = 0; l < 3; l++) begin
        spare_valid[l] <= 1'b0;
        spare_cell[l] <= '0;
      end
    end else begin
      if (refill) begin
        refill_first <= (refill_lane == 2'd2) ? 2'd0 : refill_lane + 2'd1;
      end
      for (int l = 0; l < 3; l++) begin
        if (alloc_req[l]) begin
          spare_valid[l] <= 1'b0;
        end
        if (refill && refill_lane == 2'(l)) begin
          spare_valid[l] <= 1'b1;
          spare_cell[l] <= cell_head_index[0];
        end
      end
    end
  end

  // free descriptors
  logic       desc_release_valid [2];
  logic [5:0] desc_release_index [2];
  logic [1:0] desc_pop;
  logic       desc_head_valid [4];
  logic [5:0] desc_head_index [4];
  logic [6:0] desc_free_count;

  // Eight descriptors are prefetched because the three lanes can each link two copies in consecutive cycles,
  // while the map refills one a cycle and skips a cycle when it changes group.
  ddq_free_map #(
    .ENTRIES(64),
    .GROUP(8),
    .DEPTH(8),
    .HEADS(4)
  ) u_desc_map (
    .clk(clk),
    .rst_n(rst_n),
    .release_valid(desc_release_valid),
    .release_index(desc_release_index),
    .pop_count(desc_pop),
    .head_valid(desc_head_valid),
    .head_index(desc_head_index),
    .free_count(desc_free_count),
    .map_empty()
  );

  // frame records, one per lane
  logic        rec_open [3];
  logic [7:0]  rec_first [3];
  logic [5:0]  rec_cells [3];
  logic [2:0]  rec_live [3];
  logic [2:0]  rec_linked [3];
  logic [5:0]  rec_idesc [3];
  logic        rec_complete [3];
  logic [10:0] rec_length [3];
  logic        rec_fin [3];
  logic        rec_fin_ring [3];
  logic        rec_fin_deliver [3];
  logic        rec_fin_collision [3];
  logic        rec_end [3];
  logic        rec_bad [3];
  logic        rec_trunc [3];
  logic [1:0]  rec_class [3];
  logic [15:0] rec_seq [3];
  logic [1:0]  rec_jobs [3];

  // descriptors
  logic [63:0][5:0] d_next;
  logic [63:0][5:0] d_prev;
  logic [63:0][7:0] d_first;
  logic [63:0][1:0] d_lane;
  logic [63:0][1:0] d_kind;
  logic [63:0][15:0] d_seq;
  logic [63:0]      d_complete;
  logic [63:0][10:0] d_length;
  logic        d_ready [64];

  // lists and their heads
  logic        list_empty [3];
  logic [5:0]  list_head [3];
  logic [5:0]  list_tail [3];
  logic        head_loaded [3];
  logic [7:0]  head_first_reg [3];
  logic [1:0]  head_lane_reg [3];
  logic [1:0]  head_kind_reg [3];
  logic [15:0] head_seq_reg [3];
  logic [10:0] head_length_reg [3];
  logic        head_complete_reg [3];
  logic [5:0]  head_counted_reg [3];
  logic        head_ready_reg [3];

  // copies in service
  logic        svc_valid [3];
  logic [5:0]  svc_desc [3];
  logic [1:0]  svc_lane [3];

  // limits
  logic [8:0]  port_usage [3];
  logic [6:0]  port_desc_usage [3];

  // release walk
  logic        push_valid [2];
  logic [7:0]  push_cell [2];
  logic [5:0]  push_count [2];
  logic [1:0]  push_amount [2];
  logic [4:0]  job_count;
  logic        walk_dec_valid;
  logic [7:0]  walk_dec_cell;
  logic [1:0]  walk_dec_amount;
  logic        walk_dec_ready;
  logic        walk_busy;

  ddq_release_walk #(
    .DEPTH(JOB_DEPTH)
  ) u_walk (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push_valid(push_valid),
    .push_cell(push_cell),
    .push_count(push_count),
    .push_amount(push_amount),
    .job_count(job_count),
    .lk_valid(walk_lk_valid),
    .lk_cell(walk_lk_cell),
    .lk_ready(walk_lk_ready),
    .lk_data(lk_data),
    .dec_valid(walk_dec_valid),
    .dec_cell(walk_dec_cell),
    .dec_amount(walk_dec_amount),
    .dec_ready(walk_dec_ready),
    .busy(walk_busy)
  );

  // leave bus
  // Every descriptor of the leaving lane that is not complete belongs to the frame being
  // written, so one broadcast updates all of them.
  logic [5:0]  leave_counted;

  assign leave_counted = rec_cells[leave_lane] + 6'd1;

  // cells counted for the event frame, including a leave in this cycle
  logic [5:0]  ev_cells;

  // event being applied
  logic        ev_check;
  logic        ev_close;
  logic        ev_valid;
  logic [1:0]  ev_lane;
  logic [15:0] ev_seq;
  logic [2:0]  ev_die;
  logic        ev_push;
  logic        mark_i;
  logic        unlink_i;
  logic        discard_i;
  logic [2:0]  link_ok;
  logic [5:0]  link_desc [3];
  logic [2:0]  limit_drop;
  logic [1:0]  desc_short;
  logic [2:0]  want_ready;
  logic [1:0]  want_kind [3];

  // event selection, a check result first, else one frame close
  // The close is chosen a cycle ahead from registered flags. A chosen lane stays ready until it closes,
  // and the lane closing now is left out of the next choice.
  logic        choice_check;
  logic [2:0]  close_ready;
  logic        close_pick;
  logic [1:0]  close_pick_lane;
  logic        close_valid;
  logic        choice_close;
  logic [1:0]  close_lane;
  logic [1:0]  close_first;
  logic        choice_valid;
  logic [1:0]  choice_lane;
  logic [1:0]  scan_lane;

  always_comb begin
    choice_check = result_check;
    choice_close = close_valid && !choice_check && !(ev_valid && ev_lane == close_lane);
    choice_valid = choice_check || choice_close;
    choice_lane = choice_check ? result_lane : close_lane;
  end

  assign ev_cells = (leave_valid && leave_lane == ev_lane) ? leave_counted : rec_cells[ev_lane];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      close_ready[l] = rec_open[l] && rec_end[l] && (rec_fin[l] || (l != 2 && rec_class[l] == CLASS_PLAIN))
                       && !(choice_close && close_lane == 2'(l)) && !(ev_close && ev_lane == 2'(l));
    end
    close_pick = 1'b0;
    close_pick_lane = '0;
    for (int k = 2; k >= 0; k--) begin
      scan_lane = (32'(close_first) + k >= 3) ? 2'(32'(close_first) + k - 3) : 2'(32'(close_first) + k);
      if (close_ready[scan_lane]) begin
        close_pick = 1'b1;
        close_pick_lane = scan_lane;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_lane <= '0;
    end else begin
      close_valid <= close_pick;
      close_lane <= close_pick_lane;
    end
  end

  // limit checks against every copy already queued
  // A copy linked in the previous cycle and this cycle's leave are not yet in port_usage and
  // port_desc_usage, so they are added here and two copies queued close together each see the other.
  // Releases reach the usage two cycles late, which only errs towards a drop.
  // The linked copy's cells come from link_cells, registered with the decision, so the sums start
  // from flops without a lane multiplexer.
  logic [5:0] link_cells;
  logic [8:0] queued_cells [3];
  logic [1:0] leave_queued [3];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      queued_cells[p] = port_usage[p] + (link_ok[p] ? {3'd0, link_cells} : 9'd0);
      leave_queued[p] = {1'b0, leave_valid && rec_live[leave_lane][p] && rec_linked[leave_lane][p]}
                        + {1'b0, link_ok[p] && leave_valid && leave_lane == ev_lane};
    end
  end

  // The sum without the leave is compared for each number of cells the leave can add (0 to 3) and for
  // every lane that the choice can take. The leave and then the choice only select a result, which keeps
  // the adders off the paths from the writer's leave flops and from the event choice.
  logic [5:0] choice_cells;
  logic [9:0] lane_base [3][3];
  logic [3:0] lane_fits [3][3];
  logic [1:0] leave_adds [3][3];
  logic [2:0] lane_room [3];
  logic [2:0] room;
  logic [2:0] desc_room;

  always_comb begin
    choice_cells = rec_cells[choice_lane];
    for (int p = 0; p < 3; p++) begin
      for (int l = 0; l < 3; l++) begin
        lane_base[p][l] = 10'(queued_cells[p]) + 10'(rec_cells[l]);
        for (int k = 0; k < 4; k++) begin
          lane_fits[p][l][k] = lane_base[p][l] + 10'(k) < 10'(cell_limit[p]);
        end
        leave_adds[p][l] = {1'b0, rec_live[leave_lane][p] && rec_linked[leave_lane][p]}
                           + {1'b0, link_ok[p] && ev_lane == leave_lane} + {1'b0, leave_lane == 2'(l)};
        lane_room[p][l] = leave_valid ? lane_fits[p][l][leave_adds[p][l]] : lane_fits[p][l][0];
      end
      room[p] = lane_room[p][choice_lane];
      desc_room[p] = (port_desc_usage[p] + 7'(link_ok[p])) < {1'b0, desc_limit[p]};
    end
  end

  // descriptors offered to the decision
  // The links of the previous decision are taken from the map in this cycle, so the decision is offered
  // the two heads behind them. This keeps the map's next state off the decision path.
  logic       offered_valid [2];
  logic [5:0] offered_index [2];

  assign desc_pop = ones(link_ok);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      offered_valid[s] = desc_head_valid[32'(desc_pop) + s];
      offered_index[s] = desc_head_index[32'(desc_pop) + s];
    end
  end

  // decisions for the copies of the chosen frame
  logic [2:0]  choice_dest;
  logic [2:0]  choice_live;
  logic [2:0]  choice_linked;
  logic        choice_bad;
  logic [2:0]  choice_want;
  logic [2:0]  choice_ready;
  logic [1:0]  choice_kind [3];
  logic [2:0]  choice_die;
  logic        choice_mark;
  logic        choice_unlink;
  logic        choice_discard;
  logic [2:0]  choice_link;
  logic [5:0]  choice_desc [3];
  logic [2:0]  choice_drop;
  logic [1:0]  choice_short;
  logic        slot_used;
  logic        limit_ok;
  logic        pass;

  always_comb begin
    choice_dest = destinations(choice_lane);
    choice_live = rec_live[choice_lane] & choice_dest;
    choice_linked = rec_linked[choice_lane];
    choice_bad = rec_bad[choice_lane] || rec_trunc[choice_lane];
    choice_want = '0;
    choice_ready = '0;
    choice_die = '0;
    choice_mark = 1'b0;
    choice_unlink = 1'b0;
    choice_discard = 1'b0;
    pass = 1'b0;
    for (int p = 0; p < 3; p++) begin
      choice_kind[p] = KIND_FORWARD;
    end

    if (choice_check) begin
      for (int p = 0; p < 3; p++) begin
        if (choice_live[p] && !choice_linked[p]) begin
          if (p == 2) begin
            choice_want[p] = result_icopy_pending;
            choice_kind[p] = KIND_STRIP;
          end else begin
            choice_want[p] = result_ring_fwd;
            choice_ready[p] = 1'b1;
          end
          choice_die[p] = !choice_want[p];
        end
      end
    end else if (choice_close) begin
      for (int p = 0; p < 3; p++) begin
        if (choice_live[p] && choice_linked[p] && p == 2 && choice_lane != 2'd2) begin
          if (rec_fin_deliver[choice_lane] && !choice_bad) begin
            choice_mark = 1'b1;
          end else begin
            choice_unlink = 1'b1;
            choice_die[p] = 1'b1;
            choice_discard = !choice_bad && !rec_fin_collision[choice_lane];
          end
        end else if (choice_live[p] && !choice_linked[p]) begin
          if (choice_lane == 2'd2) begin
            pass = rec_fin_deliver[choice_lane];
            choice_kind[p] = KIND_INSERT;
          end else if (p == 2) begin
            pass = (rec_class[choice_lane] == CLASS_PLAIN)
                   || (rec_class[choice_lane] == CLASS_PRP && rec_fin_deliver[choice_lane]);
          end else begin
            pass = rec_class[choice_lane] == CLASS_PRP && rec_fin_ring[choice_lane];
          end
          choice_want[p] = pass && !choice_bad;
          choice_ready[p] = 1'b1;
          choice_die[p] = !choice_want[p];
        end
      end
    end

    // link attempts take the prefetched descriptors in port order
    choice_link = '0;
    choice_drop = '0;
    choice_short = '0;
    slot_used = 1'b0;
    for (int p = 0; p < 3; p++) begin
      choice_desc[p] = slot_used ? offered_index[1] : offered_index[0];
      limit_ok = room[p] && desc_room[p];
      if (choice_want[p]) begin
        if (!limit_ok) begin
          choice_drop[p] = 1'b1;
          choice_die[p] = 1'b1;
        end else if (!(slot_used ? offered_valid[1] : offered_valid[0])) begin
          choice_short = choice_short + 2'd1;
          choice_die[p] = 1'b1;
        end else begin
          choice_link[p] = 1'b1;
          slot_used = 1'b1;
        end
      end
    end
  end

  // registered decisions, applied in the next cycle
  // Events are decided in one cycle and applied in the next. A close waits while its lane has an event
  // being applied, so a decision never reads a frame record that is about to change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_check <= 1'b0;
      ev_close <= 1'b0;
      ev_valid <= 1'b0;
      ev_lane <= '0;
      ev_seq <= '0;
      ev_die <= '0;
      mark_i <= 1'b0;
      unlink_i <= 1'b0;
      discard_i <= 1'b0;
      link_ok <= '0;
      limit_drop <= '0;
      desc_short <= '0;
      want_ready <= '0;
      link_cells <= '0;
      for (int p = 0; p < 3; p++) begin
        link_desc[p] <= '0;
        want_kind[p] <= '0;
      end
    end else begin
      ev_check <= choice_check;
      ev_close <= choice_close;
      ev_valid <= choice_valid;
      ev_lane <= choice_lane;
      ev_seq <= result_seq;
      ev_die <= choice_die;
      mark_i <= choice_mark;
      unlink_i <= choice_unlink;
      discard_i <= choice_discard;
      link_ok <= choice_link;
      limit_drop <= choice_drop;
      desc_short <= choice_short;
      want_ready <= choice_ready;
      if (fs_valid[choice_lane]) begin
        link_cells <= '0;
      end else if (leave_valid && leave_lane == choice_lane) begin
        link_cells <= leave_counted;
      end else begin
        link_cells <= choice_cells;
      end
      for (int p = 0; p < 3; p++) begin
        link_desc[p] <= choice_desc[p];
        want_kind[p] <= choice_kind[p];
      end
    end
  end

  // unlink neighbours
  // The interlink descriptor of the closing lane is registered with the decision, one-hot as well, so the
  // pointer reads and the gate enables behind them start from flops. A close never shares its lane with
  // the event being applied, so the record cannot change in between.
  logic [5:0]  unlink_desc;
  logic [63:0] unlink_select;
  logic [5:0]  unlink_next;
  logic [5:0]  unlink_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unlink_desc <= '0;
      unlink_select <= '0;
    end else begin
      unlink_desc <= rec_idesc[choice_lane];
      for (int d = 0; d < 64; d++) begin
        unlink_select[d] <= rec_idesc[choice_lane] == 6'(d);
      end
    end
  end

  always_comb begin
    unlink_next = '0;
    unlink_prev = '0;
    for (int d = 0; d < 64; d++) begin
      unlink_next = unlink_next | (unlink_select[d] ? d_next[d] : 6'd0);
      unlink_prev = unlink_prev | (unlink_select[d] ? d_prev[d] : 6'd0);
    end
  end

  // egress ends, one per cycle
  logic [2:0]  end_accept;
  logic [1:0]  end_first;
  logic [1:0]  end_port;
  logic [5:0]  end_share [3];
  logic [2:0]  room_ok;
  logic        job_room_ok;
  logic        end_found;
  logic [2:0]  svc_leave;

  always_comb begin
    end_accept = '0;
    end_found = 1'b0;
    for (int p = 0; p < 3; p++) begin
      svc_leave[p] = leave_valid && svc_lane[p] == leave_lane && !svc_complete[p];
    end
    for (int p = 0; p < 3; p++) begin
      end_share[p] = end_abort[p] ? svc_counted[p] + {5'd0, svc_leave[p]} - end_done_cells[p] : 6'd0;
    end
    for (int k = 0; k < 3; k++) begin
      end_port = (32'(end_first) + k >= 3) ? 2'(32'(end_first) + k - 3) : 2'(32'(end_first) + k);
      if (!end_found && end_valid[end_port] && svc_valid[end_port]
          && (!end_abort[end_port] || job_room_ok)) begin
        end_found = 1'b1;
        end_accept[end_port] = 1'b1;
      end
    end
    for (int p = 0; p < 3; p++) begin
      end_ready[p] = end_accept[p];
    end
  end

  // room for an abort's walk, registered
  // An abort can wait and a receive lane cannot, so an abort is taken only while at most one job waits.
  // Aborts then hold at most three jobs, and a lane, which opens with up to seven waiting, still has room
  // beside them for the long jobs of all three lanes and the short ones walked first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_room_ok <= 1'b0;
    end else begin
      job_room_ok <= {1'b0, job_count} + {4'd0, ev_push} <= 6'd1;
    end
  end

  // egress deaths seen by the frame records
  logic [2:0] egress_die [3];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      egress_die[l] = '0;
    end
    for (int p = 0; p < 3; p++) begin
      if (end_accept[p] && end_abort[p] && !svc_complete[p]) begin
        egress_die[svc_lane[p]][p] = 1'b1;
      end
    end
  end

  // live copies after this cycle's deaths
  logic [2:0] live_next [3];
  logic [2:0] linked_next [3];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      live_next[l] = rec_live[l] & ~egress_die[l];
      linked_next[l] = rec_linked[l] & ~egress_die[l];
      if (ev_valid && ev_lane == 2'(l)) begin
        live_next[l] = live_next[l] & ~ev_die;
        linked_next[l] = (linked_next[l] | link_ok) & ~ev_die;
      end
    end
    ev_push = ev_valid && (ev_die != 3'd0);
  end

  // walk jobs
  always_comb begin
    push_valid[0] = ev_push;
    push_cell[0] = rec_first[ev_lane];
    push_count[0] = ev_cells;
    push_amount[0] = ones(ev_die);
    push_valid[1] = 1'b0;
    push_cell[1] = '0;
    push_count[1] = '0;
    push_amount[1] = 2'd1;
    for (int p = 0; p < 3; p++) begin
      if (end_accept[p] && end_abort[p]) begin
        push_valid[1] = 1'b1;
        push_cell[1] = end_cell[p];
        push_count[1] = end_share[p];
      end
    end
  end

  // decrement port, the walk first, then cell_done in turn
  logic       dec_valid;
  logic [7:0] dec_cell;
  logic [1:0] dec_amount;
  logic [2:0] done_accept;
  logic [1:0] done_first;
  logic [1:0] done_port;
  logic       done_found;

  always_comb begin
    walk_dec_ready = walk_dec_valid;
    dec_valid = walk_dec_valid;
    dec_cell = walk_dec_cell;
    dec_amount = walk_dec_amount;
    done_accept = '0;
    done_found = walk_dec_valid;
    for (int k = 0; k < 3; k++) begin
      done_port = (32'(done_first) + k >= 3) ? 2'(32'(done_first) + k - 3) : 2'(32'(done_first) + k);
      if (!done_found && cell_done_valid[done_port]) begin
        done_found = 1'b1;
        done_accept[done_port] = 1'b1;
        dec_valid = 1'b1;
        dec_cell = cell_done_cell[done_port];
        dec_amount = 2'd1;
      end
    end
    for (int p = 0; p < 3; p++) begin
      cell_done_ready[p] = done_accept[p];
    end
  end

  // copy counts per cell
  logic [1:0] cell_count [256];
  logic [1:0] leave_copies;
  logic [1:0] dec_before;

  // A leave counts the copies live before this cycle's deaths. A copy that dies in the same cycle
  // has the leaving cell added to its release walk instead, which keeps the decisions off this path.
  assign leave_copies = ones(rec_live[leave_lane]);
  assign dec_before = cell_count[dec_cell];

  always_comb begin
    cell_release_valid[0] = leave_valid && leave_copies == 2'd0;
    cell_release_index[0] = leave_cell;
    cell_release_valid[1] = dec_valid && dec_before == dec_amount;
    cell_release_index[1] = dec_cell;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 256; c++) begin
        cell_count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 256; c++) begin
        if (leave_valid && leave_cell == 8'(c)) begin
          cell_count[c] <= leave_copies;
        end else if (dec_valid && dec_cell == 8'(c)) begin
          cell_count[c] <= cell_count[c] - dec_amount;
        end
      end
    end
  end

  // frame records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 3; l++) begin
        rec_open[l] <= 1'b0;
        rec_first[l] <= '0;
        rec_cells[l] <= '0;
        rec_live[l] <= '0;
        rec_linked[l] <= '0;
        rec_idesc[l] <= '0;
        rec_complete[l] <= 1'b0;
        rec_length[l] <= '0;
        rec_fin[l] <= 1'b0;
        rec_fin_ring[l] <= 1'b0;
        rec_fin_deliver[l] <= 1'b0;
        rec_fin_collision[l] <= 1'b0;
        rec_end[l] <= 1'b0;
        rec_bad[l] <= 1'b0;
        rec_trunc[l] <= 1'b0;
        rec_class[l] <= '0;
        rec_seq[l] <= '0;
        rec_jobs[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 3; l++) begin
        if (fs_valid[l]) begin
          rec_open[l] <= 1'b1;
          rec_first[l] <= fs_cell[l];
          rec_cells[l] <= '0;
          rec_live[l] <= fs_stored[l] ? destinations(2'(l)) : 3'b000;
          rec_linked[l] <= '0;
          rec_complete[l] <= 1'b0;
          rec_fin[l] <= 1'b0;
          rec_end[l] <= 1'b0;
          rec_bad[l] <= 1'b0;
          rec_trunc[l] <= !fs_stored[l];
          // an interlink frame has no check, so it reserves only the job of its close
          rec_jobs[l] <= (l == 2) ? 2'd1 : 2'd0;
        end else begin
          rec_live[l] <= live_next[l];
          rec_linked[l] <= linked_next[l];
          if (leave_valid && leave_lane == 2'(l)) begin
            rec_cells[l] <= leave_counted;
            if (leave_last) begin
              rec_complete[l] <= 1'b1;
              rec_length[l] <= leave_length;
            end
          end
          if (ev_valid && ev_lane == 2'(l) && link_ok[2]) begin
            rec_idesc[l] <= link_desc[2];
          end
          // a check uses up its reservation whether or not it pushes a job
          if ((ev_push || ev_check) && ev_lane == 2'(l)) begin
            rec_jobs[l] <= rec_jobs[l] + 2'd1;
          end
          if (result_valid && result_lane == 2'(l)
              && (result_op == OP_COMMIT || result_op == OP_CHECK_COMMIT || result_op == OP_COMMIT_I)) begin
            rec_fin[l] <= 1'b1;
            rec_fin_ring[l] <= result_ring_fwd;
            rec_fin_deliver[l] <= (result_op == OP_COMMIT_I) ? result_to_rings : result_deliver_i;
            rec_fin_collision[l] <= result_collision;
          end
          if (fe_valid[l]) begin
            rec_end[l] <= 1'b1;
            rec_bad[l] <= fe_bad[l];
            rec_trunc[l] <= rec_trunc[l] || fe_trunc[l];
            rec_class[l] <= fe_class[l];
            rec_seq[l] <= fe_seq[l];
          end
          if (ev_close && ev_lane == 2'(l)) begin
            rec_open[l] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      store_stop[l] = rec_open[l] && rec_live[l] == 3'b000;
    end
    for (int l = 0; l < 3; l++) begin
      lane_free[l] = !rec_open[l] && room_ok[l];
    end
  end

  // walk room for a new frame, registered
  // The test is made a cycle early from flops, so it takes the worst case for the cycle between. Every
  // other closed lane may open in it and an abort may push one job. Closes and pushes now are exact.
  logic [2:0] open_after;
  logic [1:0] jobs_after [3];
  logic [5:0] held_after;
  logic [5:0] room_need [3];

  // The terms are summed in one expression, so that synthesis builds one adder tree instead of a chain.
  logic [1:0] share_after [3];
  logic [2:0] may_open [3];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      open_after[m] = rec_open[m] && !(ev_close && ev_lane == 2'(m));
      jobs_after[m] = rec_jobs[m] + {1'b0, ev_push && ev_lane == 2'(m)};
      share_after[m] = open_after[m] ? 2'd2 - jobs_after[m] : 2'd0;
    end
    held_after = {1'b0, job_count} + {5'd0, ev_push} + 6'd1
                 + {4'd0, share_after[0]} + {4'd0, share_after[1]} + {4'd0, share_after[2]};
    for (int l = 0; l < 3; l++) begin
      for (int m = 0; m < 3; m++) begin
        may_open[l][m] = (m != l) && (!rec_open[m] || (m < l && !open_after[m]));
      end
      room_need[l] = held_after + 6'd4 + {3'd0, ones(may_open[l]), 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_ok <= '0;
    end else begin
      for (int l = 0; l < 3; l++) begin
        room_ok[l] <= room_need[l] <= 6'(JOB_DEPTH);
      end
    end
  end

  // fields of a new copy
  logic        leave_here;
  logic [7:0]  link_first;
  logic [15:0] link_seq;
  logic [5:0]  link_counted;
  logic        link_complete;
  logic [10:0] link_length;

  always_comb begin
    leave_here = leave_valid && leave_lane == ev_lane;
    link_first = rec_first[ev_lane];
    link_seq = ev_check ? ev_seq : rec_seq[ev_lane];
    link_counted = rec_cells[ev_lane] + {5'd0, leave_here};
    link_complete = rec_complete[ev_lane] || (leave_here && leave_last);
    link_length = (leave_here && leave_last) ? leave_length : rec_length[ev_lane];
  end

  // descriptor fields
  logic [63:0] link_hit;
  logic [1:0]  link_port [64];
  logic [63:0] leave_hit;
  logic [63:0] mark_hit;

  always_comb begin
    for (int d = 0; d < 64; d++) begin
      link_hit[d] = 1'b0;
      link_port[d] = '0;
      for (int p = 0; p < 3; p++) begin
        if (link_ok[p] && link_desc[p] == 6'(d)) begin
          link_hit[d] = 1'b1;
          link_port[d] = 2'(p);
        end
      end
      leave_hit[d] = leave_valid && d_lane[d] == leave_lane && !d_complete[d];
      mark_hit[d] = mark_i && unlink_select[d];
    end
  end

  // descriptor fields behind gates, one for link and one for the frame's end
  logic [63:0] link_clock;
  logic [63:0] close_clock;
  logic [63:0] close_hit;

  for (genvar d = 0; d < 64; d++) begin : g_desc
    // the gate also opens in reset, so a reset held from power-up still clears the flags
    assign close_hit[d] = link_hit[d] || (leave_hit[d] && leave_last) || !rst_n;

    ddq_clock_gate u_link_gate (
      .clk(clk),
      .enable(link_hit[d]),
      .test_enable(test_mode),
      .gclk(link_clock[d])
    );

    ddq_clock_gate u_close_gate (
      .clk(clk),
      .enable(close_hit[d]),
      .test_enable(test_mode),
      .gclk(close_clock[d])
    );

    logic [7:0]  field_first;
    logic [1:0]  field_lane;
    logic [1:0]  field_kind;
    logic [15:0] field_seq;
    logic        field_complete;
    logic [10:0] field_length;

    always_ff @(posedge link_clock[d]) begin
      field_first <= link_first;
      field_lane <= ev_lane;
      field_kind <= want_kind[link_port[d]];
      field_seq <= link_seq;
    end

    always_ff @(posedge close_clock[d] or negedge rst_n) begin
      if (!rst_n) begin
        field_complete <= 1'b1;
        field_length <= '0;
      end else begin
        field_complete <= link_hit[d] ? link_complete : 1'b1;
        field_length <= link_hit[d] ? link_length : leave_length;
      end
    end

    assign d_first[d] = field_first;
    assign d_lane[d] = field_lane;
    assign d_kind[d] = field_kind;
    assign d_seq[d] = field_seq;
    assign d_complete[d] = field_complete;
    assign d_length[d] = field_length;
  end

  // ready flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 64; d++) begin
        d_ready[d] <= 1'b0;
      end
    end else begin
      for (int d = 0; d < 64; d++) begin
        if (link_hit[d]) begin
          d_ready[d] <= want_ready[link_port[d]];
        end else if (mark_hit[d]) begin
          d_ready[d] <= 1'b1;
        end
      end
    end
  end

  // list pointers, each behind its own gate
  logic [5:0] next_data [64];
  logic [5:0] prev_data [64];
  logic [63:0] next_write;
  logic [63:0] prev_write;

  always_comb begin
    for (int d = 0; d < 64; d++) begin
      next_write[d] = 1'b0;
      prev_write[d] = 1'b0;
      next_data[d] = unlink_next;
      prev_data[d] = unlink_prev;
      for (int p = 0; p < 3; p++) begin
        if (link_ok[p] && !list_empty[p] && list_tail[p] == 6'(d)) begin
          next_write[d] = 1'b1;
          next_data[d] = link_desc[p];
        end
        if (link_ok[p] && link_desc[p] == 6'(d)) begin
          prev_write[d] = 1'b1;
          prev_data[d] = list_tail[p];
        end
      end
      if (unlink_i && list_head[2] != unlink_desc && unlink_prev == 6'(d)) begin
        next_write[d] = 1'b1;
      end
      if (unlink_i && list_tail[2] != unlink_desc && unlink_next == 6'(d)) begin
        prev_write[d] = 1'b1;
      end
    end
  end

  for (genvar d = 0; d < 64; d++) begin : g_pointer
    logic next_clock;
    logic prev_clock;

    ddq_clock_gate u_next_gate (
      .clk(clk),
      .enable(next_write[d]),
      .test_enable(test_mode),
      .gclk(next_clock)
    );

    ddq_clock_gate u_prev_gate (
      .clk(clk),
      .enable(prev_write[d]),
      .test_enable(test_mode),
      .gclk(prev_clock)
    );

    logic [5:0] field_next;
    logic [5:0] field_prev;

    always_ff @(posedge next_clock) begin
      field_next <= next_data[d];
    end

    always_ff @(posedge prev_clock) begin
      field_prev <= prev_data[d];
    end

    assign d_next[d] = field_next;
    assign d_prev[d] = field_prev;
  end

  // takes wait while an event changes the same list
  logic [2:0] block;
  logic [2:0] take_ok;
  logic [5:0] head_next [3];

  always_comb begin
    block = ev_valid ? destinations(ev_lane) : 3'b000;
    for (int p = 0; p < 3; p++) begin
      head_valid[p] = !list_empty[p] && head_loaded[p] && head_ready_reg[p] && !block[p] && !svc_valid[p];
    end
  end

  // The successor of each head is held beside it, so a take reads no pointer array.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      take_ok[p] = take[p] && head_valid[p];
      head_desc[p] = list_head[p];
      head_first_cell[p] = head_first_reg[p];
      head_lane[p] = head_lane_reg[p];
      head_kind[p] = head_kind_reg[p];
      head_seq[p] = head_seq_reg[p];
      head_length[p] = head_length_reg[p];
      head_complete[p] = head_complete_reg[p];
    end
  end

  // one head load per cycle from the descriptor fields
  logic       load_valid;
  logic [1:0] load_port;
  logic [5:0] load_desc;
  // An incomplete head takes the cell count of its lane's open frame. A complete one gets its count
  // from the length when it is taken.
  logic [5:0] load_counted;

  // The port is chosen from flops alone, and a list that an event changes in this cycle only cancels the
  // load. This keeps the event lane off the wide descriptor multiplexers.
  logic       load_found;

  always_comb begin
    load_found = 1'b0;
    load_port = '0;
    for (int p = 2; p >= 0; p--) begin
      if (!list_empty[p] && !head_loaded[p]) begin
        load_found = 1'b1;
        load_port = 2'(p);
      end
    end
    load_valid = load_found && !block[load_port];
    load_desc = list_head[load_port];
    load_counted = rec_cells[d_lane[load_desc]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 3; p++) begin
        list_empty[p] <= 1'b1;
        list_head[p] <= '0;
        list_tail[p] <= '0;
        head_loaded[p] <= 1'b0;
        head_first_reg[p] <= '0;
        head_lane_reg[p] <= '0;
        head_kind_reg[p] <= '0;
        head_seq_reg[p] <= '0;
        head_length_reg[p] <= '0;
        head_complete_reg[p] <= 1'b0;
        head_counted_reg[p] <= '0;
        head_ready_reg[p] <= 1'b0;
        head_next[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 3; p++) begin
        if (head_loaded[p] && leave_valid && head_lane_reg[p] == leave_lane && !head_complete_reg[p]) begin
          head_counted_reg[p] <= leave_counted;
          head_complete_reg[p] <= leave_last;
          if (leave_last) begin
            head_length_reg[p] <= leave_length;
          end
        end
        if (head_loaded[p] && mark_i && list_head[p] == unlink_desc) begin
          head_ready_reg[p] <= 1'b1;
        end

        if (load_valid && load_port == 2'(p)) begin
          head_loaded[p] <= 1'b1;
          head_first_reg[p] <= d_first[load_desc];
          head_lane_reg[p] <= d_lane[load_desc];
          head_kind_reg[p] <= d_kind[load_desc];
          head_seq_reg[p] <= d_seq[load_desc];
          head_ready_reg[p] <= d_ready[load_desc] || mark_hit[load_desc];
          head_next[p] <= d_next[load_desc];
          if (leave_hit[load_desc]) begin
            head_counted_reg[p] <= leave_counted;
            head_complete_reg[p] <= leave_last;
            head_length_reg[p] <= leave_last ? leave_length : d_length[load_desc];
          end else begin
            head_counted_reg[p] <= load_counted;
            head_complete_reg[p] <= d_complete[load_desc];
            head_length_reg[p] <= d_length[load_desc];
          end
        end

        if (take_ok[p]) begin
          head_loaded[p] <= 1'b0;
          if (list_head[p] == list_tail[p]) begin
            list_empty[p] <= 1'b1;
          end else begin
            list_head[p] <= head_next[p];
          end
        end

        if (link_ok[p]) begin
          list_tail[p] <= link_desc[p];
          if (list_tail[p] == list_head[p]) begin
            head_next[p] <= link_desc[p];
          end
          if (list_empty[p]) begin
            list_empty[p] <= 1'b0;
            list_head[p] <= link_desc[p];
            head_loaded[p] <= 1'b1;
            head_first_reg[p] <= link_first;
            head_lane_reg[p] <= ev_lane;
            head_kind_reg[p] <= want_kind[p];
            head_seq_reg[p] <= link_seq;
            head_length_reg[p] <= link_length;
            head_complete_reg[p] <= link_complete;
            head_counted_reg[p] <= link_counted;
            head_ready_reg[p] <= want_ready[p];
          end
        end

        if (p == 2 && unlink_i) begin
          if (list_head[2] == unlink_desc && list_tail[2] == unlink_desc) begin
            list_empty[2] <= 1'b1;
            head_loaded[2] <= 1'b0;
          end else if (list_head[2] == unlink_desc) begin
            list_head[2] <= unlink_next;
            head_loaded[2] <= 1'b0;
          end else if (list_tail[2] == unlink_desc) begin
            list_tail[2] <= unlink_prev;
          end
          if (list_head[2] == unlink_prev && list_head[2] != unlink_desc) begin
            head_next[2] <= unlink_next;
          end
        end
      end
    end
  end

  // copies in service
  logic [5:0] head_cells [3];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      head_cells[p] = 6'((head_length_reg[p] + 11'd31) >> 5);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 3; p++) begin
        svc_valid[p] <= 1'b0;
        svc_desc[p] <= '0;
        svc_lane[p] <= '0;
        svc_complete[p] <= 1'b0;
        svc_counted[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 3; p++) begin
        if (take_ok[p]) begin
          svc_valid[p] <= 1'b1;
          svc_desc[p] <= list_head[p];
          svc_lane[p] <= head_lane_reg[p];
          if (leave_valid && head_lane_reg[p] == leave_lane && !head_complete_reg[p]) begin
            svc_complete[p] <= leave_last;
            svc_counted[p] <= leave_counted;
          end else begin
            svc_complete[p] <= head_complete_reg[p];
            svc_counted[p] <= head_complete_reg[p] ? head_cells[p] : head_counted_reg[p];
          end
        end else begin
          if (svc_valid[p] && leave_valid && svc_lane[p] == leave_lane && !svc_complete[p]) begin
            svc_complete[p] <= leave_last;
            svc_counted[p] <= leave_counted;
          end
          if (end_accept[p]) begin
            svc_valid[p] <= 1'b0;
          end
        end
      end
    end
  end

  // descriptor returns
  always_comb begin
    desc_release_valid[0] = unlink_i;
    desc_release_index[0] = unlink_desc;
    desc_release_valid[1] = 1'b0;
    desc_release_index[1] = '0;
    for (int p = 0; p < 3; p++) begin
      if (end_accept[p]) begin
        desc_release_valid[1] = 1'b1;
        desc_release_index[1] = svc_desc[p];
      end
    end
  end

  // per-port usage against the limits
  // Releases are registered and taken off a cycle later to keep the adders off the event path.
  logic       cells_done [3];
  logic [5:0] cells_unlinked [3];
  logic [5:0] cells_ended [3];
  logic [1:0] descs_removed [3];
  logic [8:0] usage_kept [3];
  logic [8:0] usage_next [3][3];

  // The leave only selects one of the sums, which are formed from flops.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      usage_kept[p] = queued_cells[p] - {8'd0, cells_done[p]} - {3'd0, cells_unlinked[p]} - {3'd0, cells_ended[p]};
      for (int k = 0; k < 3; k++) begin
        usage_next[p][k] = usage_kept[p] + 9'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 3; p++) begin
        cells_done[p] <= 1'b0;
        cells_unlinked[p] <= '0;
        cells_ended[p] <= '0;
        descs_removed[p] <= '0;
        port_usage[p] <= '0;
        port_desc_usage[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 3; p++) begin
        cells_done[p] <= done_accept[p];
        cells_unlinked[p] <= (p == 2 && unlink_i) ? ev_cells : 6'd0;
        cells_ended[p] <= end_accept[p] ? end_share[p] : 6'd0;
        descs_removed[p] <= {1'b0, p == 2 && unlink_i} + {1'b0, end_accept[p]};
        port_usage[p] <= usage_next[p][leave_queued[p]];
        port_desc_usage[p] <= port_desc_usage[p] + {6'd0, link_ok[p]} - {5'd0, descs_removed[p]};
      end
    end
  end

  // round-robin pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_first <= '0;
      end_first <= '0;
      done_first <= '0;
    end else begin
      if (choice_close) begin
        close_first <= (close_lane == 2'd2) ? 2'd0 : close_lane + 2'd1;
      end
      for (int p = 0; p < 3; p++) begin
        if (end_accept[p]) begin
          end_first <= (p == 2) ? 2'd0 : 2'(p + 1);
        end
        if (done_accept[p]) begin
          done_first <= (p == 2) ? 2'd0 : 2'(p + 1);
        end
      end
    end
  end

  // event counters
  // Both copies of a frame can miss a descriptor at one decision, and NO_BUFFER takes one pulse a cycle,
  // so the second count is held and given in a later cycle.
  logic [1:0] no_buffer_new;
  logic [2:0] no_buffer_owed;
  logic [2:0] no_buffer_total;

  assign no_buffer_new = (ev_close && rec_trunc[ev_lane]) ? 2'd1 : desc_short;
  assign no_buffer_total = no_buffer_owed + {1'b0, no_buffer_new};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 3; l++) begin
        rx_frames[l] <= 1'b0;
        rx_bad[l] <= 1'b0;
        discard[l] <= 1'b0;
        drop_limit[l] <= 1'b0;
      end
      collision <= 1'b0;
      no_buffer <= 1'b0;
      no_buffer_owed <= '0;
    end else begin
      for (int l = 0; l < 3; l++) begin
        rx_frames[l] <= ev_close && ev_lane == 2'(l) && !rec_bad[l] && !rec_trunc[l];
        rx_bad[l] <= ev_close && ev_lane == 2'(l) && rec_bad[l];
        drop_limit[l] <= limit_drop[l];
      end
      discard[0] <= result_valid && result_lane == 2'd0 && result_discard && (result_op == OP_CHECK || result_op == OP_CHECK_COMMIT);
      discard[1] <= result_valid && result_lane == 2'd1 && result_discard && (result_op == OP_CHECK || result_op == OP_CHECK_COMMIT);
      discard[2] <= discard_i;
      collision <= result_valid && result_collision && result_op != OP_COMMIT;
      no_buffer <= no_buffer_total != '0;
      no_buffer_owed <= (no_buffer_total != '0) ? no_buffer_total - 3'd1 : 3'd0;
    end
  end

  // status and activity
  logic [1:0] spares;

  assign spares = {1'b0, spare_valid[0]} + {1'b0, spare_valid[1]} + {1'b0, spare_valid[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_cells <= 9'd256;
      free_descs <= 7'd64;
      busy <= 1'b0;
    end else begin
      free_cells <= cell_free_count + {7'd0, spares};
      free_descs <= desc_free_count;
      busy <= rec_open[0] || rec_open[1] || rec_open[2]
              || !list_empty[0] || !list_empty[1] || !list_empty[2]
              || svc_valid[0] || svc_valid[1] || svc_valid[2]
              || walk_busy || result_valid;
    end
  end

endmodule
