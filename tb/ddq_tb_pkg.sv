`timescale 1ns/1ps

package ddq_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANE_A = 0;
  localparam int LANE_B = 1;
  localparam int LANE_I = 2;

  localparam int KIND_PLAIN = 0;
  localparam int KIND_HSR = 1;
  localparam int KIND_PRP = 2;

  localparam int NEED_NEVER = 0;
  localparam int NEED_MUST = 1;
  localparam int NEED_MAY = 2;

  localparam int TX_MAC = 0;
  localparam int TX_READY = 1;
  localparam int TX_HOLD = 2;
  localparam int TX_RANDOM = 3;

  localparam int MAX_FRAME = 1536;
  localparam int WINDOW = 18;

  // register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_SWEEP_INTERVAL = 8'h02;
  localparam bit [7:0] REG_MAX_AGE = 8'h03;
  localparam bit [7:0] REG_LIMIT_A = 8'h04;
  localparam bit [7:0] REG_IL_SEQ = 8'h07;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_RX_FRAMES = 8'h10;
  localparam bit [7:0] REG_RX_BAD = 8'h13;
  localparam bit [7:0] REG_RX_DROP = 8'h16;
  localparam bit [7:0] REG_DISCARD = 8'h19;
  localparam bit [7:0] REG_DISCARD_I = 8'h1B;
  localparam bit [7:0] REG_TX_FRAMES = 8'h1C;
  localparam bit [7:0] REG_DROP_LIMIT = 8'h1F;
  localparam bit [7:0] REG_COLLISION = 8'h22;
  localparam bit [7:0] REG_NO_BUFFER = 8'h23;
  localparam bit [7:0] REG_RX_TIMEOUT = 8'h24;
  localparam bit [7:0] REG_TX_ABORT = 8'h25;
  localparam bit [31:0] ID_VALUE = 32'h50444451;

  typedef byte unsigned bytes_t[$];

  int errors = 0;
  int max_errors = 20;

  function automatic void fail(string text);
    errors++;
    if (errors <= max_errors)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic string lane_name(int lane);
    case (lane)
      LANE_A: return "A";
      LANE_B: return "B";
      default: return "I";
    endcase
  endfunction

  function automatic bit [8:0] table_index(bit [47:0] sa);
    return sa[8:0] ^ sa[17:9] ^ sa[26:18] ^ sa[35:27] ^ sa[44:36] ^ {6'b0, sa[47:45]};
  endfunction

  function automatic bit [8:0] alternative_index(bit [47:0] sa);
    return table_index(sa) ^ {1'b1, sa[16:9] ^ sa[24:17] ^ sa[32:25] ^ sa[40:33] ^ {1'b0, sa[47:41]}};
  endfunction

  // another source with both candidate indices of sa
  function automatic bit [47:0] same_candidates(bit [47:0] sa, int skip);
    bit [47:0] candidate;
    int found;
    found = 0;
    for (int k = 1; k < 1 << 20; k++) begin
      candidate = sa ^ {20'(k), 28'h0};
      candidate[8:0] = candidate[8:0] ^ table_index(candidate) ^ table_index(sa);
      if (alternative_index(candidate) == alternative_index(sa)) begin
        if (found == skip)
          return candidate;
        found++;
      end
    end
    return sa;
  endfunction

  // one frame on a receive port, and what should leave the transmit ports
  class tb_copy;
    int id;
    int lane;
    int kind;
    bit [47:0] sa;
    bit [15:0] seq;
    bit bad;
    bit oversize;
    bytes_t data;
    bytes_t out0;
    bytes_t out1;
    bytes_t out2;
    int need[3];
    bit got[3];
    bit cut_ok;
    bit icopy_pending;
    bit deliver_i;
    bit in_group;
    int gap_words;
    realtime not_before;
    realtime t_first;
    realtime t_seq;
    realtime t_end;
    bit ended;
    bit dropped_rx;
    bit loose;
    bit number_free;
    realtime start_at;
    realtime out_first[3];

    function new();
      id = 0;
      lane = 0;
      kind = KIND_PLAIN;
      sa = 0;
      seq = 0;
      bad = 0;
      oversize = 0;
      need = '{NEED_NEVER, NEED_NEVER, NEED_NEVER};
      got = '{0, 0, 0};
      cut_ok = 0;
      icopy_pending = 0;
      deliver_i = 0;
      in_group = 0;
      gap_words = 12;
      not_before = 0;
      t_first = 0;
      t_seq = 0;
      t_end = 0;
      ended = 0;
      dropped_rx = 0;
      loose = 0;
      number_free = 0;
      start_at = 0;
      out_first = '{0.0, 0.0, 0.0};
    endfunction

    function automatic int must();
      return loose ? NEED_MAY : NEED_MUST;
    endfunction

    function automatic bytes_t expected(int port);
      case (port)
        0: return out0;
        1: return out1;
        default: return out2;
      endcase
    endfunction
  endclass

  // delivery of one HSR or PRP number to the interlink
  class tb_group;
    int need;
    int delivered;
    realtime first_commit;
    realtime commit_time[2];
    bit loose;

    function new();
      commit_time = '{-1.0e9, -1.0e9};
      need = NEED_NEVER;
      delivered = 0;
      first_commit = 0;
      loose = 0;
    endfunction
  endclass

  // sequence table model, two candidate entries per source
  class seq_table;
    bit valid[512];
    bit [47:0] sa[512];
    bit [15:0] newest[512];
    bit [WINDOW-1:0] seen[2][512];

    function new();
      clear();
    endfunction

    function automatic void clear();
      for (int i = 0; i < 512; i++) begin
        valid[i] = 0;
        sa[i] = 0;
        newest[i] = 0;
        seen[0][i] = 0;
        seen[1][i] = 0;
      end
    endfunction

    // entry in use, the one holding the source, else a free one, else -1 for a collision
    function automatic int slot(bit [47:0] source, output bit found);
      bit [8:0] primary;
      bit [8:0] alternative;
      primary = table_index(source);
      alternative = alternative_index(source);
      found = 1;
      if (valid[primary] && sa[primary] == source)
        return primary;
      if (valid[alternative] && sa[alternative] == source)
        return alternative;
      found = 0;
      if (!valid[primary])
        return primary;
      if (!valid[alternative])
        return alternative;
      return -1;
    endfunction

    function automatic void status(input bit [47:0] source, input bit [15:0] number, input int ring,
                                   output bit collision, output bit seen_same, output bit seen_other);
      int index;
      bit found;
      int distance;
      index = slot(source, found);
      collision = index < 0;
      seen_same = 0;
      seen_other = 0;
      if (!found)
        return;
      distance = int'($signed(newest[index] - number));
      if (distance < 0)
        return;
      if (distance >= WINDOW) begin
        seen_same = 1;
        seen_other = 1;
        return;
      end
      seen_same = seen[ring][index][distance];
      seen_other = seen[1 - ring][index][distance];
    endfunction

    function automatic void mark(bit [47:0] source, bit [15:0] number, bit [1:0] rings);
      int index;
      bit found;
      int distance;
      index = slot(source, found);
      if (index < 0)
        return;
      if (!found) begin
        valid[index] = 1;
        sa[index] = source;
        newest[index] = number;
        seen[0][index] = WINDOW'(rings[0]);
        seen[1][index] = WINDOW'(rings[1]);
        return;
      end
      distance = int'($signed(newest[index] - number));
      if (distance < 0) begin
        if (-distance >= WINDOW) begin
          seen[0][index] = 0;
          seen[1][index] = 0;
        end else begin
          seen[0][index] = seen[0][index] << (-distance);
          seen[1][index] = seen[1][index] << (-distance);
        end
        newest[index] = number;
        distance = 0;
      end
      if (distance < WINDOW) begin
        if (rings[0])
          seen[0][index][distance] = 1;
        if (rings[1])
          seen[1][index][distance] = 1;
      end
    endfunction

    function automatic void remove(bit [47:0] source);
      int index;
      bit found;
      index = slot(source, found);
      if (found)
        valid[index] = 0;
    endfunction
  endclass

  // frame building
  function automatic bytes_t payload(int id, int length, int start);
    bytes_t data;
    bit [31:0] state;
    state = 32'h9e3779b9 ^ (id * 32'h01000193);
    for (int i = start; i < length; i++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      data.push_back(state[31:24]);
    end
    return data;
  endfunction

  function automatic bytes_t header(int id, int lane, bit [47:0] sa);
    bytes_t data;
    data.push_back(8'h02);
    data.push_back(8'(8'h10 + lane));
    data.push_back(id[31:24]);
    data.push_back(id[23:16]);
    data.push_back(id[15:8]);
    data.push_back(id[7:0]);
    for (int i = 5; i >= 0; i--)
      data.push_back(sa[i*8 +: 8]);
    return data;
  endfunction

  function automatic bytes_t build_hsr(int id, int lane, bit [47:0] sa, bit [15:0] seq, int length);
    bytes_t data;
    bytes_t tail;
    bit [11:0] size;
    size = 12'(length - 14);
    data = header(id, lane, sa);
    data.push_back(8'h89);
    data.push_back(8'h2F);
    data.push_back({4'(lane + 1), size[11:8]});
    data.push_back(size[7:0]);
    data.push_back(seq[15:8]);
    data.push_back(seq[7:0]);
    data.push_back(8'h88);
    data.push_back(8'hB5);
    tail = payload(id, length, 20);
    foreach (tail[i])
      data.push_back(tail[i]);
    if (length < 20)
      data = data[0:length-1];
    return data;
  endfunction

  function automatic bytes_t build_plain(int id, int lane, bit [47:0] sa, int length);
    bytes_t data;
    bytes_t tail;
    data = header(id, lane, sa);
    data.push_back(8'h88);
    data.push_back(8'hB5);
    tail = payload(id, length, 14);
    foreach (tail[i])
      data.push_back(tail[i]);
    if (length < 14)
      data = data[0:length-1];
    // a plain frame must not end like a trailer
    if (data[data.size()-1] == 8'hFB)
      data[data.size()-1] = 8'h5A;
    return data;
  endfunction

  function automatic bytes_t build_prp(int id, int lane, bit [47:0] sa, bit [15:0] seq, int length);
    bytes_t data;
    bit [11:0] size;
    size = 12'(length - 14);
    data = build_plain(id, lane, sa, length - 6);
    data.push_back(seq[15:8]);
    data.push_back(seq[7:0]);
    data.push_back({4'(lane == LANE_B ? 4'hB : 4'hA), size[11:8]});
    data.push_back(size[7:0]);
    data.push_back(8'h88);
    data.push_back(8'hFB);
    return data;
  endfunction

  function automatic bytes_t strip_tag(bytes_t data);
    bytes_t out;
    foreach (data[i])
      if (i < 12 || i > 17)
        out.push_back(data[i]);
    return out;
  endfunction

  function automatic bytes_t insert_tag(bytes_t data, bit [15:0] seq);
    bytes_t out;
    bit [11:0] size;
    size = 12'(data.size() + 6 - 14);
    foreach (data[i]) begin
      if (i == 12) begin
        out.push_back(8'h89);
        out.push_back(8'h2F);
        out.push_back({4'b0000, size[11:8]});
        out.push_back(size[7:0]);
        out.push_back(seq[15:8]);
        out.push_back(seq[7:0]);
      end
      out.push_back(data[i]);
    end
    return out;
  endfunction

  function automatic int frame_id(bytes_t data);
    if (data.size() < 6 || data[0] != 8'h02)
      return -1;
    return {data[2], data[3], data[4], data[5]};
  endfunction

  function automatic string show(bytes_t data, int from);
    string text;
    text = "";
    for (int i = from; i < data.size() && i < from + 8; i++)
      text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  // receive queues fed by the test and emptied by the drivers
  class copy_fifo;
    tb_copy items[$];

    function automatic void put(tb_copy c);
      items.push_back(c);
    endfunction

    function automatic tb_copy get();
      return items.pop_front();
    endfunction

    function automatic int size();
      return items.size();
    endfunction
  endclass

  copy_fifo rx_queue[3];

  // transmit ready policy per port, read by the monitors
  int tx_mode[3] = '{TX_MAC, TX_MAC, TX_MAC};
  int tx_random_pct = 70;

  class ddq_scoreboard;
    tb_copy copies[int];
    tb_group groups[bit [63:0]];
    seq_table table_model;
    int next_id;
    int il_seq;
    bit [31:0] count[bit [7:0]];
    int discard_i_low;
    int discard_i_high;
    int rx_frames_low[3];
    int rx_frames_high[3];
    int last_id[3][3];
    int received[3];
    int cut_frames[3];
    int missing[3];
    bit drops_allowed[3];
    bit loose_all;
    realtime race_ns;
    realtime avail_ns;
    realtime loose_until;
    bit il_seq_unknown;
    bit measure;
    longint window_cycles[3];
    longint wire_bytes[3];

    function new();
      table_model = new();
      next_id = 1;
      race_ns = 1000.0;
      avail_ns = 1000.0;
      loose_until = 0.0;
      il_seq_unknown = 0;
      reset_core();
      for (int p = 0; p < 3; p++) begin
        drops_allowed[p] = 0;
        window_cycles[p] = 0;
        wire_bytes[p] = 0;
        received[p] = 0;
        cut_frames[p] = 0;
        missing[p] = 0;
      end
      loose_all = 0;
      measure = 0;
    endfunction

    // model state that rst_core_n clears
    function automatic void reset_core();
      table_model.clear();
      il_seq = 0;
      count.delete();
      for (int a = 8'h10; a <= 8'h25; a++)
        count[8'(a)] = 0;
      discard_i_low = 0;
      discard_i_high = 0;
      rx_frames_low = '{0, 0, 0};
      rx_frames_high = '{0, 0, 0};
      for (int p = 0; p < 3; p++)
        for (int l = 0; l < 3; l++)
          last_id[p][l] = 0;
    endfunction

    function automatic void bump(bit [7:0] address);
      count[address] = count[address] + 1;
    endfunction

    // every copy not yet out may now be cut, lost or sent whole
    function automatic void loosen_in_flight();
      foreach (copies[id]) begin
        tb_copy c;
        c = copies[id];
        for (int p = 0; p < 3; p++)
          if (c.need[p] == NEED_MUST && !c.got[p])
            c.need[p] = NEED_MAY;
        if (!c.ended || c.t_end == 0)
          for (int p = 0; p < 3; p++)
            if (c.need[p] == NEED_NEVER && destination(c.lane, p))
              c.need[p] = NEED_MAY;
        if (c.t_first > 0.0 && !c.ended)
          c.loose = 1;
        c.cut_ok = 1;
      end
      foreach (groups[key]) begin
        if (groups[key].need == NEED_MUST && groups[key].delivered == 0)
          groups[key].need = NEED_MAY;
        groups[key].loose = 1;
      end
    endfunction

    function automatic bit destination(int lane, int port);
      return lane != port;
    endfunction

    function automatic tb_copy make(int lane, int kind, bit [47:0] sa, bit [15:0] seq, int length, bit bad);
      tb_copy c;
      c = new();
      c.id = next_id;
      next_id++;
      c.lane = lane;
      c.kind = kind;
      c.sa = sa;
      c.seq = seq;
      c.bad = bad;
      case (kind)
        KIND_HSR: c.data = build_hsr(c.id, lane, sa, seq, length);
        KIND_PRP: c.data = build_prp(c.id, lane, sa, seq, length);
        default: c.data = build_plain(c.id, lane, sa, length);
      endcase
      if (length > MAX_FRAME || length < 18) begin
        c.bad = 1;
        c.oversize = length > MAX_FRAME;
      end
      copies[c.id] = c;
      return c;
    endfunction

    // interlink deliveries already judged
    function automatic void close_groups();
      foreach (groups[key])
        groups[key].loose = 1;
    endfunction

    // the sweep has removed every entry
    function automatic void forget_all();
      table_model.clear();
      groups.delete();
    endfunction

    // one source removed by the sweep
    function automatic void forget(bit [47:0] source);
      table_model.remove(source);
    endfunction

    // copies of an earlier test in the same run are judged already
    function automatic void retire();
      foreach (copies[id])
        for (int p = 0; p < 3; p++)
          if (copies[id].need[p] == NEED_MUST && !copies[id].got[p])
            copies[id].need[p] = NEED_MAY;
      close_groups();
      for (int p = 0; p < 3; p++) begin
        drops_allowed[p] = 0;
        missing[p] = 0;
      end
    endfunction

    // counters written to 0 by the test once the ports are quiet
    function automatic void zero_counts();
      foreach (count[address])
        count[address] = 0;
      discard_i_low = 0;
      discard_i_high = 0;
      for (int p = 0; p < 3; p++) begin
        rx_frames_low[p] = 0;
        rx_frames_high[p] = 0;
        received[p] = 0;
        cut_frames[p] = 0;
      end
    endfunction

    function automatic tb_group group_of(bit [47:0] sa, bit [15:0] seq);
      bit [63:0] key;
      key = {sa, seq};
      if (!groups.exists(key))
        groups[key] = new();
      return groups[key];
    endfunction

    // sequence word on the port
    function automatic void at_check(tb_copy c, realtime now);
      bit collision;
      bit seen_same;
      bit seen_other;
      int other;
      c.t_seq = now;
      if (c.lane == LANE_I || c.kind != KIND_HSR || c.dropped_rx)
        return;
      other = 1 - c.lane;
      table_model.status(c.sa, c.seq, c.lane, collision, seen_same, seen_other);
      if (collision) begin
        bump(REG_COLLISION);
        return;
      end
      if (seen_same) begin
        bump(REG_DISCARD + 8'(c.lane));
        return;
      end
      c.need[other] = c.must();
      if (c.loose)
        c.cut_ok = 1;
      if (c.oversize) begin
        c.need[other] = NEED_MAY;
        c.cut_ok = 1;
      end
      c.icopy_pending = !seen_other;
      c.out0 = c.data;
      c.out1 = c.data;
      c.out2 = strip_tag(c.data);
      c.in_group = 1;
      void'(group_of(c.sa, c.seq));
    endfunction

    // last word on the port
    function automatic void at_end(tb_copy c, realtime now);
      bit collision;
      bit seen_same;
      bit seen_other;
      int other;
      tb_group g;
      c.t_end = now;
      c.ended = 1;
      if (c.dropped_rx) begin
        c.need = '{NEED_NEVER, NEED_NEVER, NEED_NEVER};
        bump(REG_RX_DROP + 8'(c.lane));
        return;
      end
      if (c.bad)
        bump(REG_RX_BAD + 8'(c.lane));
      else
        rx_frames_high[c.lane]++;
      if (c.lane == LANE_I) begin
        bit [15:0] number;
        if (c.bad)
          return;
        number = c.kind == KIND_PRP ? c.seq : 16'(il_seq);
        // a plain interlink frame cut by a reset may or may not have taken its number
        if (c.kind != KIND_PRP) begin
          il_seq = (il_seq + 1) & 16'hffff;
          if (c.loose)
            il_seq_unknown = 1;
          c.number_free = il_seq_unknown;
        end
        table_model.status(c.sa, number, 0, collision, seen_same, seen_other);
        if (collision) begin
          bump(REG_COLLISION);
          return;
        end
        c.seq = number;
        rx_frames_low[c.lane]++;
        table_model.mark(c.sa, number, 2'b11);
        c.out0 = insert_tag(c.data, number);
        c.out1 = c.out0;
        c.need[LANE_A] = c.must();
        c.need[LANE_B] = c.must();
        return;
      end
      other = 1 - c.lane;
      if (c.kind == KIND_PLAIN) begin
        if (!c.bad) begin
          rx_frames_low[c.lane]++;
          c.out2 = c.data;
          c.need[LANE_I] = c.must();
        end
        return;
      end
      if (c.kind == KIND_HSR) begin
        if (c.bad || c.need[other] == NEED_NEVER && !c.in_group)
          return;
        table_model.status(c.sa, c.seq, c.lane, collision, seen_same, seen_other);
        // a check that passed and a commit that finds both entries held, counted at the commit
        if (collision) begin
          bump(REG_COLLISION);
          return;
        end
        rx_frames_low[c.lane]++;
        g = group_of(c.sa, c.seq);
        if (c.loose)
          g.loose = 1;
        if (!seen_same && !seen_other) begin
          if (g.need == NEED_NEVER)
            g.first_commit = now;
          g.need = c.must();
          c.deliver_i = 1;
        end else begin
          realtime other_commit;
          other_commit = g.commit_time[other];
          if (c.icopy_pending && c.t_seq < other_commit - race_ns)
            discard_i_low++;
          if (c.icopy_pending || c.t_seq < other_commit + race_ns)
            discard_i_high++;
        end
        g.commit_time[c.lane] = now;
        table_model.mark(c.sa, c.seq, c.lane == LANE_A ? 2'b01 : 2'b10);
        return;
      end
      // prp: checked and committed at the last word
      if (c.bad)
        return;
      table_model.status(c.sa, c.seq, c.lane, collision, seen_same, seen_other);
      if (collision) begin
        bump(REG_COLLISION);
        return;
      end
      if (seen_same) begin
        bump(REG_DISCARD + 8'(c.lane));
      end else begin
        rx_frames_low[c.lane]++;
        c.out0 = c.data;
        c.out1 = c.data;
        c.need[other] = c.must();
      end
      c.out2 = c.data;
      c.in_group = 1;
      void'(group_of(c.sa, c.seq));
      g = group_of(c.sa, c.seq);
      if (c.loose)
        g.loose = 1;
      if (!seen_same && !seen_other) begin
        if (g.need == NEED_NEVER)
          g.first_commit = now;
        g.need = c.must();
        c.deliver_i = 1;
      end
      g.commit_time[c.lane] = now;
      table_model.mark(c.sa, c.seq, c.lane == LANE_A ? 2'b01 : 2'b10);
    endfunction

    // frame out of a port
    function automatic void observe(int port, bytes_t data, bit user, bit cut, realtime now, realtime first);
      int id;
      tb_copy c;
      bytes_t want;
      bit whole;
      bit prefix;
      id = frame_id(data);
      if (id < 0 || !copies.exists(id)) begin
        if ((cut || user) && loose_all) begin
          cut_frames[port]++;
          return;
        end
        fail($sformatf("port %s sent a frame that was never received (%0d bytes, %s)", lane_name(port), data.size(), show(data, 0)));
        return;
      end
      c = copies[id];
      if (c.need[port] == NEED_NEVER && !(c.in_group && port == LANE_I && c.need[port] == NEED_NEVER && group_allows(c, now))) begin
        fail($sformatf("port %s sent frame %0d from lane %s that must not go there", lane_name(port), id, lane_name(c.lane)));
        return;
      end
      if (c.got[port]) begin
        fail($sformatf("port %s sent frame %0d twice", lane_name(port), id));
        return;
      end
      c.got[port] = 1;
      c.out_first[port] = first;
      want = c.expected(port);
      whole = data.size() == want.size();
      prefix = 1;
      for (int i = 0; i < data.size(); i++) begin
        if (c.number_free && (i == 16 || i == 17) && port != LANE_I)
          continue;
        if (i >= want.size() || data[i] != want[i]) begin
          whole = 0;
          if (i < data.size() - 2)
            prefix = 0;
        end
      end
      if (whole && user == (c.bad && !c.oversize)) begin
        if (!cut) begin
          received[port]++;
        end else if (!c.cut_ok) begin
          fail($sformatf("port %s frame %0d lost its tlast", lane_name(port), id));
        end
      end else if (c.oversize && prefix && user && !cut && data.size() >= MAX_FRAME) begin
        received[port]++;
      end else if (c.cut_ok && prefix && (user || cut)) begin
        cut_frames[port]++;
      end else begin
        string first_difference;
        first_difference = "";
        for (int i = 0; i < data.size() && i < want.size(); i++)
          if (data[i] != want[i] && first_difference == "")
            first_difference = $sformatf(", first difference at byte %0d: %02x, expected %02x", i, data[i], want[i]);
        fail($sformatf("port %s frame %0d from lane %s (received %0.1f to %0.1f ns): %0d bytes tuser %0d, expected %0d bytes tuser %0d%s",
                       lane_name(port), id, lane_name(c.lane), c.t_first, c.t_end, data.size(), user, want.size(), c.bad,
                       first_difference));
      end
      if (id <= last_id[port][c.lane])
        fail($sformatf("port %s sent frame %0d from lane %s after frame %0d", lane_name(port), id, lane_name(c.lane), last_id[port][c.lane]));
      else
        last_id[port][c.lane] = id;
      if (port == LANE_I && c.in_group) begin
        tb_group g;
        g = group_of(c.sa, c.seq);
        g.delivered++;
        if (g.delivered > 1 && !cut)
          fail($sformatf("interlink got number %04x of source %012x twice (frame %0d)", c.seq, c.sa, id));
        if (g.need == NEED_NEVER)
          fail($sformatf("interlink got number %04x of source %012x, which must not be delivered (frame %0d)", c.seq, c.sa, id));
      end
    endfunction

    function automatic bit group_allows(tb_copy c, realtime now);
      tb_group g;
      g = group_of(c.sa, c.seq);
      if (c.bad)
        return 0;
      if (g.loose)
        return 1;
      return g.need != NEED_NEVER && c.t_end <= g.first_commit + race_ns;
    endfunction

    // frames queued for a port
    function automatic bit owed(int port, realtime now);
      foreach (copies[id]) begin
        tb_copy c;
        c = copies[id];
        if (c.ended && !c.got[port] && c.t_end + avail_ns <= now && id > last_id[port][c.lane]) begin
          if (port == LANE_I && c.in_group) begin
            tb_group g;
            g = group_of(c.sa, c.seq);
            if (g.delivered == 0 && g.need == NEED_MUST && c.deliver_i)
              return 1;
          end else if (c.need[port] == NEED_MUST) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // end of run
    function automatic void settle();
      for (int p = 0; p < 3; p++)
        missing[p] = 0;
      foreach (copies[id]) begin
        tb_copy c;
        c = copies[id];
        for (int p = 0; p < 3; p++) begin
          if (p == LANE_I && c.in_group)
            continue;
          if (c.need[p] == NEED_MUST && !c.got[p]) begin
            if (drops_allowed[p])
              missing[p]++;
            else
              fail($sformatf("port %s never sent frame %0d from lane %s (received %0.1f to %0.1f ns)",
                             lane_name(p), id, lane_name(c.lane), c.t_first, c.t_end));
          end
        end
      end
      foreach (groups[key]) begin
        tb_group g;
        g = groups[key];
        if (g.need == NEED_MUST && g.delivered == 0 && !g.loose) begin
          if (drops_allowed[LANE_I])
            missing[LANE_I]++;
          else
            fail($sformatf("interlink never got number %04x of source %012x", key[15:0], key[63:16]));
        end
      end
    endfunction
  endclass

  ddq_scoreboard sb;

  function automatic void start_bench();
    for (int lane = 0; lane < 3; lane++)
      rx_queue[lane] = new();
    sb = new();
  endfunction

endpackage
