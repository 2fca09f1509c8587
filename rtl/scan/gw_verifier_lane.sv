module gw_verifier_lane #(
  parameter int QUEUE_CANDIDATES = 48
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  output logic                in_ready,
  input  gw_pkg::scan_beat_t  in_beat,
  output logic                hit_valid,
  input  logic                hit_ready,
  output gw_pkg::hit_beat_t   hit_beat,
  output logic                overflow_strobe,
  input  logic                meta_hold,
  input  logic [11:0]         meta_hold_addr,
  output logic [11:0]         meta_addr,
  input  logic [7:0]          meta_high,
  output logic [11:0]         meta_low_addr,
  input  logic [44:0]         meta_low,
  output logic [9:0]          pair_base,
  output logic [15:0]         pair_below,
  input  logic [15:0][17:0]   pair_data
);

  import gw_pkg::*;

  localparam int ENTRY_LOG2 = 6;
  localparam int CONTROL_LOG2 = 4;
  localparam int RESULT_LOG2 = 4;
  localparam int REACH = 28;

  // a candidate older than this many bytes may have lost its window bytes
  localparam logic [15:0] EXPIRY = 16'd448;

  // the top eight bits come a clock ahead of the rest
  typedef struct packed {
    logic        last_in_bucket;
    logic        last;
    logic [10:0] sig;
    logic [3:0]  frag;
    logic [13:0] pair;
    logic [11:0] chain;
    logic [4:0]  len_m1;
    logic [4:0]  anchor_offset;
  } meta_t;

  // a candidate, or a frame end when token is set. more marks the first of
  // two candidates from one beat, which waits for the reach of the second.
  // the anchor ends at byte prior + 1, or prior + 2 when second is set.
  typedef struct packed {
    logic        token;
    logic        more;
    logic        second;
    logic [10:0] prior;
    logic [11:0] first;
  } entry_t;

  typedef struct packed {
    logic        is_end;
    logic        first;
    logic [10:0] anchor_end;
    logic [15:0] anchor_pos;
    logic        closed;
    logic [10:0] length;
    logic [4:0]  carry;
  } op_t;

  typedef struct packed {
    logic        done;
    logic        lost;
    logic [10:0] sig;
    logic [3:0]  frag;
    logic        last;
    logic [11:0] chain;
    logic [10:0] start;
    logic [4:0]  len_m1;
  } result_t;

  typedef struct packed {
    scan_kind_e              kind;
    logic [PAYLOAD_BITS-1:0] payload;
  } control_t;

  // queues between the input and the walker, and towards the output
  logic                  entry_pop, entry_valid;
  entry_t                entry_out;
  logic                  control_push, control_pop, control_valid;
  control_t              control_in, control_out;
  logic [CONTROL_LOG2:0] control_level;
  logic                  length_push, length_pop, length_valid;
  logic [15:0]           length_in, length_out;
  logic                  result_push, result_pop, result_valid;
  result_t               result_in, result_out;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [CONTROL_LOG2:0] length_level;
  logic [RESULT_LOG2:0]  result_level;
  logic                  control_wr_ready, length_wr_ready, result_wr_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  gw_fifo #(.WIDTH($bits(control_t)), .DEPTH_LOG2(CONTROL_LOG2)) control_fifo (
    .clk, .rst,
    .wr_valid(control_push), .wr_ready(control_wr_ready), .wr_data(control_in),
    .rd_valid(control_valid), .rd_ready(control_pop), .rd_data(control_out),
    .level(control_level));

  gw_fifo #(.WIDTH(16), .DEPTH_LOG2(CONTROL_LOG2)) length_fifo (
    .clk, .rst,
    .wr_valid(length_push), .wr_ready(length_wr_ready), .wr_data(length_in),
    .rd_valid(length_valid), .rd_ready(length_pop), .rd_data(length_out),
    .level(length_level));

  gw_fifo #(.WIDTH($bits(result_t)), .DEPTH_LOG2(RESULT_LOG2)) result_fifo (
    .clk, .rst,
    .wr_valid(result_push), .wr_ready(result_wr_ready), .wr_data(result_in),
    .rd_valid(result_valid), .rd_ready(result_pop), .rd_data(result_out),
    .level(result_level));

  // input register. the candidate queue cannot fill, because candidates are
  // limited to QUEUE_CANDIDATES and frame ends to the depth of the control fifo.
  logic       r_valid;
  scan_beat_t r_beat;

  assign in_ready = !rst && control_level < (CONTROL_LOG2+1)'((1 << CONTROL_LOG2) - 1);

  always_ff @(posedge clk or posedge rst)
    if (rst) r_valid <= 1'b0;
    else r_valid <= in_valid && in_ready;

  always_ff @(posedge clk)
    r_beat <= in_beat;

  // frame state on the input side
  logic        frame_open, chained, lost_in;
  logic [4:0]  frame_carry;
  logic [10:0] frame_bytes;
  logic [15:0] write_pos;
  logic [5:0]  queued;
  logic        is_marker, is_data, is_end, is_sweep;
  logic [1:0]  byte_count, cand;
  logic        queue_full, queue_last;
  logic [1:0]  pushed, entry_count;
  entry_t      entry_first, entry_second;
  logic        dropped, took;

  /* verilator lint_off UNUSEDSIGNAL */
  frame_marker_t marker;
  /* verilator lint_on UNUSEDSIGNAL */

  assign marker = frame_marker_t'(r_beat.payload);
  assign is_marker = r_valid && r_beat.kind == BEAT_MARKER;
  assign is_data = r_valid && r_beat.kind == BEAT_DATA && frame_open;
  assign is_end = r_valid && r_beat.kind == BEAT_END;
  assign is_sweep = r_valid && r_beat.kind == BEAT_SWEEP;

  assign byte_count = is_data ? 2'(r_beat.keep[0]) + 2'(r_beat.keep[1]) : 2'd0;
  assign cand = is_data && chained ? r_beat.cand & r_beat.keep : 2'b00;
  assign queue_full = queued >= 6'(QUEUE_CANDIDATES);
  assign queue_last = queued == 6'(QUEUE_CANDIDATES - 1);

  // queue admission
  always_comb begin
    entry_first.token = is_end;
    entry_first.more = 1'b0;
    entry_first.second = !cand[0] && r_beat.keep[0];
    entry_first.prior = frame_bytes;
    entry_first.first = cand[0] ? r_beat.cand_first0 : r_beat.cand_first1;
    entry_second.token = 1'b0;
    entry_second.more = 1'b0;
    entry_second.second = r_beat.keep[0];
    entry_second.prior = frame_bytes;
    entry_second.first = r_beat.cand_first1;
    entry_count = 2'd0;
    pushed = 2'd0;
    dropped = 1'b0;
    if (is_end) begin
      entry_count = 2'd1;
    end else if (cand != 2'b00) begin
      if (queue_full) begin
        dropped = 1'b1;
      end else if (cand == 2'b11) begin
        entry_first.more = !queue_last;
        entry_count = queue_last ? 2'd1 : 2'd2;
        pushed = entry_count;
        dropped = queue_last;
      end else begin
        entry_count = 2'd1;
        pushed = 2'd1;
      end
    end
  end

  // the walker's take arrives late in the clock, so it only selects a sum.
  logic [5:0] queued_in;

  assign queued_in = queued + 6'(pushed);

  always_ff @(posedge clk or posedge rst)
    if (rst) queued <= '0;
    else queued <= took ? queued_in - 6'd1 : queued_in;

  // candidate queue, 64 places in two banks of even and odd places, so that
  // both candidates of a beat are written in one clock. writes are registered
  // to keep the input decode off the ram writes.
  logic                       odd_place;
  logic [1:0]                 bank_write;
  entry_t [1:0]               bank_data;
  logic [1:0][ENTRY_LOG2-1:0] bank_written;
  logic [ENTRY_LOG2:0]        entry_taken;
  entry_t [1:0]               bank_out;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      odd_place <= 1'b0;
      bank_write <= '0;
    end else begin
      odd_place <= odd_place ^ (entry_count == 2'd1);
      bank_write[0] <= entry_count == 2'd2 || (entry_count == 2'd1 && !odd_place);
      bank_write[1] <= entry_count == 2'd2 || (entry_count == 2'd1 && odd_place);
    end

  always_ff @(posedge clk) begin
    bank_data[0] <= odd_place ? entry_second : entry_first;
    bank_data[1] <= odd_place ? entry_first : entry_second;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : entries
    entry_t storage [1 << (ENTRY_LOG2 - 1)];

    always_ff @(posedge clk)
      if (bank_write[bank]) storage[bank_written[bank][ENTRY_LOG2-2:0]] <= bank_data[bank];

    always_ff @(posedge clk or posedge rst)
      if (rst) bank_written[bank] <= '0;
      else if (bank_write[bank]) bank_written[bank] <= bank_written[bank] + 1'b1;

    assign bank_out[bank] = storage[entry_taken[ENTRY_LOG2-1:1]];
  end

  assign entry_valid = bank_written[entry_taken[0]] != entry_taken[ENTRY_LOG2:1];
  assign entry_out = bank_out[entry_taken[0]];

  always_ff @(posedge clk or posedge rst)
    if (rst) entry_taken <= '0;
    else if (entry_pop) entry_taken <= entry_taken + 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_open <= 1'b0;
      chained <= 1'b0;
      frame_carry <= '0;
      lost_in <= 1'b0;
      frame_bytes <= '0;
      write_pos <= '0;
    end else begin
      if (is_marker) begin
        frame_open <= 1'b1;
        chained <= marker.chained;
        frame_carry <= marker.carry;
        lost_in <= 1'b0;
        frame_bytes <= '0;
      end else if (is_end) begin
        frame_open <= 1'b0;
        lost_in <= 1'b0;
        frame_bytes <= '0;
      end else begin
        lost_in <= lost_in || dropped;
        frame_bytes <= frame_bytes + 11'(byte_count);
      end
      write_pos <= write_pos + 16'(byte_count);
    end

  always_comb begin
    control_in.kind = r_beat.kind;
    control_in.payload = r_beat.payload;
    if (is_end) control_in.payload[0] = r_beat.payload[0] || lost_in;
  end

  assign control_push = is_marker || is_end || is_sweep;
  assign length_push = is_end;
  assign length_in = {frame_carry, frame_bytes};

  // payload window, 32 byte banks of 16 rows
  logic [7:0]       first_byte, second_byte, even_byte, odd_byte;
  logic [3:0]       write_row, wrap_row;
  logic [31:0]      write_bank;
  logic [31:0][3:0] read_row;
  logic [31:0][7:0] window_byte;

  assign first_byte = r_beat.keep[0] ? r_beat.data[7:0] : r_beat.data[15:8];
  assign second_byte = r_beat.data[15:8];

  // bank enables, decoded as a group of four banks and a place in the group
  logic [7:0] write_group;
  logic [3:0] write_place;
  logic       write_across;

  always_comb begin
    for (int g = 0; g < 8; g++)
      write_group[g] = write_pos[4:2] == 3'(g);
    for (int i = 0; i < 4; i++)
      write_place[i] = (byte_count != 2'd0 && write_pos[1:0] == 2'(i))
                    || (i > 0 && byte_count == 2'd2 && write_pos[1:0] == 2'(i - 1));
    write_across = byte_count == 2'd2 && write_pos[1:0] == 2'd3;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) write_bank <= '0;
    else
      for (int k = 0; k < 32; k++)
        write_bank[k] <= (write_group[k / 4] && write_place[k % 4])
                      || (k % 4 == 0 && write_group[(k / 4 + 7) % 8] && write_across);

  always_ff @(posedge clk) begin
    even_byte <= write_pos[0] ? second_byte : first_byte;
    odd_byte <= write_pos[0] ? first_byte : second_byte;
    write_row <= write_pos[8:5];
    wrap_row <= write_pos[4:0] == 5'd31 ? write_pos[8:5] + 4'd1 : write_pos[8:5];
  end

  for (genvar k = 0; k < 32; k++) begin : window
    logic [7:0] storage [16];

    always_ff @(posedge clk)
      if (write_bank[k])
        storage[k == 0 ? wrap_row : write_row] <= k % 2 == 0 ? even_byte : odd_byte;

    assign window_byte[k] = storage[read_row[k]];
  end

  // walker, one fragment index a clock
  logic        head_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t      head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] head_end;
  logic [11:0] head_need;
  logic        head_ready, head_done, refill, end_issued;
  logic [15:0] base;
  logic [4:0]  outstanding;
  logic        credit, more, issue;
  logic        s1_valid, cont_valid;
  op_t         s1, issued;
  logic [11:0] s1_index, s1_next, other_addr, walk_addr;
  logic        release_slot;

  // the small terms are added first, so that each sum takes one carry chain
  logic [1:0] end_step;
  logic [4:0] need_step;

  assign end_step = 2'd1 + 2'(entry_out.second);
  assign need_step = 5'(REACH + 1) + 5'(entry_out.second) + 5'(entry_out.more);

  assign head_ready = head_valid && !end_issued
                   && (head.token || length_valid || {1'b0, frame_bytes} >= head_need);
  assign credit = outstanding < 5'(1 << RESULT_LOG2);

  // the last-in-bucket flag read last clock picks this clock's address, so
  // only the two block rams of the high metadata bits sit in this loop. the
  // flag comes late out of the block ram, so the decisions below are formed
  // without it and the flag only selects among them in their last LUT.
  (* keep *) logic walk_on, walk_port, take, take_candidate, take_token;
  (* keep *) logic issue_other, issue_walk, pop_idle, pop_take;
  (* keep *) logic [11:0] other_port;

  assign walk_on = s1_valid && !s1.is_end;
  assign take = credit && !cont_valid && head_ready;
  assign take_candidate = take && !head.token;
  assign take_token = take && head.token;
  assign issue_other = credit && (cont_valid || head_ready);
  assign issue_walk = credit && walk_on;
  assign pop_idle = entry_valid && !head_valid;
  assign pop_take = entry_valid && take;

  assign more = walk_on && !meta_high[7];
  assign issue = issue_other || (issue_walk && !meta_high[7]);
  assign s1_next = s1_index + 12'd1;
  assign other_addr = cont_valid ? s1_index : head.first;
  assign walk_addr = more ? s1_next : other_addr;

  // a table write holds the port, and its address enters ahead of the flag
  assign walk_port = walk_on && !meta_hold;
  assign other_port = meta_hold ? meta_hold_addr : other_addr;
  assign meta_addr = walk_port && !meta_high[7] ? s1_next : other_port;

  // a parked list step is still held in s1 and s1_index, because neither
  // changes while nothing issues
  always_comb begin
    if (more || cont_valid) begin
      issued = s1;
      issued.first = 1'b0;
    end else begin
      issued.is_end = head.token;
      issued.first = 1'b1;
      issued.anchor_end = head_end;
      issued.anchor_pos = base + 16'(head_end);
    end
    issued.closed = length_valid;
    issued.length = length_out[10:0];
    issued.carry = length_valid ? length_out[15:11] : frame_carry;
  end

  assign head_done = take && !more;
  assign refill = !head_valid || head_done;
  assign entry_pop = pop_idle || (pop_take && !more);
  assign took = take_candidate && !more;

  // a frame end moves the length fifo and the base a clock later, and the
  // head waits for that clock so that no candidate sees the old frame
  assign length_pop = end_issued;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_valid <= 1'b0;
      s1_valid <= 1'b0;
      cont_valid <= 1'b0;
      end_issued <= 1'b0;
      base <= '0;
    end else begin
      end_issued <= take_token && !more;
      if (refill) head_valid <= entry_valid;
      s1_valid <= issue;
      if (more && !issue) cont_valid <= 1'b1;
      else if (issue && !more) cont_valid <= 1'b0;
      if (length_pop) base <= base + 16'(length_out[10:0]);
    end

  always_ff @(posedge clk) begin
    if (refill) begin
      head <= entry_out;
      head_end <= entry_out.prior + 11'(end_step);
      head_need <= 12'(entry_out.prior) + 12'(need_step);
    end
    s1 <= issued;
    s1_index <= walk_addr;
  end

  assign meta_low_addr = s1_index;

  // the issue decision arrives late in the clock, so it only selects a sum.
  // slots are returned a clock late, which only delays an issue.
  logic [4:0] outstanding_kept;
  logic [1:0] returned;

  always_ff @(posedge clk or posedge rst)
    if (rst) returned <= '0;
    else returned <= 2'(release_slot) + 2'(result_pop);

  assign outstanding_kept = outstanding - 5'(returned);

  always_ff @(posedge clk or posedge rst)
    if (rst) outstanding <= '0;
    else outstanding <= issue ? outstanding_kept + 5'd1 : outstanding_kept;

  // stage 2, low metadata bits
  logic       s2_valid;
  op_t        s2;
  logic [7:0] s2_high;

  always_ff @(posedge clk or posedge rst)
    if (rst) s2_valid <= 1'b0;
    else s2_valid <= s1_valid;

  always_ff @(posedge clk) begin
    s2 <= s1;
    s2_high <= meta_high;
  end

  // stage 3, positions, bounds and read addresses
  logic        s3_valid;
  op_t         s3;
  /* verilator lint_off UNUSEDSIGNAL */
  meta_t       s3_meta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] start, stop;
  logic [8:0]  window_start;
  logic [15:0] age;
  logic [4:0]  pair_top;
  logic [15:0] window_below;
  logic [15:0] pair_start, pair_upto, slot;
  logic        start_ok, stop_ok, past_carry, expired, cand_expired, lost_walk, strobe_walk;

  always_ff @(posedge clk or posedge rst)
    if (rst) s3_valid <= 1'b0;
    else s3_valid <= s2_valid;

  always_ff @(posedge clk) begin
    s3 <= s2;
    s3_meta <= {s2_high, meta_low};
  end

  assign start = {1'b0, s3.anchor_end} - 12'd4 - 12'(s3_meta.anchor_offset);
  assign stop = start + 12'(s3_meta.len_m1) + 12'd1;
  assign start_ok = !start[11];
  assign stop_ok = !s3.closed || stop <= {1'b0, s3.length};
  assign past_carry = |stop[11:5] || stop[4:0] > s3.carry;
  assign window_start = s3.anchor_pos[8:0] - 9'd4 - 9'(s3_meta.anchor_offset);
  assign age = write_pos - s3.anchor_pos;
  assign expired = s3_valid && !s3.is_end && age >= EXPIRY;
  assign strobe_walk = expired && (s3.first || !cand_expired);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cand_expired <= 1'b0;
      lost_walk <= 1'b0;
    end else if (s3_valid) begin
      if (!s3.is_end) cand_expired <= expired || (!s3.first && cand_expired);
      lost_walk <= s3.is_end ? 1'b0 : lost_walk || expired;
    end

  // banks below the start of a read take the next row. the pair slots in use
  // wrap around from the bank of the first pair.
  assign window_below = ~(16'hffff << window_start[3:0]);
  assign pair_start = ~(16'hffff << s3_meta.pair[3:0]);
  assign pair_top = 5'(s3_meta.pair[3:0]) + 5'(s3_meta.len_m1[4:1]);
  assign pair_upto = ~(16'hfffe << pair_top[3:0]);
  assign slot = pair_top[4] ? ~pair_start | pair_upto : ~pair_start & pair_upto;

  // stage 4, window read and pattern addresses. the pattern pairs arrive in
  // stage 5 straight from the block rams.
  logic        s4_valid, s4_end, s4_lost, s4_ok;
  logic [4:0]  s4_shift;
  logic [15:0] s4_slot;
  result_t     s4_fields;
  logic [3:0]  window_row, window_next;
  logic [15:0] window_wrap;
  logic        window_half;

  always_ff @(posedge clk or posedge rst)
    if (rst) s4_valid <= 1'b0;
    else s4_valid <= s3_valid;

  always_ff @(posedge clk) begin
    s4_end <= s3.is_end;
    s4_lost <= lost_walk;
    s4_ok <= start_ok && stop_ok && past_carry && !expired;
    s4_shift <= window_start[4:0] - {s3_meta.pair[3:0], 1'b0};
    s4_slot <= slot;
    window_row <= window_start[8:5];
    window_next <= window_start[8:5] + 4'd1;
    window_wrap <= window_below;
    window_half <= window_start[4];
    pair_base <= s3_meta.pair[13:4];
    pair_below <= pair_start;
    s4_fields.done <= s3.is_end;
    s4_fields.lost <= 1'b0;
    s4_fields.sig <= s3_meta.sig;
    s4_fields.frag <= s3_meta.frag;
    s4_fields.last <= s3_meta.last;
    s4_fields.chain <= s3_meta.chain;
    s4_fields.start <= start[10:0];
    s4_fields.len_m1 <= s3_meta.len_m1;
  end

  // a bank is below the start when it is in the lower half and the start in
  // the upper, or below the start within its half
  always_comb
    for (int k = 0; k < 32; k++)
      read_row[k] = (k < 16 ? window_half || window_wrap[k % 16] : window_half && window_wrap[k % 16])
                  ? window_next : window_row;

  // stage 5, rotation by pairs
  logic              s5_valid, s5_end, s5_lost, s5_ok;
  logic              s5_step;
  logic [15:0]       s5_slot;
  result_t           s5_fields;
  logic [31:0][7:0]  s5_window;
  logic [4:1]        s5_rotate;
  logic [31:0][7:0]  aligned;
  logic [31:0][7:0]  align [5];

  always_ff @(posedge clk or posedge rst)
    if (rst) s5_valid <= 1'b0;
    else s5_valid <= s4_valid;

  always_ff @(posedge clk) begin
    s5_end <= s4_end;
    s5_lost <= s4_lost;
    s5_ok <= s4_ok;
    s5_step <= s4_shift[0];
    s5_slot <= s4_slot;
    s5_fields <= s4_fields;
    s5_window <= window_byte;
    s5_rotate <= s4_shift[4:1];
  end

  // rotation by whole byte pairs
  always_comb begin
    align[4] = s5_window;
    for (int level = 4; level >= 1; level--)
      for (int j = 0; j < 32; j++)
        align[level - 1][j] = s5_rotate[level] ? align[level][(j + (1 << level)) % 32] : align[level][j];
    aligned = align[0];
  end

  // stage 6, rotation by one byte and byte compare
  logic              s6_valid, s6_end, s6_lost, s6_ok, s6_step;
  logic [15:0]       s6_slot;
  result_t           s6_fields;
  logic [31:0][7:0]  s6_window;
  logic [15:0][17:0] s6_pattern;
  logic [31:0]       byte_ok;

  always_ff @(posedge clk or posedge rst)
    if (rst) s6_valid <= 1'b0;
    else s6_valid <= s5_valid;

  always_ff @(posedge clk) begin
    s6_end <= s5_end;
    s6_lost <= s5_lost;
    s6_ok <= s5_ok;
    s6_step <= s5_step;
    s6_slot <= s5_slot;
    s6_fields <= s5_fields;
    s6_window <= aligned;
    s6_pattern <= pair_data;
  end

  for (genvar j = 0; j < 32; j++) begin : compare
    logic [7:0] payload_byte;
    logic [8:0] pattern_byte;
    // kept, because synthesis otherwise spreads the byte compare over about
    // a tenth more LUTs
    (* keep *) logic [7:0] same;

    assign payload_byte = s6_step ? s6_window[(j + 1) % 32] : s6_window[j];
    assign pattern_byte = s6_pattern[j / 2][9 * (j % 2) +: 9];
    assign same = ~(payload_byte ^ pattern_byte[7:0]);
    assign byte_ok[j] = !s6_slot[j / 2] || pattern_byte[8] || &same;
  end

  // stage 7, fragment decision
  logic        s7_valid, s7_end, s7_lost, s7_ok;
  logic [31:0] s7_bytes;
  result_t     s7_fields;

  always_ff @(posedge clk or posedge rst)
    if (rst) s7_valid <= 1'b0;
    else s7_valid <= s6_valid;

  always_ff @(posedge clk) begin
    s7_end <= s6_end;
    s7_lost <= s6_lost;
    s7_ok <= s6_ok;
    s7_bytes <= byte_ok;
    s7_fields <= s6_fields;
  end

  assign result_push = s7_valid && (s7_end || (s7_ok && &s7_bytes));
  assign release_slot = s7_valid && !result_push;

  always_comb begin
    result_in = s7_fields;
    result_in.lost = s7_lost;
  end

  // output order
  logic  load, send_control, send_hit, send_end;
  logic [15:0] hit_index;
  hit_t  hit;

  assign load = !hit_valid || hit_ready;
  assign send_control = control_valid && control_out.kind != BEAT_END;
  assign send_hit = !send_control && result_valid && !result_out.done;
  assign send_end = !send_control && result_valid && result_out.done && control_valid;
  assign control_pop = load && (send_control || send_end);
  assign result_pop = load && (send_hit || send_end);

  always_comb begin
    hit.sig = result_out.sig;
    hit.frag = result_out.frag;
    hit.last = result_out.last;
    hit.chain = result_out.chain;
    hit.start = result_out.start;
    hit.len_m1 = result_out.len_m1;
    hit.index = hit_index;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hit_valid <= 1'b0;
      hit_index <= '0;
    end else if (load) begin
      hit_valid <= send_control || send_hit || send_end;
      if (send_control && control_out.kind == BEAT_MARKER) hit_index <= '0;
      else if (send_hit) hit_index <= hit_index + 16'd1;
    end

  always_ff @(posedge clk)
    if (load) begin
      if (send_hit) begin
        hit_beat.kind <= HIT_HIT;
        hit_beat.payload <= PAYLOAD_BITS'(hit);
      end else begin
        hit_beat.kind <= hit_kind_e'(control_out.kind);
        hit_beat.payload <= control_out.payload;
        if (send_end) hit_beat.payload[0] <= control_out.payload[0] || result_out.lost;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) overflow_strobe <= 1'b0;
    else overflow_strobe <= dropped || strobe_walk;

endmodule
