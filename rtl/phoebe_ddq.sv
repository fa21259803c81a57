module phoebe_ddq #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic        clk_core,
  input  logic        clk_rxa,
  input  logic        clk_rxb,
  input  logic        clk_tx,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_rxa_n,
  input  logic        rst_rxb_n,
  input  logic        rst_tx_n,
  input  logic        rst_cfg_n,

  input  logic [15:0] rxa_tdata,
  input  logic [1:0]  rxa_tkeep,
  input  logic        rxa_tvalid,
  input  logic        rxa_tlast,
  input  logic        rxa_tuser,

  input  logic [15:0] rxb_tdata,
  input  logic [1:0]  rxb_tkeep,
  input  logic        rxb_tvalid,
  input  logic        rxb_tlast,
  input  logic        rxb_tuser,

  input  logic [15:0] rxi_tdata,
  input  logic [1:0]  rxi_tkeep,
  input  logic        rxi_tvalid,
  input  logic        rxi_tlast,
  input  logic        rxi_tuser,

  output logic [15:0] txa_tdata,
  output logic [1:0]  txa_tkeep,
  output logic        txa_tvalid,
  output logic        txa_tlast,
  output logic        txa_tuser,
  input  logic        txa_tready,

  output logic [15:0] txb_tdata,
  output logic [1:0]  txb_tkeep,
  output logic        txb_tvalid,
  output logic        txb_tlast,
  output logic        txb_tuser,
  input  logic        txb_tready,

  output logic [15:0] txi_tdata,
  output logic [1:0]  txi_tkeep,
  output logic        txi_tvalid,
  output logic        txi_tlast,
  output logic        txi_tuser,
  input  logic        txi_tready,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic rst_core_sync_n;
  logic rxa_in_reset;
  logic rxb_in_reset;
  logic tx_in_reset;
  logic cfg_in_reset;
  logic rst_rxa_sync_n;
  logic core_in_reset_rxa;
  logic rst_rxb_sync_n;
  logic core_in_reset_rxb;
  logic rst_tx_sync_n;
  logic core_in_reset_tx;
  logic rst_cfg_sync_n;
  logic core_in_reset_cfg;

  ddq_reset_control u_reset (
    .clk_core(clk_core),
    .clk_rxa(clk_rxa),
    .clk_rxb(clk_rxb),
    .clk_tx(clk_tx),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_rxa_n(rst_rxa_n),
    .rst_rxb_n(rst_rxb_n),
    .rst_tx_n(rst_tx_n),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_core_sync_n(rst_core_sync_n),
    .rxa_in_reset(rxa_in_reset),
    .rxb_in_reset(rxb_in_reset),
    .tx_in_reset(tx_in_reset),
    .cfg_in_reset(cfg_in_reset),
    .rst_rxa_sync_n(rst_rxa_sync_n),
    .core_in_reset_rxa(core_in_reset_rxa),
    .rst_rxb_sync_n(rst_rxb_sync_n),
    .core_in_reset_rxb(core_in_reset_rxb),
    .rst_tx_sync_n(rst_tx_sync_n),
    .core_in_reset_tx(core_in_reset_tx),
    .rst_cfg_sync_n(rst_cfg_sync_n),
    .core_in_reset_cfg(core_in_reset_cfg)
  );

  // clocks
  logic       clk_free;
  logic       gclk_ingress;
  logic       gclk_seq;
  logic       gclk_buffer;
  logic       gclk_queue;
  logic       gclk_egress;
  logic [2:0] ingress_wake;
  logic [2:0] frame_open;
  logic [2:0] parser_busy;
  logic       seq_busy;
  logic       seq_frame_busy;
  logic       writer_busy;
  logic       buffer_busy;
  logic       queue_busy;
  logic [2:0] egress_busy;
  logic       register_busy;
  logic       wake_sweep;
  logic       clear_done;

  ddq_clock_control u_clocks (
    .clk_core(clk_core),
    .rst_n(rst_core_sync_n),
    .test_mode(test_mode),
    .ingress_wake(ingress_wake),
    .frame_open(frame_open),
    .parser_busy(parser_busy),
    .seq_busy(seq_busy),
    .seq_frame_busy(seq_frame_busy),
    .writer_busy(writer_busy),
    .buffer_busy(buffer_busy),
    .queue_busy(queue_busy),
    .egress_busy(egress_busy),
    .register_busy(register_busy),
    .wake_sweep(wake_sweep),
    .clear_done(clear_done),
    .clk_free(clk_free),
    .gclk_ingress(gclk_ingress),
    .gclk_seq(gclk_seq),
    .gclk_buffer(gclk_buffer),
    .gclk_queue(gclk_queue),
    .gclk_egress(gclk_egress)
  );

  // ingress FIFOs
  logic        ing_valid [3];
  logic [15:0] ing_data [3];
  logic        ing_last [3];
  logic        ing_bad [3];
  logic        ing_onebyte [3];
  logic        ing_abort [3];
  logic        ing_ready [3];
  logic        ingress_drop [3];
  logic        ingress_timeout [3];

  ddq_ingress #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_ingress_a (
    .clk_rx(clk_rxa),
    .test_mode(test_mode),
    .rst_rx_sync_n(rst_rxa_sync_n),
    .core_in_reset_rx(core_in_reset_rxa),
    .rx_tdata(rxa_tdata),
    .rx_tkeep(rxa_tkeep),
    .rx_tvalid(rxa_tvalid),
    .rx_tlast(rxa_tlast),
    .rx_tuser(rxa_tuser),
    .clk_free(clk_free),
    .gclk(gclk_ingress),
    .rst_core_sync_n(rst_core_sync_n),
    .rx_in_reset(rxa_in_reset),
    .table_ready(clear_done),
    .out_valid(ing_valid[0]),
    .out_data(ing_data[0]),
    .out_last(ing_last[0]),
    .out_bad(ing_bad[0]),
    .out_onebyte(ing_onebyte[0]),
    .out_abort(ing_abort[0]),
    .out_ready(ing_ready[0]),
    .frame_open(frame_open[0]),
    .fifo_not_empty(),
    .wake(ingress_wake[0]),
    .ingress_drop(ingress_drop[0]),
    .ingress_timeout(ingress_timeout[0])
  );

  ddq_ingress #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_ingress_b (
    .clk_rx(clk_rxb),
    .test_mode(test_mode),
    .rst_rx_sync_n(rst_rxb_sync_n),
    .core_in_reset_rx(core_in_reset_rxb),
    .rx_tdata(rxb_tdata),
    .rx_tkeep(rxb_tkeep),
    .rx_tvalid(rxb_tvalid),
    .rx_tlast(rxb_tlast),
    .rx_tuser(rxb_tuser),
    .clk_free(clk_free),
    .gclk(gclk_ingress),
    .rst_core_sync_n(rst_core_sync_n),
    .rx_in_reset(rxb_in_reset),
    .table_ready(clear_done),
    .out_valid(ing_valid[1]),
    .out_data(ing_data[1]),
    .out_last(ing_last[1]),
    .out_bad(ing_bad[1]),
    .out_onebyte(ing_onebyte[1]),
    .out_abort(ing_abort[1]),
    .out_ready(ing_ready[1]),
    .frame_open(frame_open[1]),
    .fifo_not_empty(),
    .wake(ingress_wake[1]),
    .ingress_drop(ingress_drop[1]),
    .ingress_timeout(ingress_timeout[1])
  );

  // the interlink receive side runs on the transmit clock
  ddq_ingress #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_ingress_i (
    .clk_rx(clk_tx),
    .test_mode(test_mode),
    .rst_rx_sync_n(rst_tx_sync_n),
    .core_in_reset_rx(core_in_reset_tx),
    .rx_tdata(rxi_tdata),
    .rx_tkeep(rxi_tkeep),
    .rx_tvalid(rxi_tvalid),
    .rx_tlast(rxi_tlast),
    .rx_tuser(rxi_tuser),
    .clk_free(clk_free),
    .gclk(gclk_ingress),
    .rst_core_sync_n(rst_core_sync_n),
    .rx_in_reset(tx_in_reset),
    .table_ready(clear_done),
    .out_valid(ing_valid[2]),
    .out_data(ing_data[2]),
    .out_last(ing_last[2]),
    .out_bad(ing_bad[2]),
    .out_onebyte(ing_onebyte[2]),
    .out_abort(ing_abort[2]),
    .out_ready(ing_ready[2]),
    .frame_open(frame_open[2]),
    .fifo_not_empty(),
    .wake(ingress_wake[2]),
    .ingress_drop(ingress_drop[2]),
    .ingress_timeout(ingress_timeout[2])
  );

  // parsers
  logic        hw_valid [3];
  logic [15:0] hw_data [3];
  logic        hw_last [3];
  logic        hw_onebyte [3];
  logic        hw_bad [3];
  logic        hw_first [3];
  logic        hw_ready [3];
  logic [1:0]  fr_class [3];
  logic [15:0] fr_seq [3];
  logic        fe_trunc [3];
  logic        req_valid [3];
  logic        req_ready [3];
  logic [2:0]  req_op [3];
  logic [8:0]  req_index [3];
  logic [47:0] req_sa [3];
  logic [15:0] req_seq [3];
  logic        req_good [3];
  logic [1:0]  req_lane [3];
  logic [2:0]  accept;
  logic [15:0] il_seq;
  logic        il_seq_next;
  logic        rx_drop [3];

  ddq_parser #(
    .LANE(0)
  ) u_parser_a (
    .clk(gclk_ingress),
    .rst_n(rst_core_sync_n),
    .enable(accept[0]),
    .in_valid(ing_valid[0]),
    .in_data(ing_data[0]),
    .in_last(ing_last[0]),
    .in_bad(ing_bad[0]),
    .in_onebyte(ing_onebyte[0]),
    .in_abort(ing_abort[0]),
    .in_ready(ing_ready[0]),
    .hw_valid(hw_valid[0]),
    .hw_data(hw_data[0]),
    .hw_last(hw_last[0]),
    .hw_onebyte(hw_onebyte[0]),
    .hw_bad(hw_bad[0]),
    .hw_first(hw_first[0]),
    .hw_ready(hw_ready[0]),
    .store_truncated(fe_trunc[0]),
    .fr_class(fr_class[0]),
    .fr_seq(fr_seq[0]),
    .fr_length(),
    .req_valid(req_valid[0]),
    .req_ready(req_ready[0]),
    .req_op(req_op[0]),
    .req_index(req_index[0]),
    .req_sa(req_sa[0]),
    .req_seq(req_seq[0]),
    .req_good(req_good[0]),
    .req_lane(req_lane[0]),
    .il_seq(il_seq),
    .il_seq_next(),
    .ingress_drop(ingress_drop[0]),
    .cnt_rx_drop(rx_drop[0]),
    .busy(parser_busy[0])
  );

  ddq_parser #(
    .LANE(1)
  ) u_parser_b (
    .clk(gclk_ingress),
    .rst_n(rst_core_sync_n),
    .enable(accept[1]),
    .in_valid(ing_valid[1]),
    .in_data(ing_data[1]),
    .in_last(ing_last[1]),
    .in_bad(ing_bad[1]),
    .in_onebyte(ing_onebyte[1]),
    .in_abort(ing_abort[1]),
    .in_ready(ing_ready[1]),
    .hw_valid(hw_valid[1]),
    .hw_data(hw_data[1]),
    .hw_last(hw_last[1]),
    .hw_onebyte(hw_onebyte[1]),
    .hw_bad(hw_bad[1]),
    .hw_first(hw_first[1]),
    .hw_ready(hw_ready[1]),
    .store_truncated(fe_trunc[1]),
    .fr_class(fr_class[1]),
    .fr_seq(fr_seq[1]),
    .fr_length(),
    .req_valid(req_valid[1]),
    .req_ready(req_ready[1]),
    .req_op(req_op[1]),
    .req_index(req_index[1]),
    .req_sa(req_sa[1]),
    .req_seq(req_seq[1]),
    .req_good(req_good[1]),
    .req_lane(req_lane[1]),
    .il_seq(il_seq),
    .il_seq_next(),
    .ingress_drop(ingress_drop[1]),
    .cnt_rx_drop(rx_drop[1]),
    .busy(parser_busy[1])
  );

  ddq_parser #(
    .LANE(2)
  ) u_parser_i (
    .clk(gclk_ingress),
    .rst_n(rst_core_sync_n),
    .enable(accept[2]),
    .in_valid(ing_valid[2]),
    .in_data(ing_data[2]),
    .in_last(ing_last[2]),
    .in_bad(ing_bad[2]),
    .in_onebyte(ing_onebyte[2]),
    .in_abort(ing_abort[2]),
    .in_ready(ing_ready[2]),
    .hw_valid(hw_valid[2]),
    .hw_data(hw_data[2]),
    .hw_last(hw_last[2]),
    .hw_onebyte(hw_onebyte[2]),
    .hw_bad(hw_bad[2]),
    .hw_first(hw_first[2]),
    .hw_ready(hw_ready[2]),
    .store_truncated(fe_trunc[2]),
    .fr_class(fr_class[2]),
    .fr_seq(fr_seq[2]),
    .fr_length(),
    .req_valid(req_valid[2]),
    .req_ready(req_ready[2]),
    .req_op(req_op[2]),
    .req_index(req_index[2]),
    .req_sa(req_sa[2]),
    .req_seq(req_seq[2]),
    .req_good(req_good[2]),
    .req_lane(req_lane[2]),
    .il_seq(il_seq),
    .il_seq_next(il_seq_next),
    .ingress_drop(ingress_drop[2]),
    .cnt_rx_drop(rx_drop[2]),
    .busy(parser_busy[2])
  );

  // sequence table
  logic        res_valid;
  logic [1:0]  res_lane;
  logic [2:0]  res_op;
  logic        res_ring_fwd;
  logic        res_icopy_pending;
  logic        res_deliver_i;
  logic        res_to_rings;
  logic [15:0] res_seq;
  logic        res_collision;
  logic        res_discard;
  logic [15:0] sweep_interval;
  logic [2:0]  max_age;
  logic        collision;

  ddq_seq_engine u_seq (
    .clk(gclk_seq),
    .clk_free(clk_free),
    .rst_n(rst_core_sync_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_index(req_index),
    .req_sa(req_sa),
    .req_seq(req_seq),
    .req_good(req_good),
    .req_lane(req_lane),
    .res_valid(res_valid),
    .res_lane(res_lane),
    .res_op(res_op),
    .res_ring_fwd(res_ring_fwd),
    .res_icopy_pending(res_icopy_pending),
    .res_deliver_i(res_deliver_i),
    .res_to_rings(res_to_rings),
    .res_seq(res_seq),
    .res_collision(res_collision),
    .res_discard(res_discard),
    .sweep_interval(sweep_interval),
    .max_age(max_age),
    .clear_done(clear_done),
    .busy(seq_busy),
    .frame_busy(seq_frame_busy),
    .wake_sweep(wake_sweep),
    .cnt_collision(collision)
  );

  // cell writer
  logic        alloc_grant [3];
  logic [7:0]  alloc_cell [3];
  logic        alloc_none [3];
  logic        alloc_req [3];
  logic        lane_free [3];
  logic        store_stop [3];
  logic        fs_valid [3];
  logic        fs_stored [3];
  logic [7:0]  fs_cell [3];
  logic        fe_valid [3];
  logic        fe_bad [3];
  logic [1:0]  fe_class [3];
  logic [15:0] fe_seq [3];
  logic        leave_valid;
  logic [1:0]  leave_lane;
  logic [7:0]  leave_cell;
  logic        leave_last;
  logic [10:0] leave_length;
  logic        bank_we [4];
  logic [8:0]  bank_waddr [4];
  logic [31:0] bank_wdata [4];
  logic        link_we;
  logic [7:0]  link_wcell;
  logic [31:0] link_wdata;
  logic [9:0]  prog_hw [3];

  ddq_cell_writer u_writer (
    .clk(gclk_buffer),
    .rst_n(rst_core_sync_n),
    .hw_valid(hw_valid),
    .hw_data(hw_data),
    .hw_last(hw_last),
    .hw_onebyte(hw_onebyte),
    .hw_bad(hw_bad),
    .hw_first(hw_first),
    .hw_ready(hw_ready),
    .fr_class(fr_class),
    .fr_seq(fr_seq),
    .alloc_grant(alloc_grant),
    .alloc_cell(alloc_cell),
    .alloc_none(alloc_none),
    .alloc_req(alloc_req),
    .lane_free(lane_free),
    .store_stop(store_stop),
    .fs_valid(fs_valid),
    .fs_stored(fs_stored),
    .fs_cell(fs_cell),
    .fe_valid(fe_valid),
    .fe_bad(fe_bad),
    .fe_trunc(fe_trunc),
    .fe_class(fe_class),
    .fe_seq(fe_seq),
    .leave_valid(leave_valid),
    .leave_lane(leave_lane),
    .leave_cell(leave_cell),
    .leave_last(leave_last),
    .leave_length(leave_length),
    .bank_we(bank_we),
    .bank_waddr(bank_waddr),
    .bank_wdata(bank_wdata),
    .link_we(link_we),
    .link_wcell(link_wcell),
    .link_wdata(link_wdata),
    .prog_hw(prog_hw),
    .prog_open(),
    .busy(writer_busy)
  );

  // banks and link table
  logic        rd_valid [3];
  logic [1:0]  rd_bank [3];
  logic [8:0]  rd_addr [3];
  logic        rd_ready [3];
  logic [31:0] rd_data [4];
  logic        walk_lk_valid;
  logic [7:0]  walk_lk_cell;
  logic        walk_lk_ready;
  logic        lk_valid [3];
  logic [7:0]  lk_cell [3];
  logic        lk_ready [3];
  logic [31:0] lk_data;

  ddq_buffer u_buffer (
    .clk(gclk_buffer),
    .rst_n(rst_core_sync_n),
    .bank_we(bank_we),
    .bank_waddr(bank_waddr),
    .bank_wdata(bank_wdata),
    .link_we(link_we),
    .link_wcell(link_wcell),
    .link_wdata(link_wdata),
    .rd_valid(rd_valid),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_owner(),
    .rd_data_valid(),
    .walk_lk_valid(walk_lk_valid),
    .walk_lk_cell(walk_lk_cell),
    .walk_lk_ready(walk_lk_ready),
    .lk_valid(lk_valid),
    .lk_cell(lk_cell),
    .lk_ready(lk_ready),
    .lk_data(lk_data),
    .lk_owner(),
    .lk_data_valid(),
    .busy(buffer_busy)
  );

  // queue manager
  logic        head_valid [3];
  logic [5:0]  head_desc [3];
  logic [7:0]  head_first_cell [3];
  logic [1:0]  head_lane [3];
  logic [1:0]  head_kind [3];
  logic [15:0] head_seq [3];
  logic [10:0] head_length [3];
  logic        head_complete [3];
  logic        take [3];
  logic        svc_complete [3];
  logic        cell_done_valid [3];
  logic [7:0]  cell_done_cell [3];
  logic        cell_done_ready [3];
  logic        end_valid [3];
  logic        end_abort [3];
  logic [7:0]  end_cell [3];
  logic [5:0]  end_done_cells [3];
  logic        end_ready [3];
  logic [5:0]  desc_limit [3];
  logic [7:0]  cell_limit [3];
  logic        rx_frames [3];
  logic        rx_bad [3];
  logic        discard [3];
  logic        drop_limit [3];
  logic        no_buffer;
  logic [8:0]  free_cells;
  logic [6:0]  free_descs;

  ddq_queue_manager u_queue (
    .clk(gclk_queue),
    .rst_n(rst_core_sync_n),
    .test_mode(test_mode),
    .desc_limit(desc_limit),
    .cell_limit(cell_limit),
    .res_valid(res_valid),
    .res_lane(res_lane),
    .res_op(res_op),
    .res_ring_fwd(res_ring_fwd),
    .res_icopy_pending(res_icopy_pending),
    .res_deliver_i(res_deliver_i),
    .res_to_rings(res_to_rings),
    .res_seq(res_seq),
    .res_collision(res_collision),
    .res_discard(res_discard),
    .alloc_grant(alloc_grant),
    .alloc_cell(alloc_cell),
    .alloc_none(alloc_none),
    .alloc_req(alloc_req),
    .lane_free(lane_free),
    .store_stop(store_stop),
    .fs_valid(fs_valid),
    .fs_stored(fs_stored),
    .fs_cell(fs_cell),
    .fe_valid(fe_valid),
    .fe_bad(fe_bad),
    .fe_trunc(fe_trunc),
    .fe_class(fe_class),
    .fe_seq(fe_seq),
    .leave_valid(leave_valid),
    .leave_lane(leave_lane),
    .leave_cell(leave_cell),
    .leave_last(leave_last),
    .leave_length(leave_length),
    .head_valid(head_valid),
    .head_desc(head_desc),
    .head_first_cell(head_first_cell),
    .head_lane(head_lane),
    .head_kind(head_kind),
    .head_seq(head_seq),
    .head_length(head_length),
    .head_complete(head_complete),
    .take(take),
    .svc_complete(svc_complete),
    .svc_counted(),
    .cell_done_valid(cell_done_valid),
    .cell_done_cell(cell_done_cell),
    .cell_done_ready(cell_done_ready),
    .end_valid(end_valid),
    .end_abort(end_abort),
    .end_cell(end_cell),
    .end_done_cells(end_done_cells),
    .end_ready(end_ready),
    .walk_lk_valid(walk_lk_valid),
    .walk_lk_cell(walk_lk_cell),
    .walk_lk_ready(walk_lk_ready),
    .lk_data(lk_data),
    .rx_frames(rx_frames),
    .rx_bad(rx_bad),
    .discard(discard),
    .drop_limit(drop_limit),
    // collisions are counted by the engine
    .collision(),
    .no_buffer(no_buffer),
    .free_cells(free_cells),
    .free_descs(free_descs),
    .busy(queue_busy)
  );

  // egress
  logic [2:0][9:0]  prog_hw_packed;
  logic [3:0][31:0] rd_data_packed;
  logic             tx_frames [3];
  logic             tx_abort [3];

  // packed copies for the egress ports
  for (genvar lane = 0; lane < 3; lane++) begin : g_prog_hw
    assign prog_hw_packed[lane] = prog_hw[lane];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_rd_data
    assign rd_data_packed[bank] = rd_data[bank];
  end

  ddq_egress #(
    .PORT(0),
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_egress_a (
    .clk(gclk_egress),
    .test_mode(test_mode),
    .rst_n(rst_core_sync_n),
    .tx_in_reset(tx_in_reset),
    .head_valid(head_valid[0]),
    .head_desc(head_desc[0]),
    .head_first_cell(head_first_cell[0]),
    .head_lane(head_lane[0]),
    .head_kind(head_kind[0]),
    .head_seq(head_seq[0]),
    .head_length(head_length[0]),
    .head_complete(head_complete[0]),
    .take(take[0]),
    .svc_complete(svc_complete[0]),
    .cell_done_valid(cell_done_valid[0]),
    .cell_done_cell(cell_done_cell[0]),
    .cell_done_ready(cell_done_ready[0]),
    .end_valid(end_valid[0]),
    .end_abort(end_abort[0]),
    .end_cell(end_cell[0]),
    .end_done_cells(end_done_cells[0]),
    .end_ready(end_ready[0]),
    .prog_hw(prog_hw_packed),
    .rd_valid(rd_valid[0]),
    .rd_bank(rd_bank[0]),
    .rd_addr(rd_addr[0]),
    .rd_ready(rd_ready[0]),
    .rd_data(rd_data_packed),
    .lk_valid(lk_valid[0]),
    .lk_cell(lk_cell[0]),
    .lk_ready(lk_ready[0]),
    .lk_data(lk_data),
    .cnt_tx_frames(tx_frames[0]),
    .cnt_tx_abort(tx_abort[0]),
    .busy(egress_busy[0]),
    .clk_tx(clk_tx),
    .rst_tx_sync_n(rst_tx_sync_n),
    .core_in_reset_tx(core_in_reset_tx),
    .tx_tdata(txa_tdata),
    .tx_tkeep(txa_tkeep),
    .tx_tvalid(txa_tvalid),
    .tx_tlast(txa_tlast),
    .tx_tuser(txa_tuser),
    .tx_tready(txa_tready)
  );

  ddq_egress #(
    .PORT(1),
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_egress_b (
    .clk(gclk_egress),
    .test_mode(test_mode),
    .rst_n(rst_core_sync_n),
    .tx_in_reset(tx_in_reset),
    .head_valid(head_valid[1]),
    .head_desc(head_desc[1]),
    .head_first_cell(head_first_cell[1]),
    .head_lane(head_lane[1]),
    .head_kind(head_kind[1]),
    .head_seq(head_seq[1]),
    .head_length(head_length[1]),
    .head_complete(head_complete[1]),
    .take(take[1]),
    .svc_complete(svc_complete[1]),
    .cell_done_valid(cell_done_valid[1]),
    .cell_done_cell(cell_done_cell[1]),
    .cell_done_ready(cell_done_ready[1]),
    .end_valid(end_valid[1]),
    .end_abort(end_abort[1]),
    .end_cell(end_cell[1]),
    .end_done_cells(end_done_cells[1]),
    .end_ready(end_ready[1]),
    .prog_hw(prog_hw_packed),
    .rd_valid(rd_valid[1]),
    .rd_bank(rd_bank[1]),
    .rd_addr(rd_addr[1]),
    .rd_ready(rd_ready[1]),
    .rd_data(rd_data_packed),
    .lk_valid(lk_valid[1]),
    .lk_cell(lk_cell[1]),
    .lk_ready(lk_ready[1]),
    .lk_data(lk_data),
    .cnt_tx_frames(tx_frames[1]),
    .cnt_tx_abort(tx_abort[1]),
    .busy(egress_busy[1]),
    .clk_tx(clk_tx),
    .rst_tx_sync_n(rst_tx_sync_n),
    .core_in_reset_tx(core_in_reset_tx),
    .tx_tdata(txb_tdata),
    .tx_tkeep(txb_tkeep),
    .tx_tvalid(txb_tvalid),
    .tx_tlast(txb_tlast),
    .tx_tuser(txb_tuser),
    .tx_tready(txb_tready)
  );

  ddq_egress #(
    .PORT(2),
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_egress_i (
    .clk(gclk_egress),
    .test_mode(test_mode),
    .rst_n(rst_core_sync_n),
    .tx_in_reset(tx_in_reset),
    .head_valid(head_valid[2]),
    .head_desc(head_desc[2]),
    .head_first_cell(head_first_cell[2]),
    .head_lane(head_lane[2]),
    .head_kind(head_kind[2]),
    .head_seq(head_seq[2]),
    .head_length(head_length[2]),
    .head_complete(head_complete[2]),
    .take(take[2]),
    .svc_complete(svc_complete[2]),
    .cell_done_valid(cell_done_valid[2]),
    .cell_done_cell(cell_done_cell[2]),
    .cell_done_ready(cell_done_ready[2]),
    .end_valid(end_valid[2]),
    .end_abort(end_abort[2]),
    .end_cell(end_cell[2]),
    .end_done_cells(end_done_cells[2]),
    .end_ready(end_ready[2]),
    .prog_hw(prog_hw_packed),
    .rd_valid(rd_valid[2]),
    .rd_bank(rd_bank[2]),
    .rd_addr(rd_addr[2]),
    .rd_ready(rd_ready[2]),
    .rd_data(rd_data_packed),
    .lk_valid(lk_valid[2]),
    .lk_cell(lk_cell[2]),
    .lk_ready(lk_ready[2]),
    .lk_data(lk_data),
    .cnt_tx_frames(tx_frames[2]),
    .cnt_tx_abort(tx_abort[2]),
    .busy(egress_busy[2]),
    .clk_tx(clk_tx),
    .rst_tx_sync_n(rst_tx_sync_n),
    .core_in_reset_tx(core_in_reset_tx),
    .tx_tdata(txi_tdata),
    .tx_tkeep(txi_tkeep),
    .tx_tvalid(txi_tvalid),
    .tx_tlast(txi_tlast),
    .tx_tuser(txi_tuser),
    .tx_tready(txi_tready)
  );

  // register port
  logic             req_toggle;
  logic             req_write;
  logic [7:0]       req_address;
  logic [31:0]      req_data;
  logic             ack_toggle;
  logic [31:0]      ack_data;

  ddq_cfg_port u_cfg_port (
    .clk_cfg(clk_cfg),
    .rst_n(rst_cfg_sync_n),
    .core_in_reset(core_in_reset_cfg),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_address(req_address),
    .req_data(req_data),
    .ack_toggle(ack_toggle),
    .ack_data(ack_data)
  );

  ddq_registers u_registers (
    .clk_free(clk_free),
    .rst_n(rst_core_sync_n),
    .test_mode(test_mode),
    .cfg_in_reset(cfg_in_reset),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_address(req_address),
    .req_data(req_data),
    .ack_toggle(ack_toggle),
    .ack_data(ack_data),
    .busy(register_busy),
    .accept(accept),
    .sweep_interval(sweep_interval),
    .max_age(max_age),
    .desc_limit(desc_limit),
    .cell_limit(cell_limit),
    .il_seq(il_seq),
    .il_seq_next(il_seq_next),
    .clear_done(clear_done),
    .free_cells(free_cells),
    .free_descs(free_descs),
    .rx_frames(rx_frames),
    .rx_bad(rx_bad),
    .rx_drop(rx_drop),
    .discard(discard),
    .tx_frames(tx_frames),
    .drop_limit(drop_limit),
    .collision(collision),
    .no_buffer(no_buffer),
    .rx_timeout(ingress_timeout),
    .tx_abort(tx_abort)
  );

endmodule
