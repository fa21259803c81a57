module ddq_seq_update (
  input  logic [95:0] entry_in,
  input  logic        at_alternative,
  input  logic [47:0] sa,
  input  logic [15:0] seq,
  input  logic [10:0] seq_high_next,
  input  logic [10:0] seq_high_prev,
  input  logic        ring_b,
  input  logic        mark,
  input  logic        mark_a,
  input  logic        mark_b,
  input  logic        sweep,
  input  logic [2:0]  max_age,
  output logic [95:0] entry_out,
  output logic        held,
  output logic        match,
  output logic        seen_same,
  output logic        seen_other,
  output logic        create,
  output logic        shift,
  output logic        fresh,
  output logic        age_step
);

  // seq0 in [95:64], seq1 in [63:32], seq2 in [31:0]
  typedef struct packed {
    logic [38:0] tag;
    logic        alternative;
    logic [15:0] newest;
    logic        valid;
    logic [2:0]  age;
    logic [17:0] seen_b;
    logic [17:0] seen_a;
  } entry_t;

  entry_t entry;

  assign entry = entry_in;

  // status
  // Only the sign of the difference needs the full subtract. Window membership and the shift come from the
  // low five bits and an equality on the upper eleven, against seq[15:5] plus or minus one from c1.
  logic        tag_equal;
  logic signed [15:0] distance;
  logic [4:0]  distance_low;
  logic [4:0]  advance_low;
  logic        distance_borrow;
  logic        advance_borrow;
  logic        high_same;
  logic        high_next;
  logic        high_prev;
  logic        newer;
  logic        in_window;
  logic        older;
  logic        near;
  logic [31:0] window_a;
  logic [31:0] window_b;
  logic        seen_a_at;
  logic        seen_b_at;
  logic        hit_a;
  logic        hit_b;
  logic [17:0] shifted_a;
  logic [17:0] shifted_b;
  logic [17:0] position;

  assign tag_equal = entry.tag == sa[47:9];
  assign held = entry.valid;
  assign match = entry.valid && tag_equal && entry.alternative == at_alternative;

  assign distance = entry.newest - seq;
  assign newer = distance < 0;

  assign distance_low = entry.newest[4:0] - seq[4:0];
  assign advance_low = seq[4:0] - entry.newest[4:0];
  assign distance_borrow = entry.newest[4:0] < seq[4:0];
  assign advance_borrow = seq[4:0] < entry.newest[4:0];
  assign high_same = entry.newest[15:5] == seq[15:5];
  assign high_next = entry.newest[15:5] == seq_high_next;
  assign high_prev = entry.newest[15:5] == seq_high_prev;

  assign in_window = (distance_borrow ? high_next : high_same) && distance_low <= 5'd17;
  assign near = (advance_borrow ? high_prev : high_same) && advance_low <= 5'd17;
  assign older = !newer && !in_window;

  assign window_a = {14'd0, entry.seen_a};
  assign window_b = {14'd0, entry.seen_b};
  assign seen_a_at = in_window && window_a[distance_low];
  assign seen_b_at = in_window && window_b[distance_low];
  assign hit_a = match && (older || seen_a_at);
  assign hit_b = match && (older || seen_b_at);
  assign seen_same = ring_b ? hit_b : hit_a;
  assign seen_other = ring_b ? hit_a : hit_b;

  assign shifted_a = near ? entry.seen_a << advance_low : 18'd0;
  assign shifted_b = near ? entry.seen_b << advance_low : 18'd0;
  assign position = 18'd1 << distance_low;

  // update
  logic record;
  logic expire;

  assign create = mark && !entry.valid;
  assign shift = mark && match && newer;
  assign record = mark && match && in_window;
  assign fresh = record && ((mark_a && !seen_a_at) || (mark_b && !seen_b_at));
  assign age_step = sweep && entry.valid;
  assign expire = max_age != 3'd0 && entry.age >= max_age;

  // new fields
  logic [38:0] new_tag;
  logic        new_alternative;
  logic [15:0] new_newest;
  logic        new_valid;
  logic [2:0]  new_age;
  logic [2:0]  aged;
  logic [17:0] new_seen_a;
  logic [17:0] new_seen_b;
  logic [17:0] marked_a;
  logic [17:0] marked_b;
  logic [17:0] recorded_a;
  logic [17:0] recorded_b;

  assign new_tag = create ? sa[47:9] : entry.tag;
  assign new_alternative = create ? at_alternative : entry.alternative;
  assign new_newest = create || shift ? seq : entry.newest;
  assign new_valid = create || (entry.valid && !(age_step && expire));

  assign aged = expire || entry.age == 3'd7 ? entry.age : entry.age + 3'd1;
  assign new_age = create || shift || fresh ? 3'd0 : age_step ? aged : entry.age;

  assign marked_a = {17'd0, mark_a};
  assign marked_b = {17'd0, mark_b};
  assign recorded_a = mark_a ? entry.seen_a | position : entry.seen_a;
  assign recorded_b = mark_b ? entry.seen_b | position : entry.seen_b;
  assign new_seen_a = create ? marked_a : shift ? shifted_a | marked_a : record ? recorded_a : entry.seen_a;
  assign new_seen_b = create ? marked_b : shift ? shifted_b | marked_b : record ? recorded_b : entry.seen_b;

  assign entry_out = {new_tag, new_alternative, new_newest, new_valid, new_age, new_seen_b, new_seen_a};

endmodule
