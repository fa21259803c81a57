module ddq_queue_manager (
  input  logic        clk,
  input  logic        rst_n,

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

  localparam int JOB_DEPTH = 8;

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

  always_comb begin
    refill = 1'b0;
    refill_lane = '0;
    for (int l = 2; l >= 0; l--) begin
      if (!spare_valid[l] && cell_head_valid[0]) begin
        refill = 1'b1;
        refill_lane = 2'(l);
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
      for (int l = 0; l < 3; l++) begin
        spare_valid[l] <= 1'b0;
        spare_cell[l] <= '0;
      end
    end else begin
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
  logic       desc_head_valid [2];
  logic [5:0] desc_head_index [2];
  logic [6:0] desc_free_count;

  ddq_free_map #(
    .ENTRIES(64),
    .GROUP(8),
    .DEPTH(4)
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
  logic [5:0]  d_next [64];
  logic [5:0]  d_prev [64];
  logic [7:0]  d_first [64];
  logic [1:0]  d_lane [64];
  logic [1:0]  d_kind [64];
  logic [15:0] d_seq [64];
  logic [5:0]  d_counted [64];
  logic        d_complete [64];
  logic [10:0] d_length [64];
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
  logic [8:0]  port_cells [3];
  logic [6:0]  port_descs [3];

  // release walk
  logic        push_valid [2];
  logic [7:0]  push_cell [2];
  logic [5:0]  push_count [2];
  logic [1:0]  push_amount [2];
  logic [3:0]  job_count;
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

  // event selection, a check result first, else one frame close
  logic        ev_check;
  logic [2:0]  close_ready;
  logic        ev_close;
  logic [1:0]  close_lane;
  logic [1:0]  close_first;
  logic        ev_valid;
  logic [1:0]  ev_lane;
  logic [1:0]  scan_lane;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      close_ready[l] = rec_open[l] && rec_end[l] && (rec_fin[l] || (l != 2 && rec_class[l] == CLASS_PLAIN));
    end
    ev_check = res_valid && res_op == OP_CHECK;
    ev_close = 1'b0;
    close_lane = '0;
    for (int k = 2; k >= 0; k--) begin
      scan_lane = (32'(close_first) + k >= 3) ? 2'(32'(close_first) + k - 3) : 2'(32'(close_first) + k);
      if (close_ready[scan_lane]) begin
        ev_close = !ev_check;
        close_lane = scan_lane;
      end
    end
    ev_valid = ev_check || ev_close;
    ev_lane = ev_check ? res_lane : close_lane;
  end

  // cell limit checks, one cycle ahead of the link
  // The room for a lane's frame on each port is registered to keep the adders off the event path,
  // so a link sees cell usage that is one cycle old.
  logic [2:0] room [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 3; p++) begin
        room[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 3; p++) begin
        for (int l = 0; l < 3; l++) begin
          room[p][l] <= (port_cells[p] + {3'd0, rec_cells[l]}) < {1'b0, cell_limit[p]};
        end
      end
    end
  end

  // decisions for the copies of the event frame
  logic [2:0]  ev_dest;
  logic [2:0]  ev_live;
  logic [2:0]  ev_linked;
  logic        ev_bad;
  logic [2:0]  want_link;
  logic [2:0]  want_ready;
  logic [1:0]  want_kind [3];
  logic [2:0]  ev_die;
  logic        mark_i;
  logic        unlink_i;
  logic        discard_i;
  logic [2:0]  link_ok;
  logic [5:0]  link_desc [3];
  logic [2:0]  limit_drop;
  logic        desc_short;
  logic        slot_used;
  logic        limit_ok;
  logic        pass;

  always_comb begin
    ev_dest = destinations(ev_lane);
    ev_live = rec_live[ev_lane] & ev_dest;
    ev_linked = rec_linked[ev_lane];
    ev_bad = rec_bad[ev_lane] || rec_trunc[ev_lane];
    want_link = '0;
    want_ready = '0;
    ev_die = '0;
    mark_i = 1'b0;
    unlink_i = 1'b0;
    discard_i = 1'b0;
    pass = 1'b0;
    for (int p = 0; p < 3; p++) begin
      want_kind[p] = KIND_FORWARD;
    end

    if (ev_check) begin
      for (int p = 0; p < 3; p++) begin
        if (ev_live[p] && !ev_linked[p]) begin
          if (p == 2) begin
            want_link[p] = res_icopy_pending;
            want_kind[p] = KIND_STRIP;
          end else begin
            want_link[p] = res_ring_fwd;
            want_ready[p] = 1'b1;
          end
          ev_die[p] = !want_link[p];
        end
      end
    end else if (ev_close) begin
      for (int p = 0; p < 3; p++) begin
        if (ev_live[p] && ev_linked[p] && p == 2 && ev_lane != 2'd2) begin
          if (rec_fin_deliver[ev_lane] && !ev_bad) begin
            mark_i = 1'b1;
          end else begin
            unlink_i = 1'b1;
            ev_die[p] = 1'b1;
            discard_i = !ev_bad && !rec_fin_collision[ev_lane];
          end
        end else if (ev_live[p] && !ev_linked[p]) begin
          if (ev_lane == 2'd2) begin
            pass = rec_fin_deliver[ev_lane];
            want_kind[p] = KIND_INSERT;
          end else if (p == 2) begin
            pass = (rec_class[ev_lane] == CLASS_PLAIN)
                   || (rec_class[ev_lane] == CLASS_PRP && rec_fin_deliver[ev_lane]);
          end else begin
            pass = rec_class[ev_lane] == CLASS_PRP && rec_fin_ring[ev_lane];
          end
          want_link[p] = pass && !ev_bad;
          want_ready[p] = 1'b1;
          ev_die[p] = !want_link[p];
        end
      end
    end

    // link attempts take the prefetched descriptors in port order
    link_ok = '0;
    limit_drop = '0;
    desc_short = 1'b0;
    slot_used = 1'b0;
    for (int p = 0; p < 3; p++) begin
      link_desc[p] = slot_used ? desc_head_index[1] : desc_head_index[0];
      limit_ok = room[p][ev_lane] && (port_descs[p] < {1'b0, desc_limit[p]});
      if (want_link[p]) begin
        if (!limit_ok) begin
          limit_drop[p] = 1'b1;
          ev_die[p] = 1'b1;
        end else if (!(slot_used ? desc_head_valid[1] : desc_head_valid[0])) begin
          desc_short = 1'b1;
          ev_die[p] = 1'b1;
        end else begin
          link_ok[p] = 1'b1;
          slot_used = 1'b1;
        end
      end
    end
    desc_pop = ones(link_ok);
  end

  // unlink neighbours
  logic [5:0] unlink_desc;
  logic [5:0] unlink_next;
  logic [5:0] unlink_prev;

  assign unlink_desc = rec_idesc[ev_lane];
  assign unlink_next = d_next[unlink_desc];
  assign unlink_prev = d_prev[unlink_desc];

  // egress ends, one per cycle
  logic [2:0]  end_accept;
  logic [1:0]  end_first;
  logic [1:0]  end_port;
  logic [5:0]  end_share [3];
  logic [2:0]  reserved;
  logic [4:0]  job_room;
  logic        end_found;

  always_comb begin
    reserved = '0;
    for (int l = 0; l < 3; l++) begin
      if (rec_open[l]) begin
        reserved = reserved + 3'd2 - {1'b0, rec_jobs[l]};
      end
    end
    job_room = 5'(JOB_DEPTH) - {1'b0, job_count} - {2'd0, reserved};
    end_accept = '0;
    end_found = 1'b0;
    for (int p = 0; p < 3; p++) begin
      end_share[p] = end_abort[p] ? svc_counted[p] - end_done_cells[p] : 6'd0;
    end
    for (int k = 0; k < 3; k++) begin
      end_port = (32'(end_first) + k >= 3) ? 2'(32'(end_first) + k - 3) : 2'(32'(end_first) + k);
      if (!end_found && end_valid[end_port] && svc_valid[end_port]
          && (end_share[end_port] == 6'd0 || job_room != 5'd0)) begin
        end_found = 1'b1;
        end_accept[end_port] = 1'b1;
      end
    end
    for (int p = 0; p < 3; p++) begin
      end_ready[p] = end_accept[p];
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
  logic       ev_push;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      live_next[l] = rec_live[l] & ~egress_die[l];
      linked_next[l] = rec_linked[l] & ~egress_die[l];
      if (ev_valid && ev_lane == 2'(l)) begin
        live_next[l] = live_next[l] & ~ev_die;
        linked_next[l] = (linked_next[l] | link_ok) & ~ev_die;
      end
    end
    ev_push = ev_valid && (ev_die != 3'd0) && (rec_cells[ev_lane] != 6'd0);
  end

  // walk jobs
  always_comb begin
    push_valid[0] = ev_push;
    push_cell[0] = rec_first[ev_lane];
    push_count[0] = rec_cells[ev_lane];
    push_amount[0] = ones(ev_die);
    push_valid[1] = 1'b0;
    push_cell[1] = '0;
    push_count[1] = '0;
    push_amount[1] = 2'd1;
    for (int p = 0; p < 3; p++) begin
      if (end_accept[p] && end_share[p] != 6'd0) begin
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

  assign leave_copies = ones(live_next[leave_lane]);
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
          rec_jobs[l] <= '0;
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
          if (ev_push && ev_lane == 2'(l)) begin
            rec_jobs[l] <= rec_jobs[l] + 2'd1;
          end
          if (res_valid && res_lane == 2'(l)
              && (res_op == OP_COMMIT || res_op == OP_CHECK_COMMIT || res_op == OP_COMMIT_I)) begin
            rec_fin[l] <= 1'b1;
            rec_fin_ring[l] <= res_ring_fwd;
            rec_fin_deliver[l] <= (res_op == OP_COMMIT_I) ? res_to_rings : res_deliver_i;
            rec_fin_collision[l] <= res_collision;
          end
          if (fe_valid[l]) begin
            rec_end[l] <= 1'b1;
            rec_bad[l] <= fe_bad[l];
            rec_trunc[l] <= rec_trunc[l] || fe_trunc[l];
            rec_class[l] <= fe_class[l];
            rec_seq[l] <= fe_seq[l];
          end
          if (ev_close && close_lane == 2'(l)) begin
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
    lane_free[0] = !rec_open[0] && ({1'b0, job_count} + {2'd0, reserved} + 5'd3 <= 5'(JOB_DEPTH));
    lane_free[1] = !rec_open[1] && ({1'b0, job_count} + {2'd0, reserved} + 5'd3
                   + (rec_open[0] ? 5'd0 : 5'd2) <= 5'(JOB_DEPTH));
    lane_free[2] = !rec_open[2] && ({1'b0, job_count} + {2'd0, reserved} + 5'd3
                   + (rec_open[0] ? 5'd0 : 5'd2) + (rec_open[1] ? 5'd0 : 5'd2) <= 5'(JOB_DEPTH));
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
    link_seq = ev_check ? res_seq : rec_seq[ev_lane];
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
      mark_hit[d] = mark_i && unlink_desc == 6'(d);
    end
  end

  // fields set at link
  always_ff @(posedge clk) begin
    for (int d = 0; d < 64; d++) begin
      if (link_hit[d]) begin
        d_first[d] <= link_first;
        d_lane[d] <= ev_lane;
        d_kind[d] <= want_kind[link_port[d]];
        d_seq[d] <= link_seq;
      end
    end
  end

  // fields that follow the writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 64; d++) begin
        d_counted[d] <= '0;
        d_complete[d] <= 1'b1;
        d_length[d] <= '0;
        d_ready[d] <= 1'b0;
      end
    end else begin
      for (int d = 0; d < 64; d++) begin
        if (link_hit[d]) begin
          d_counted[d] <= link_counted;
          d_complete[d] <= link_complete;
          d_length[d] <= link_length;
        end else if (leave_hit[d]) begin
          d_counted[d] <= leave_counted;
          d_complete[d] <= leave_last;
          if (leave_last) begin
            d_length[d] <= leave_length;
          end
        end
        if (link_hit[d]) begin
          d_ready[d] <= want_ready[link_port[d]];
        end else if (mark_hit[d]) begin
          d_ready[d] <= 1'b1;
        end
      end
    end
  end

  // list pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 64; d++) begin
        d_next[d] <= '0;
        d_prev[d] <= '0;
      end
    end else begin
      for (int d = 0; d < 64; d++) begin
        for (int p = 0; p < 3; p++) begin
          if (link_ok[p] && !list_empty[p] && list_tail[p] == 6'(d)) begin
            d_next[d] <= link_desc[p];
          end
          if (link_ok[p] && link_desc[p] == 6'(d)) begin
            d_prev[d] <= list_tail[p];
          end
        end
        if (unlink_i && list_head[2] != unlink_desc && unlink_prev == 6'(d)) begin
          d_next[d] <= unlink_next;
        end
        if (unlink_i && list_tail[2] != unlink_desc && unlink_next == 6'(d)) begin
          d_prev[d] <= unlink_prev;
        end
      end
    end
  end

  // takes wait while an event changes the same list
  logic [2:0] block;
  logic [2:0] take_ok;
  logic [2:0] head_change;
  logic [5:0] head_next [3];

  always_comb begin
    block = ev_valid ? destinations(ev_lane) : 3'b000;
    for (int p = 0; p < 3; p++) begin
      head_valid[p] = !list_empty[p] && head_loaded[p] && head_ready_reg[p] && !block[p] && !svc_valid[p];
      take_ok[p] = take[p] && head_valid[p];
      head_next[p] = d_next[list_head[p]];
      head_change[p] = take_ok[p] || link_ok[p] || (p == 2 && unlink_i && list_head[2] == unlink_desc);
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

  always_comb begin
    load_valid = 1'b0;
    load_port = '0;
    for (int p = 2; p >= 0; p--) begin
      if (!list_empty[p] && !head_loaded[p] && !head_change[p]) begin
        load_valid = 1'b1;
        load_port = 2'(p);
      end
    end
    load_desc = list_head[load_port];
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
          if (leave_hit[load_desc]) begin
            head_counted_reg[p] <= leave_counted;
            head_complete_reg[p] <= leave_last;
            head_length_reg[p] <= leave_last ? leave_length : d_length[load_desc];
          end else begin
            head_counted_reg[p] <= d_counted[load_desc];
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
        end
      end
    end
  end

  // copies in service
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
            svc_counted[p] <= head_counted_reg[p];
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 3; p++) begin
        port_cells[p] <= '0;
        port_descs[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 3; p++) begin
        port_cells[p] <= port_cells[p]
                         + {8'd0, leave_valid && live_next[leave_lane][p] && linked_next[leave_lane][p]}
                         + (link_ok[p] ? {3'd0, rec_cells[ev_lane]} : 9'd0)
                         - {8'd0, done_accept[p]}
                         - ((p == 2 && unlink_i) ? {3'd0, rec_cells[ev_lane]} : 9'd0)
                         - (end_accept[p] ? {3'd0, end_share[p]} : 9'd0);
        port_descs[p] <= port_descs[p]
                         + {6'd0, link_ok[p]}
                         - {6'd0, p == 2 && unlink_i}
                         - {6'd0, end_accept[p]};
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
      if (ev_close) begin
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
    end else begin
      for (int l = 0; l < 3; l++) begin
        rx_frames[l] <= ev_close && close_lane == 2'(l) && !rec_bad[l] && !rec_trunc[l];
        rx_bad[l] <= ev_close && close_lane == 2'(l) && rec_bad[l];
        drop_limit[l] <= limit_drop[l];
      end
      discard[0] <= res_valid && res_lane == 2'd0 && res_discard && (res_op == OP_CHECK || res_op == OP_CHECK_COMMIT);
      discard[1] <= res_valid && res_lane == 2'd1 && res_discard && (res_op == OP_CHECK || res_op == OP_CHECK_COMMIT);
      discard[2] <= discard_i;
      collision <= res_valid && res_collision && res_op != OP_COMMIT;
      no_buffer <= desc_short || (ev_close && rec_trunc[close_lane]);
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
              || walk_busy || res_valid;
    end
  end

endmodule
