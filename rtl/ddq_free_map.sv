module ddq_free_map #(
  parameter int ENTRIES = 256,
  parameter int GROUP = 16,
  parameter int DEPTH = 4,
  parameter int HEADS = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         release_valid [2],
  input  logic [$clog2(ENTRIES)-1:0]   release_index [2],

  input  logic [1:0]                   pop_count,
  output logic                         head_valid [HEADS],
  output logic [$clog2(ENTRIES)-1:0]   head_index [HEADS],

  output logic [$clog2(ENTRIES):0]     free_count,
  output logic                         map_empty
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int GROUPS = ENTRIES / GROUP;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LOCAL_BITS = $clog2(GROUP);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [ENTRIES-1:0]          map;
  logic [INDEX_BITS:0]         map_count;
  logic [GROUP_BITS-1:0]       first_group;
  logic                        first_group_valid;
  logic [INDEX_BITS-1:0]       queue [DEPTH];
  logic [COUNT_BITS-1:0]       queue_count;

  // group search, one cycle ahead of the pick
  logic [GROUPS-1:0]           group_any;
  logic [GROUP_BITS-1:0]       group_pick;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |map[g*GROUP +: GROUP];
    end
    group_pick = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_pick = g[GROUP_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_group <= '0;
      first_group_valid <= 1'b0;
    end else begin
      first_group <= group_pick;
      first_group_valid <= |group_any;
    end
  end

  // pick inside the group
  // The group may have emptied since it was chosen, and then nothing is pushed this cycle.
  logic [GROUP-1:0]            group_bits;
  logic [LOCAL_BITS-1:0]       local_pick;
  logic                        found;
  logic [INDEX_BITS-1:0]       found_index;
  logic                        push;

  always_comb begin
    group_bits = map[first_group*GROUP +: GROUP];
    local_pick = '0;
    for (int i = GROUP - 1; i >= 0; i--) begin
      if (group_bits[i]) begin
        local_pick = i[LOCAL_BITS-1:0];
      end
    end
    found = first_group_valid && (|group_bits);
    found_index = {first_group, local_pick};
  end

  // next queue for each pop count
  // Every outcome is formed from flops and pop_count only selects one, because pop_count arrives late
  // from the link decisions. At most two heads are taken in a cycle.
  logic [COUNT_BITS-1:0]       kept_for [3];
  logic                        push_for [3];
  logic [COUNT_BITS-1:0]       count_for [3];
  logic [INDEX_BITS-1:0]       queue_for [3][DEPTH];
  logic [1:0]                  taken;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      kept_for[k] = queue_count - COUNT_BITS'(k);
      push_for[k] = found && (kept_for[k] < COUNT_BITS'(DEPTH));
      count_for[k] = kept_for[k] + COUNT_BITS'(push_for[k]);
      for (int i = 0; i < DEPTH; i++) begin
        queue_for[k][i] = (i + k < DEPTH) ? queue[(i + k) % DEPTH] : queue[i];
        if (push_for[k] && kept_for[k] == COUNT_BITS'(i)) begin
          queue_for[k][i] = found_index;
        end
      end
    end
    taken = pop_count[1] ? 2'd2 : pop_count;
    push = push_for[taken];
  end

  // releases are registered before they reach the map
  logic                        returned_valid [2];
  logic [INDEX_BITS-1:0]       returned_index [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        returned_valid[r] <= 1'b0;
        returned_index[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        returned_valid[r] <= release_valid[r];
        returned_index[r] <= release_index[r];
      end
    end
  end

  // free count for each pop count
  logic [INDEX_BITS:0]         free_returned;
  logic [INDEX_BITS:0]         free_for [3];

  always_comb begin
    free_returned = free_count + (INDEX_BITS+1)'(returned_valid[0]) + (INDEX_BITS+1)'(returned_valid[1]);
    for (int k = 0; k < 3; k++) begin
      free_for[k] = free_returned - (INDEX_BITS+1)'(k);
    end
  end

  // map and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map <= '1;
      map_count <= (INDEX_BITS+1)'(ENTRIES);
      free_count <= (INDEX_BITS+1)'(ENTRIES);
    end else begin
      if (push) begin
        map[found_index] <= 1'b0;
      end
      for (int r = 0; r < 2; r++) begin
        if (returned_valid[r]) begin
          map[returned_index[r]] <= 1'b1;
        end
      end
      map_count <= map_count + (INDEX_BITS+1)'(returned_valid[0]) + (INDEX_BITS+1)'(returned_valid[1])
                   - (INDEX_BITS+1)'(push);
      free_count <= free_for[taken];
    end
  end

  // prefetch queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        queue[i] <= queue_for[taken][i];
      end
      queue_count <= count_for[taken];
    end
  end

  for (genvar h = 0; h < HEADS; h++) begin : g_head
    assign head_valid[h] = queue_count >= COUNT_BITS'(h + 1);
    assign head_index[h] = queue[h];
  end
  assign map_empty = (map_count == '0) && !returned_valid[0] && !returned_valid[1];

endmodule
