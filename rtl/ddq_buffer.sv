module ddq_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bank_we [4],
  input  logic [8:0]  bank_waddr [4],
  input  logic [31:0] bank_wdata [4],
  input  logic        link_we,
  input  logic [7:0]  link_wcell,
  input  logic [31:0] link_wdata,

  input  logic        rd_valid [3],
  input  logic [1:0]  rd_bank [3],
  input  logic [8:0]  rd_addr [3],
  output logic        rd_ready [3],
  output logic [31:0] rd_data [4],
  output logic [1:0]  rd_owner [4],
  output logic        rd_data_valid [4],

  input  logic        walk_lk_valid,
  input  logic [7:0]  walk_lk_cell,
  output logic        walk_lk_ready,
  input  logic        lk_valid [3],
  input  logic [7:0]  lk_cell [3],
  output logic        lk_ready [3],
  output logic [31:0] lk_data,
  output logic [1:0]  lk_owner,
  output logic        lk_data_valid,

  output logic        busy
);

  function automatic logic [2:0] rotate_pick(input logic [2:0] request, input logic [1:0] first);
    logic [2:0] pick;
    pick = '0;
    case (first)
      2'd1: begin
        pick[1] = request[1];
        pick[2] = request[2] && !request[1];
        pick[0] = request[0] && !request[1] && !request[2];
      end
      2'd2: begin
        pick[2] = request[2];
        pick[0] = request[0] && !request[2];
        pick[1] = request[1] && !request[2] && !request[0];
      end
      default: begin
        pick[0] = request[0];
        pick[1] = request[1] && !request[0];
        pick[2] = request[2] && !request[0] && !request[1];
      end
    endcase
    return pick;
  endfunction

  // bank arbitration, writer first, then the egress ports in turn
  // Each rotation is resolved with fixed indices, and the bank's rotation flop picks one.
  logic [1:0]  bank_first [4];
  logic [2:0]  bank_request [4];
  logic [2:0]  bank_grant [4];
  logic        bank_read [4];
  logic [1:0]  bank_reader [4];
  logic [31:0] bank_rdata [4];
  logic [8:0]  bank_addr [4];

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      rd_ready[e] = 1'b0;
    end
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 3; e++) begin
        bank_request[b][e] = !bank_we[b] && rd_valid[e] && rd_bank[e] == 2'(b);
      end
      bank_grant[b] = rotate_pick(bank_request[b], bank_first[b]);
      bank_read[b] = |bank_grant[b];
      bank_reader[b] = '0;
      bank_addr[b] = bank_we[b] ? bank_waddr[b] : '0;
      for (int e = 0; e < 3; e++) begin
        if (bank_grant[b][e]) begin
          rd_ready[e] = 1'b1;
          bank_reader[b] = 2'(e);
          bank_addr[b] = bank_addr[b] | rd_addr[e];
        end
      end
    end
  end

  // banks and read-data rows
  logic        bank_pending [4];
  logic [1:0]  bank_pending_owner [4];

  ddq_sram_512x32 u_bank0 (
    .clk(clk),
    .cs(bank_we[0] || bank_read[0]),
    .we(bank_we[0]),
    .wmask(4'hf),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0]),
    .read_cs(1'b0),
    .read_addr(9'd0),
    .read_rdata()
  );

  ddq_sram_512x32 u_bank1 (
    .clk(clk),
    .cs(bank_we[1] || bank_read[1]),
    .we(bank_we[1]),
    .wmask(4'hf),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1]),
    .read_cs(1'b0),
    .read_addr(9'd0),
    .read_rdata()
  );

  ddq_sram_512x32 u_bank2 (
    .clk(clk),
    .cs(bank_we[2] || bank_read[2]),
    .we(bank_we[2]),
    .wmask(4'hf),
    .addr(bank_addr[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2]),
    .read_cs(1'b0),
    .read_addr(9'd0),
    .read_rdata()
  );

  ddq_sram_512x32 u_bank3 (
    .clk(clk),
    .cs(bank_we[3] || bank_read[3]),
    .we(bank_we[3]),
    .wmask(4'hf),
    .addr(bank_addr[3]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[3]),
    .read_cs(1'b0),
    .read_addr(9'd0),
    .read_rdata()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        bank_first[b] <= '0;
        bank_pending[b] <= 1'b0;
        bank_pending_owner[b] <= '0;
        rd_owner[b] <= '0;
        rd_data_valid[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_read[b]) begin
          bank_first[b] <= (bank_reader[b] == 2'd2) ? 2'd0 : bank_reader[b] + 2'd1;
        end
        bank_pending[b] <= bank_read[b];
        bank_pending_owner[b] <= bank_reader[b];
        rd_data_valid[b] <= bank_pending[b];
        if (bank_pending[b]) begin
          rd_owner[b] <= bank_pending_owner[b];
        end
      end
    end
  end

  // read rows are loaded only after a read, so they can sit behind a clock gate
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_pending[b]) begin
        rd_data[b] <= bank_rdata[b];
      end
    end
  end

  // link arbitration, writer first, then the release walk, then the egress ports in turn
  logic [1:0]  link_first;
  logic        link_read;
  logic [1:0]  link_reader;
  logic [7:0]  link_read_cell;
  logic [31:0] link_rdata;
  logic        link_pending;
  logic [1:0]  link_pending_owner;

  logic [2:0]  link_request;
  logic [2:0]  link_grant;

  always_comb begin
    walk_lk_ready = !link_we && walk_lk_valid;
    for (int e = 0; e < 3; e++) begin
      link_request[e] = !link_we && !walk_lk_valid && lk_valid[e];
    end
    link_grant = rotate_pick(link_request, link_first);
    link_read = walk_lk_ready || (|link_grant);
    link_reader = 2'd3;
    link_read_cell = walk_lk_ready ? walk_lk_cell : '0;
    for (int e = 0; e < 3; e++) begin
      lk_ready[e] = link_grant[e];
      if (link_grant[e]) begin
        link_reader = 2'(e);
        link_read_cell = link_read_cell | lk_cell[e];
      end
    end
  end

  ddq_sram_256x32 u_link (
    .clk(clk),
    .cs(link_we || link_read),
    .we(link_we),
    .wmask(4'hf),
    .addr(link_we ? link_wcell : link_read_cell),
    .wdata(link_wdata),
    .rdata(link_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_first <= '0;
      link_pending <= 1'b0;
      link_pending_owner <= '0;
      lk_owner <= '0;
      lk_data_valid <= 1'b0;
    end else begin
      if (link_read && link_reader != 2'd3) begin
        link_first <= (link_reader == 2'd2) ? 2'd0 : link_reader + 2'd1;
      end
      link_pending <= link_read;
      link_pending_owner <= link_reader;
      lk_data_valid <= link_pending;
      if (link_pending) begin
        lk_owner <= link_pending_owner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_pending) begin
      lk_data <= link_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= link_pending || link_read || bank_pending[0] || bank_pending[1] || bank_pending[2] || bank_pending[3];
    end
  end

endmodule
