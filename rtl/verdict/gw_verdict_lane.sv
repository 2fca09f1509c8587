module gw_verdict_lane (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [15:0]                 now,
  input  logic                        scan_active,
  input  logic                        flag_policy,
  input  logic [7:0]                  deadline,

  input  logic                        copy_valid,
  output logic                        copy_ready,
  input  gw_pkg::rx_beat_t            copy_beat,

  input  logic                        info_valid,
  output logic                        info_ready,
  input  gw_pkg::frame_info_t         info,
  output logic                        info_want,
  input  logic                        store_ready,

  input  logic [1:0]                  res_valid,
  output logic [1:0]                  res_ready,
  input  gw_pkg::result_beat_t [1:0]  res_beat,

  output logic                        tx_valid,
  input  logic                        tx_ready,
  output gw_pkg::tx_beat_t            tx_beat,
  output logic                        backlog_high,

  output logic                        block_valid,
  output logic [9:0]                  block_slot,
  output logic                        flag_valid,
  output logic [9:0]                  flag_slot,
  output logic                        sweep_done_valid,
  output logic [9:0]                  sweep_done_slot,

  output logic                        job_valid,
  input  logic                        job_ready,
  output logic                        job_late,
  output logic                        job_event,
  output logic                        job_flag,
  output logic [15:0]                 job_seq,
  output logic [9:0]                  job_slot,
  output logic [10:0]                 job_sig,
  output logic [31:0]                 job_end_offset,
  output logic [7:0]                  job_causes,
  output logic                        last_block_valid,
  output logic [9:0]                  last_block_slot,
  input  logic                        late_block_valid,
  input  logic                        late_flag_valid,
  input  logic [9:0]                  late_slot,

  output logic [8:0]                  count_strobe,
  output logic                        late_strobe
);

  import gw_pkg::*;

  localparam int BUFFER_LOG2 = 10;
  localparam int FRAMES_LOG2 = 5;
  localparam int PENDING_LOG2 = 3;
  localparam int PENDING = 1 << PENDING_LOG2;

  // copy writer
  logic [BUFFER_LOG2:0] wr_ptr;
  logic [BUFFER_LOG2:0] rd_ptr;
  logic [BUFFER_LOG2:0] frame_start;
  logic [BUFFER_LOG2:0] used;
  logic [FRAMES_LOG2:0] stored_frames;
  logic [6:0]           held_late;
  logic                 records_full;
  logic                 in_frame;
  logic                 aborted;
  logic                 starting;
  logic                 abort_now;
  logic                 write_word;
  logic                 copy_fire;
  logic                 frame_released;
  logic                 released;
  logic                 outcome_push_ready;
  logic                 read_word;
  logic [17:0]          read_data;

  assign used = wr_ptr - rd_ptr;
  // a registered flag in place of the reset itself, which would otherwise
  // carry the reset copy's long net into the parser's FIFO enables
  logic running;

  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else running <= 1'b1;

  assign copy_ready = outcome_push_ready && running;
  assign copy_fire = copy_valid && copy_ready;
  assign starting = copy_beat.first || !in_frame;

  // A frame that meets a full buffer, or 32 records held, is not kept. The
  // records are the stored frames and the late frames that have left the
  // buffer with a DONE still due.
  assign records_full = 7'(stored_frames) + held_late >= 7'd32;
  assign abort_now = starting
    ? (records_full || used[BUFFER_LOG2])
    : (aborted || used[BUFFER_LOG2]);
  assign write_word = copy_fire && !abort_now;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_ptr <= '0;
      frame_start <= '0;
      in_frame <= 1'b0;
      aborted <= 1'b0;
    end else if (copy_fire) begin
      if (starting) frame_start <= wr_ptr;
      in_frame <= !copy_beat.last;
      aborted <= abort_now;
      if (write_word) wr_ptr <= wr_ptr + 1'b1;
      else if (abort_now && !starting) wr_ptr <= frame_start;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) stored_frames <= '0;
    else stored_frames <= stored_frames
      + (copy_fire && copy_beat.last && !abort_now)
      - released;

  gw_ram_sdp #(.WIDTH(18), .DEPTH_LOG2(BUFFER_LOG2)) buffer (
    .wr_clk (clk),
    .wr_en  (write_word),
    .wr_addr(wr_ptr[BUFFER_LOG2-1:0]),
    .wr_data({copy_beat.keep, copy_beat.data}),
    .rd_clk (clk),
    .rd_en  (read_word),
    .rd_addr(rd_ptr[BUFFER_LOG2-1:0]),
    .rd_data(read_data)
  );

  // frames written, in arrival order
  logic                 outcome_valid;
  logic                 outcome_pop;
  logic [15:0]          outcome_time;
  logic                 outcome_stored;
  logic [BUFFER_LOG2:0] outcome_end;

  gw_verdict_fifo #(.WIDTH(16 + 1 + BUFFER_LOG2 + 1), .DEPTH_LOG2(PENDING_LOG2)) outcomes (
    .clk     (clk),
    .rst     (rst),
    .wr_valid(copy_fire && copy_beat.last),
    .wr_ready(outcome_push_ready),
    .wr_data ({now, !abort_now, write_word ? wr_ptr + 1'b1 : wr_ptr}),
    .rd_valid(outcome_valid),
    .rd_ready(outcome_pop),
    .rd_data ({outcome_time, outcome_stored, outcome_end})
  );

  // frame info awaiting a verdict; the slots are also kept in flops for the compare
  logic [PENDING_LOG2:0]    info_wr;
  logic [PENDING_LOG2:0]    info_rd;
  logic [34:0]              pending_info [PENDING];
  logic [PENDING-1:0][9:0]  pending_slot;
  logic [PENDING-1:0]       pending_blocked;
  logic [PENDING-1:0]       pending_flagged;
  logic                     info_space;
  logic                     info_waiting;
  logic                     info_present;
  logic                     info_fire;
  logic                     decide;
  logic [PENDING_LOG2-1:0]  head;
  logic [PENDING_LOG2-1:0]  tail;

  assign head = info_rd[PENDING_LOG2-1:0];
  assign tail = info_wr[PENDING_LOG2-1:0];
  assign info_space = info_wr[PENDING_LOG2] == info_rd[PENDING_LOG2] || tail != head;
  assign info_waiting = info_wr != info_rd;
  assign info_want = info_valid && info_space;
  assign info_ready = info_space && store_ready;
  assign info_fire = info_valid && info_ready;

  always_ff @(posedge clk)
    if (info_fire)
      pending_info[tail] <= {info.slot, info.seq[15:0], info.chained, info.no_slot, info.dropped,
        info.blocked, info.flagged, info.fcs_bad, info.runt, info.oversize, info.truncated};

  // The oldest entry is copied to flops and stays there through its verdict
  // cycle. The copy is empty in the cycle after a verdict, so no frame is
  // waiting then.
  logic [9:0]  head_slot;
  logic [15:0] head_seq;
  logic        head_chained;
  logic        head_no_slot;
  logic        head_dropped;
  logic        head_blocked;
  logic        head_flagged;
  logic        head_fcs_bad;
  logic        head_runt;
  logic        head_oversize;
  logic        head_truncated;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      info_present <= 1'b0;
      {head_slot, head_seq, head_chained, head_no_slot, head_dropped, head_blocked, head_flagged,
        head_fcs_bad, head_runt, head_oversize, head_truncated} <= '0;
    end else begin
      info_present <= info_present ? !decide : info_waiting;
      if (!info_present && info_waiting)
        {head_slot, head_seq, head_chained, head_no_slot, head_dropped, head_blocked, head_flagged,
          head_fcs_bad, head_runt, head_oversize, head_truncated} <= pending_info[head];
    end

  // A block or flag is applied to every frame of the slot still awaiting its
  // verdict, because the flow tracker looked those frames up before it heard of it.
  // An info taken while the pulse is out is marked as well, because the
  // tracker sets blocked and flagged only in infos that it offers after the pulse.
  logic       mark_block;
  logic       mark_flag;
  logic [9:0] mark_slot;
  logic       info_block;
  logic       info_flag;

  assign info_block = (mark_block && info.slot == mark_slot) || (block_valid && info.slot == block_slot);
  assign info_flag = (mark_flag && info.slot == mark_slot) || (flag_valid && info.slot == flag_slot);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      info_wr <= '0;
      info_rd <= '0;
      pending_slot <= '0;
      pending_blocked <= '0;
      pending_flagged <= '0;
    end else begin
      for (int i = 0; i < PENDING; i++)
        if (pending_slot[i] == mark_slot) begin
          if (mark_block) pending_blocked[i] <= 1'b1;
          if (mark_flag) pending_flagged[i] <= 1'b1;
        end
      if (info_fire) begin
        pending_slot[tail] <= info.slot;
        pending_blocked[tail] <= info_block;
        pending_flagged[tail] <= info_flag;
        info_wr <= info_wr + 1'b1;
      end
      if (decide) info_rd <= info_rd + 1'b1;
    end

  // deadline of the oldest frame
  logic expired;
  logic decided;

  always_ff @(posedge clk or posedge rst)
    if (rst) expired <= 1'b0;
    else expired <= outcome_valid && (now - outcome_time) >= {8'd0, deadline};

  // Results of the frame awaiting its verdict. They are cleared in the cycle
  // after its verdict, when the head is empty and no result is taken.
  logic [1:0]  done;
  logic [7:0]  unit_causes;
  logic        match_valid;
  logic [15:0] match_index;
  logic [10:0] match_sig;
  logic [31:0] match_end;
  logic [15:0] last_seq;
  logic        last_valid;
  logic        blocked_history [64];
  logic [1:0]       due_open;
  logic [1:0][7:0]  due_seq;
  logic [1:0]       due_moved;
  logic        turn;
  logic        job_free;
  logic        late_issue;

  logic                decide_possible;
  logic [1:0]          actionable;
  logic [1:0]          offered;
  logic [1:0]          class_valid;
  logic [1:0]          class_sweep;
  logic [1:0]          class_late;
  logic [1:0]          class_late_match;
  logic [1:0]          class_late_flag;
  logic [1:0]          class_due;
  logic [1:0]          class_passed;
  logic [1:0]          skip;
  logic [1:0]          class_current;
  logic [1:0]          class_better;
  logic [1:0]          sweep_push_ready;
  logic [1:0]          sweep_valid;
  logic [9:0]          sweep_head;
  logic [1:0][15:0]    beat_seq;
  logic [1:0][7:0]     beat_causes;
  logic [1:0][9:0]     beat_slot;
  match_result_t [1:0] beat_match;
  logic                take;
  logic                gather;
  logic                pick;
  logic                picked_done;
  logic [15:0]         picked_seq;
  logic [7:0]          picked_causes;
  match_result_t       picked_match;

  // Each beat is classified against the waiting frame in the cycle before it is
  // taken. A take or a verdict voids the class, so a lane takes a result at most
  // every other cycle.
  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    result_beat_t  beat;
    done_result_t  done_result;
    sweep_result_t sweep_result;
    logic [15:0]   distance;
    logic          late;
    logic          awaited;
    logic [7:0]    past_record;

    assign beat = res_beat[unit];
    assign beat_match[unit] = match_result_t'(beat.payload);
    assign done_result = done_result_t'(beat.payload[$bits(done_result_t)-1:0]);
    assign sweep_result = sweep_result_t'(beat.payload[$bits(sweep_result_t)-1:0]);
    assign beat_seq[unit] = beat.kind == RESULT_MATCH ? beat_match[unit].seq : done_result.seq;
    assign beat_causes[unit] = done_result.causes;
    assign beat_slot[unit] = sweep_result.slot;

    // seq order is taken modulo 2^16 against the frame awaiting its verdict, or
    // against the last one decided while none is waiting
    assign distance = beat_seq[unit] - (info_present ? head_seq : last_seq);
    assign late = info_present ? distance[15] : last_valid && (distance[15] || distance == '0);
    assign awaited = due_open[unit] && due_seq[unit] == beat_seq[unit][7:0];
    assign past_record = beat_seq[unit][7:0] - due_seq[unit];

    // The late record of a frame is written in the cycle after its verdict,
    // and the oldest due record reaches its flops a cycle after it changes,
    // so those cycles classify nothing either.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        class_valid[unit] <= 1'b0;
        class_sweep[unit] <= 1'b0;
        class_late[unit] <= 1'b0;
        class_late_match[unit] <= 1'b0;
        class_late_flag[unit] <= 1'b0;
        class_due[unit] <= 1'b0;
        class_passed[unit] <= 1'b0;
        class_current[unit] <= 1'b0;
        class_better[unit] <= 1'b0;
      end else begin
        class_valid[unit] <= res_valid[unit] && !take && !decide && !decided && !skip[unit]
          && !due_moved[unit];
        class_sweep[unit] <= beat.kind == RESULT_SWEEP_DONE;
        class_late[unit] <= late;
        class_late_match[unit] <= late && awaited && beat.kind == RESULT_MATCH
          && !blocked_history[beat_seq[unit][5:0]];
        class_late_flag[unit] <= late && awaited && beat.kind == RESULT_DONE && done_result.causes != '0;
        class_due[unit] <= late && awaited && beat.kind == RESULT_DONE;
        class_passed[unit] <= late && due_open[unit] && beat.kind != RESULT_SWEEP_DONE
          && !past_record[7] && past_record != '0;
        class_current[unit] <= info_present && distance == '0;
        class_better[unit] <= !match_valid || beat_match[unit].index < match_index;
      end

    // A late result of a frame after the unit's oldest due record means that
    // the record's DONE will not come. The record is skipped and the result
    // classified again.
    assign skip[unit] = class_valid[unit] && class_passed[unit];

    // results wait while the frame can be decided
    always_comb begin
      actionable[unit] = 1'b0;
      if (!class_valid[unit]) actionable[unit] = 1'b0;
      else if (class_sweep[unit]) actionable[unit] = sweep_push_ready[unit];
      else if (class_passed[unit]) actionable[unit] = 1'b0;
      else if (class_late_match[unit] || class_late_flag[unit]) actionable[unit] = job_free && !decide_possible;
      else if (class_late[unit]) actionable[unit] = 1'b1;
      else if (class_current[unit]) actionable[unit] = !decide_possible;
    end
  end

  assign offered = actionable & res_valid;
  assign pick = offered[turn] ? turn : !turn;
  assign take = |offered;
  assign res_ready[0] = take && !pick;
  assign res_ready[1] = take && pick;
  assign late_issue = take && (class_late_match[pick] || class_late_flag[pick]);
  assign gather = take && !class_sweep[pick] && !class_late[pick] && class_current[pick];
  assign picked_done = pick ? res_beat[1].kind == RESULT_DONE : res_beat[0].kind == RESULT_DONE;
  assign picked_seq = pick ? beat_seq[1] : beat_seq[0];
  assign picked_causes = pick ? beat_causes[1] : beat_causes[0];
  assign picked_match = pick ? beat_match[1] : beat_match[0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      turn <= 1'b0;
      done <= '0;
      unit_causes <= '0;
      match_valid <= 1'b0;
      match_index <= '0;
      match_sig <= '0;
      match_end <= '0;
    end else begin
      if (take) turn <= !pick;
      if (decided) begin
        done <= '0;
        unit_causes <= '0;
        match_valid <= 1'b0;
      end else if (gather) begin
        if (picked_done) begin
          done[pick] <= 1'b1;
          unit_causes <= unit_causes | picked_causes;
        end else if (class_better[pick]) begin
          match_valid <= 1'b1;
          match_index <= picked_match.index;
          match_sig <= picked_match.sig;
          match_end <= picked_match.end_offset;
        end
      end
    end

  // sweep completions, paired per unit in order
  gw_fifo #(.WIDTH(10), .DEPTH_LOG2(2)) sweeps_0 (
    .clk     (clk),
    .rst     (rst),
    .wr_valid(take && !pick && class_sweep[0]),
    .wr_ready(sweep_push_ready[0]),
    .wr_data (beat_slot[0]),
    .rd_valid(sweep_valid[0]),
    .rd_ready(&sweep_valid),
    .rd_data (sweep_head),
    .level   ()
  );

  gw_fifo #(.WIDTH(10), .DEPTH_LOG2(2)) sweeps_1 (
    .clk     (clk),
    .rst     (rst),
    .wr_valid(take && pick && class_sweep[1]),
    .wr_ready(sweep_push_ready[1]),
    .wr_data (beat_slot[1]),
    .rd_valid(sweep_valid[1]),
    .rd_ready(&sweep_valid),
    .rd_data (),
    .level   ()
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep_done_valid <= 1'b0;
      sweep_done_slot <= '0;
    end else begin
      sweep_done_valid <= &sweep_valid;
      if (&sweep_valid) sweep_done_slot <= sweep_head;
    end

  // verdict
  logic       both_done;
  logic       discard;
  logic       late_frame;
  logic       error;
  logic       was_blocked;
  logic       flagged;
  logic       unscanned;
  logic       drop;
  logic       event_now;
  logic [7:0] causes;
  logic       ready_now;
  logic       tx_push_ready;

  assign both_done = &done;
  assign discard = head_chained && !scan_active;
  // a frame dropped at the receive path is an empty stub that is never sent
  assign error = head_fcs_bad || head_runt || head_oversize || head_truncated || head_dropped;
  assign was_blocked = head_blocked || pending_blocked[head];
  assign unscanned = !head_chained && !head_no_slot && !head_dropped;
  assign late_frame = head_chained && !both_done && !discard && expired;

  // a late frame that nothing else drops follows the policy
  always_comb begin
    causes = unit_causes;
    if (late_frame && flag_policy && !error && !was_blocked && !match_valid) causes[CAUSE_LATE] = 1'b1;
    if (!outcome_stored) causes[CAUSE_FRAME_BUFFER_FULL] = 1'b1;
    if (head_no_slot) causes[CAUSE_FLOW_TABLE_FULL] = 1'b1;
    if (head_dropped && (head_chained || head_no_slot)) causes[CAUSE_QUEUE_OVERFLOW] = 1'b1;
    if (head_truncated) causes[CAUSE_LINK_LOSS] = 1'b1;
    if (discard) causes[CAUSE_STATE_DISCARD] = 1'b1;
  end

  assign flagged = head_flagged || pending_flagged[head] || causes != '0;
  assign event_now = match_valid && !was_blocked;
  assign drop = error || was_blocked || match_valid || !outcome_stored
    || ((flagged || unscanned) && flag_policy);
  assign ready_now = !head_chained || both_done || expired || discard;
  assign decide_possible = info_present && outcome_valid && ready_now;
  assign decide = decide_possible && job_free && (!outcome_stored || tx_push_ready);
  assign outcome_pop = decide;

  // The verdict's effects are registered every cycle and applied in the next,
  // when decided is set, to keep decide off their enables. The transmit queue
  // cannot fill meanwhile, because nothing else writes it.
  logic                 verdict_stored;
  logic                 verdict_forward;
  logic [BUFFER_LOG2:0] verdict_end;
  logic                 verdict_block;
  logic                 verdict_flag;
  logic [9:0]           verdict_slot;
  logic [8:0]           verdict_counts;
  logic [1:0]           verdict_due;
  logic                 verdict_late;
  logic [7:0]           verdict_seq;
  logic [1:0]           verdict_sync;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      decided <= 1'b0;
      verdict_stored <= 1'b0;
      verdict_forward <= 1'b0;
      verdict_end <= '0;
      verdict_block <= 1'b0;
      verdict_flag <= 1'b0;
      verdict_slot <= '0;
      verdict_counts <= '0;
      verdict_due <= '0;
      verdict_late <= 1'b0;
      verdict_seq <= '0;
      verdict_sync <= '0;
    end else begin
      decided <= decide;
      verdict_stored <= outcome_stored;
      verdict_forward <= !drop;
      verdict_end <= outcome_end;
      verdict_block <= event_now && !head_no_slot && scan_active;
      verdict_flag <= causes != '0 && !head_no_slot && scan_active;
      verdict_slot <= head_slot;
      verdict_counts[0] <= !head_dropped;
      verdict_counts[1] <= head_fcs_bad;
      verdict_counts[2] <= head_runt;
      verdict_counts[3] <= head_oversize;
      verdict_counts[4] <= head_truncated;
      verdict_counts[5] <= !error && (was_blocked || match_valid);
      verdict_counts[6] <= !error && !was_blocked && !match_valid && flagged
        && (flag_policy || !outcome_stored);
      verdict_counts[7] <= !error && !was_blocked && !match_valid && flagged
        && !flag_policy && outcome_stored;
      verdict_counts[8] <= unscanned;
      verdict_due <= late_frame ? ~done : 2'b00;
      verdict_late <= late_frame && !head_dropped;
      verdict_seq <= head_seq[7:0];
      verdict_sync <= head_chained && !discard ? done : 2'b00;
    end

  // Report jobs. While no job is held, the job flops follow the oldest frame,
  // or the picked result when no frame can be decided, and decide or a late
  // result only sets job_valid. A late MATCH flags the flow with LATE, and a
  // late DONE with its own causes.
  assign job_free = !job_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      job_valid <= 1'b0;
      job_late <= 1'b0;
      job_event <= 1'b0;
      job_flag <= 1'b0;
      job_seq <= '0;
      job_slot <= '0;
      job_sig <= '0;
      job_end_offset <= '0;
      job_causes <= '0;
    end else begin
      if (job_ready) job_valid <= 1'b0;
      if ((decide && (event_now || flagged)) || late_issue) job_valid <= 1'b1;
      if (job_free && decide_possible) begin
        job_late <= 1'b0;
        job_event <= event_now;
        job_flag <= flagged;
        job_seq <= head_seq;
        job_slot <= head_slot;
        job_sig <= match_sig;
        job_end_offset <= match_end;
        job_causes <= causes;
      end else if (job_free) begin
        job_late <= 1'b1;
        job_event <= !picked_done;
        job_flag <= 1'b1;
        job_seq <= picked_seq;
        job_slot <= '0;
        job_sig <= picked_match.sig;
        job_end_offset <= picked_match.end_offset;
        job_causes <= picked_done ? picked_causes : 8'(1 << CAUSE_LATE);
      end
    end

  // Blocks and flags toward the flow tracker. A late block or flag comes only
  // while its lane holds the job, so it never meets a verdict and one slot
  // serves both marks.
  assign mark_block = late_block_valid || (decided && verdict_block);
  assign mark_flag = late_flag_valid || (decided && verdict_flag);
  assign mark_slot = late_block_valid || late_flag_valid ? late_slot : verdict_slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      block_valid <= 1'b0;
      block_slot <= '0;
      flag_valid <= 1'b0;
      flag_slot <= '0;
      last_block_valid <= 1'b0;
      last_block_slot <= '0;
      last_valid <= 1'b0;
      last_seq <= '0;
      count_strobe <= '0;
      late_strobe <= 1'b0;
    end else begin
      block_valid <= mark_block;
      block_slot <= mark_slot;
      flag_valid <= mark_flag;
      flag_slot <= mark_slot;
      if (mark_block) begin
        last_block_valid <= 1'b1;
        last_block_slot <= mark_slot;
      end

      // the head leaves only by a verdict, so its last seq is the last decided
      if (info_present) begin
        last_valid <= 1'b1;
        last_seq <= head_seq;
      end

      count_strobe <= decided ? verdict_counts : '0;
      late_strobe <= decided && verdict_late;
    end

  // the history has no reset, because a stale bit can only hold back a late event
  initial for (int i = 0; i < 64; i++) blocked_history[i] = 1'b0;

  always_ff @(posedge clk)
    if (decide) blocked_history[head_seq[5:0]] <= was_blocked || match_valid;

  // Late records, one for each late frame, in the order of the verdicts. The
  // records still due from unit 0 run from due_at_0 to the tail, those from
  // unit 1 from due_at_1, because each unit returns its DONE beats in frame
  // order, and a result applies only to the oldest record due from its unit
  // and only with its seq. A verdict that has a unit's DONE moves that unit
  // past every record, so a record whose DONE never comes is given up.
  // Records behind both pointers leave one a clock. held_late counts the
  // records that hold no frame in the buffer.
  localparam int LATE_LOG2 = 6;

  logic [LATE_LOG2:0]   late_head;
  logic [LATE_LOG2:0]   late_tail;
  logic [LATE_LOG2:0]   due_at_0;
  logic [LATE_LOG2:0]   due_at_1;
  logic [(1 << LATE_LOG2)-1:0] outside;
  logic                 late_room;
  logic                 late_create;
  logic                 late_retire;
  logic                 leave_valid;
  logic [LATE_LOG2:0]   leave_record;
  logic                 leave_due;
  logic                 head_due;
  logic [LATE_LOG2:0]   head_offset;
  logic                 was_active;

  assign late_room = late_tail - late_head != 7'(1 << LATE_LOG2);
  assign late_create = decided && verdict_due != '0 && late_room;
  assign late_retire = late_head != due_at_0 && late_head != due_at_1
    && !(leave_valid && leave_record == late_head);

  // one copy of the seqs for each unit's pointer, read into flops
  for (genvar unit = 0; unit < 2; unit++) begin : g_due
    (* ram_style = "distributed" *) logic [7:0] record_seq [1 << LATE_LOG2];

    always_ff @(posedge clk)
      if (late_create) record_seq[late_tail[LATE_LOG2-1:0]] <= verdict_seq;

    always_ff @(posedge clk)
      due_seq[unit] <= record_seq[unit == 0 ? due_at_0[LATE_LOG2-1:0] : due_at_1[LATE_LOG2-1:0]];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      was_active <= 1'b0;
      due_open <= '0;
      due_moved <= '0;
    end else begin
      was_active <= scan_active;
      due_open[0] <= due_at_0 != late_tail;
      due_open[1] <= due_at_1 != late_tail;
      due_moved[0] <= decided || (was_active && !scan_active) || skip[0] || (take && !pick && class_due[0]);
      due_moved[1] <= decided || (was_active && !scan_active) || skip[1] || (take && pick && class_due[1]);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      late_head <= '0;
      late_tail <= '0;
      due_at_0 <= '0;
      due_at_1 <= '0;
      outside <= '0;
      held_late <= '0;
    end else if (!scan_active) begin
      late_head <= late_tail;
      due_at_0 <= late_tail;
      due_at_1 <= late_tail;
      held_late <= '0;
    end else begin
      if (late_create) begin
        late_tail <= late_tail + 1'b1;
        outside[late_tail[LATE_LOG2-1:0]] <= !verdict_stored;
      end
      if (decided && verdict_sync[0]) due_at_0 <= late_tail + late_create;
      else if ((take && !pick && class_due[0]) || skip[0]) due_at_0 <= due_at_0 + 1'b1;
      if (decided && verdict_sync[1]) due_at_1 <= late_tail + late_create;
      else if ((take && pick && class_due[1]) || skip[1]) due_at_1 <= due_at_1 + 1'b1;
      if (late_retire) late_head <= late_head + 1'b1;
      if (leave_valid && leave_due) outside[leave_record[LATE_LOG2-1:0]] <= 1'b1;
      held_late <= held_late
        + 7'(late_create && !verdict_stored)
        + 7'(leave_valid && leave_due)
        - 7'(late_retire && outside[late_head[LATE_LOG2-1:0]]);
    end

  // transmit in arrival order
  logic                 tx_entry_valid;
  logic [15:0]          tx_entry_time;
  logic                 tx_entry_forward;
  logic [BUFFER_LOG2:0] tx_entry_end;
  logic                 tx_entry_late;
  logic [LATE_LOG2:0]   tx_entry_record;
  logic                 read_last;
  logic                 read_pending;
  logic                 read_pending_last;
  logic [2:0]           out_level;
  logic [18:0]          out_data;

  gw_verdict_fifo #(.WIDTH(16 + 1 + BUFFER_LOG2 + 1 + 1 + LATE_LOG2 + 1), .DEPTH_LOG2(FRAMES_LOG2), .BYPASS(1'b1)) tx_queue (
    .clk     (clk),
    .rst     (rst),
    .wr_valid(decided && verdict_stored),
    .wr_ready(tx_push_ready),
    .wr_data ({now, verdict_forward, verdict_end, late_create, late_tail}),
    .rd_valid(tx_entry_valid),
    .rd_ready(frame_released),
    .rd_data ({tx_entry_time, tx_entry_forward, tx_entry_end, tx_entry_late, tx_entry_record})
  );

  // A frame that leaves the buffer is counted off a clock later, and a late
  // frame whose record is still due then starts to count as a record. The
  // record is tested in the clock of the release, when it cannot retire
  // because it is due, and it is held in place in the next.
  assign head_offset = tx_entry_record - late_head;
  assign head_due = head_offset < late_tail - late_head
    && (head_offset >= due_at_0 - late_head || head_offset >= due_at_1 - late_head);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      released <= 1'b0;
      leave_valid <= 1'b0;
      leave_due <= 1'b0;
      leave_record <= '0;
    end else begin
      released <= frame_released;
      leave_valid <= frame_released && tx_entry_late;
      leave_due <= head_due;
      leave_record <= tx_entry_record;
    end

  assign read_word = tx_entry_valid && tx_entry_forward
    && ({1'b0, out_level} + read_pending) < 4'd4;
  assign read_last = rd_ptr + 1'b1 == tx_entry_end;
  assign frame_released = tx_entry_valid && (!tx_entry_forward || (read_word && read_last));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_ptr <= '0;
      read_pending <= 1'b0;
      read_pending_last <= 1'b0;
    end else begin
      read_pending <= read_word;
      read_pending_last <= read_last;
      if (tx_entry_valid && !tx_entry_forward) rd_ptr <= tx_entry_end;
      else if (read_word) rd_ptr <= rd_ptr + 1'b1;
    end

  gw_fifo #(.WIDTH(19), .DEPTH_LOG2(2)) tx_out (
    .clk     (clk),
    .rst     (rst),
    .wr_valid(read_pending),
    .wr_ready(),
    .wr_data ({read_pending_last, read_data}),
    .rd_valid(tx_valid),
    .rd_ready(tx_ready),
    .rd_data (out_data),
    .level   (out_level)
  );

  assign tx_beat.last = out_data[18];
  assign tx_beat.keep = out_data[17:16];
  assign tx_beat.data = out_data[15:0];

  // Transmit line model, in sixteenths of a byte time (25 to a scan clock).
  // The MAC and the output fifo hold up to 45 words, so a frame can lag by
  // 0.7 us before the reader sees it wait. The model counts the words handed
  // over, with a preamble before each frame, and sends them at line rate. At a
  // frame end it steps back by the gap, so the gap is sent like data, and it
  // catches up with the MAC whenever both run dry.
  localparam int LINE_BITS = 14;
  localparam logic [LINE_BITS-1:0] LINE_CLOCK = 14'd25;
  localparam logic [7:0] PREAMBLE = 8'd128;
  localparam logic [LINE_BITS-1:0] AFTER_GAP = LINE_CLOCK - 14'd192;
  localparam logic [LINE_BITS-1:0] AFTER_SHORT_GAP = LINE_CLOCK - 14'd128;

  logic                 head_open;
  logic                 handing;
  logic                 handing_last;
  logic [1:0]           handing_keep;
  logic                 line_open;
  logic [7:0]           handed_units;
  logic [LINE_BITS-1:0] line_handed;
  logic [LINE_BITS-1:0] line_sent;
  logic                 end_valid;
  logic [LINE_BITS-1:0] end_head;
  logic                 ends_room;
  logic [2:0]           ends_held;
  logic                 end_pop;
  logic [LINE_BITS-1:0] to_end;
  logic [LINE_BITS-1:0] to_handed;
  logic                 line_dry;
  logic                 line_boundary;
  logic                 line_idle;
  logic                 lag_high;

  assign handed_units = {2'd0, 2'(handing_keep[1]) + 2'(handing_keep[0]), 4'd0} + (line_open ? 8'd0 : PREAMBLE);
  assign to_end = end_head - line_sent;
  assign to_handed = line_handed - line_sent;
  assign line_boundary = end_valid && to_end < LINE_CLOCK;
  assign line_dry = !end_valid && to_handed < LINE_CLOCK;
  assign line_idle = ends_held == '0 && line_sent == line_handed;

  // Frame ends handed over. An end is popped a clock after the model passes
  // it, and the head is empty for the clock after that. Both are harmless,
  // because the model then spends at least four clocks in the gap.
  gw_verdict_fifo #(.WIDTH(LINE_BITS), .DEPTH_LOG2(2), .BYPASS(1'b1)) line_ends (
    .clk     (clk),
    .rst     (rst),
    .wr_valid(handing && handing_last),
    .wr_ready(ends_room),
    .wr_data (line_handed + LINE_BITS'(handed_units)),
    .rd_valid(end_valid),
    .rd_ready(end_pop),
    .rd_data (end_head)
  );

  // The gap after a frame is taken from lag_high where the model ends the
  // frame, and backlog_high changes only there or while the model is idle.
  // The MAC ends the same frame about 0.1 us later and so picks the same gap,
  // which keeps the model from drifting by 4 bytes a frame.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_open <= 1'b0;
      handing <= 1'b0;
      handing_last <= 1'b0;
      handing_keep <= '0;
      line_open <= 1'b0;
      line_handed <= '0;
      line_sent <= '0;
      ends_held <= '0;
      end_pop <= 1'b0;
      backlog_high <= 1'b0;
    end else begin
      if (read_word) head_open <= !read_last;

      // words are counted a clock after they leave the buffer, to keep the
      // block RAM output off the adders
      handing <= read_pending;
      handing_last <= read_pending_last;
      handing_keep <= read_data[17:16];
      if (handing) begin
        line_handed <= line_handed + LINE_BITS'(handed_units);
        line_open <= !handing_last;
      end
      ends_held <= ends_held + (handing && handing_last && ends_room) - end_pop;
      end_pop <= line_boundary;

      if (line_boundary) line_sent <= line_sent + (lag_high ? AFTER_SHORT_GAP : AFTER_GAP);
      else line_sent <= line_dry ? line_handed : line_sent + LINE_CLOCK;

      if (line_boundary || line_idle) backlog_high <= lag_high;
    end

  // The lag of the oldest decided frame is its wait plus the line time ahead
  // of it, with a full gap for each frame end, and is kept from the read of
  // its first word. A started frame gains lag only while the model has run
  // dry under it, which means that the MAC has stalled.
  localparam int LAG_BITS = 11;
  localparam logic [LAG_BITS-1:0] LAG_LIMIT = 11'd600;

  logic [15:0]          waited;
  logic [4:0]           waited_clocks;
  logic [LINE_BITS-1:0] ahead;
  logic [LAG_BITS-1:0]  ahead_units;
  logic                 fresh;
  logic                 forward_head;
  logic [LINE_BITS-1:0] lag_sum;
  logic [LAG_BITS-1:0]  lag;

  assign waited = now - tx_entry_time;
  assign ahead = line_handed - line_sent + LINE_BITS'({ends_held, 7'd0}) + LINE_BITS'({ends_held, 6'd0});
  assign lag_sum = LINE_BITS'({waited_clocks, 4'd0}) + LINE_BITS'({waited_clocks, 3'd0})
    + LINE_BITS'(waited_clocks) + LINE_BITS'(ahead_units);
  assign lag_high = lag > LAG_LIMIT;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      waited_clocks <= '0;
      ahead_units <= '0;
      fresh <= 1'b0;
      forward_head <= 1'b0;
      lag <= '0;
    end else begin
      waited_clocks <= |waited[15:5] ? '1 : waited[4:0];
      ahead_units <= |ahead[LINE_BITS-1:LAG_BITS] ? '1 : ahead[LAG_BITS-1:0];
      fresh <= tx_entry_valid && tx_entry_forward && !head_open;
      forward_head <= tx_entry_valid && tx_entry_forward;

      if (fresh) lag <= |lag_sum[LINE_BITS-1:LAG_BITS] ? '1 : lag_sum[LAG_BITS-1:0];
      else if (line_idle && !forward_head) lag <= '0;
      else if (line_idle && lag < LAG_LIMIT + 1'b1) lag <= lag + 11'd25;
    end

endmodule
