  // Outputs seen, for the late-frame cases. These check their outcomes here
  // as well as through run_frame, whose prediction follows the design.
  int          seen_tx [2];
  logic [15:0] seen_tx_word [2][QUEUE];
  int          seen_tx_bytes [2][QUEUE];
  int          seen_tx_cycle [2][QUEUE];
  logic        seen_tx_open [2];
  int          seen_reports;
  report_t     seen_report [QUEUE];
  int          seen_report_cycle [QUEUE];
  int          seen_blocks [2];
  int          seen_block_slot [2][QUEUE];
  int          seen_block_cycle [2][QUEUE];
  int          seen_flags [2];
  int          seen_flag_slot [2][QUEUE];
  int          seen_flag_cycle [2][QUEUE];
  int          seen_lates [2];
  int          seen_decided [2];
  int          seen_decided_cycle [2][QUEUE];
  logic [8:0]  seen_decided_counts [2][QUEUE];
  logic        seen_decided_late [2][QUEUE];

  initial begin
    seen_reports = 0;
    for (int l = 0; l < 2; l++) begin
      seen_tx[l] = 0;
      seen_tx_open[l] = 1'b0;
      seen_blocks[l] = 0;
      seen_flags[l] = 0;
      seen_lates[l] = 0;
      seen_decided[l] = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst && report_valid === 1'b1 && report_ready === 1'b1) begin
      seen_report[seen_reports % QUEUE] = report;
      seen_report_cycle[seen_reports % QUEUE] = cycle;
      seen_reports++;
    end
    for (int l = 0; l < 2; l++) begin
      if (rst) seen_tx_open[l] = 1'b0;
      else if (tx_valid[l] === 1'b1 && tx_ready[l] === 1'b1) begin
        if (!seen_tx_open[l]) begin
          seen_tx_word[l][seen_tx[l] % QUEUE] = tx_beat[l].data;
          seen_tx_bytes[l][seen_tx[l] % QUEUE] = 0;
          seen_tx_cycle[l][seen_tx[l] % QUEUE] = cycle;
          seen_tx_open[l] = 1'b1;
        end
        seen_tx_bytes[l][seen_tx[l] % QUEUE] += int'(tx_beat[l].keep[0]) + int'(tx_beat[l].keep[1]);
        if (tx_beat[l].last) begin
          seen_tx_open[l] = 1'b0;
          seen_tx[l]++;
        end
      end
      if (!rst && block_valid[l] === 1'b1) begin
        seen_block_slot[l][seen_blocks[l] % QUEUE] = block_slot[l];
        seen_block_cycle[l][seen_blocks[l] % QUEUE] = cycle;
        seen_blocks[l]++;
      end
      if (!rst && flag_valid[l] === 1'b1) begin
        seen_flag_slot[l][seen_flags[l] % QUEUE] = flag_slot[l];
        seen_flag_cycle[l][seen_flags[l] % QUEUE] = cycle;
        seen_flags[l]++;
      end
      if (!rst && late_strobe[l] === 1'b1) seen_lates[l]++;
      if (!rst && count_strobe[9 * l] === 1'b1) begin
        seen_decided_cycle[l][seen_decided[l] % QUEUE] = cycle;
        seen_decided_counts[l][seen_decided[l] % QUEUE] = count_strobe[9 * l +: 9];
        seen_decided_late[l][seen_decided[l] % QUEUE] = late_strobe[l] === 1'b1;
        seen_decided[l]++;
      end
    end
  end

  // case marks and checks
  string case_name;
  int    case_errors;
  int    case_checks;
  int    mark_frames;
  int    mark_reports;
  int    mark_tx [2];
  int    mark_blocks [2];
  int    mark_flags [2];
  int    mark_lates [2];
  int    mark_decided [2];
  int    mark_counts [2][10];

  task automatic case_begin(input string name);
    case_name = name;
    case_errors = 0;
    case_checks = 0;
    mark_frames = frames_made;
    mark_reports = seen_reports;
    for (int l = 0; l < 2; l++) begin
      mark_tx[l] = seen_tx[l];
      mark_blocks[l] = seen_blocks[l];
      mark_flags[l] = seen_flags[l];
      mark_lates[l] = seen_lates[l];
      mark_decided[l] = seen_decided[l];
      for (int k = 0; k < 10; k++) mark_counts[l][k] = count_seen[l][k];
    end
    deadline = 8'd100;
    tx_ready_percent = 100;
    copy_gap_percent = 0;
  endtask

  // a case named in tests/listed_misses.txt is expected to fail; its
  // failures are shown and set apart, and a pass is an error
  task automatic case_end();
    string listed;
    deadline = 8'd64;
    tx_ready_percent = 80;
    copy_gap_percent = 10;
    $display("%0t case %s: %0d checks, %0d failed", $time, case_name, case_checks, case_errors);
    if ($value$plusargs("listed_miss=%s", listed) && listed == case_name) begin
      if (case_errors != 0) begin
        errors -= case_errors;
        $display("%0t LISTED MISS case %s: %0d checks failed", $time, case_name, case_errors);
      end else begin
        errors++;
        $display("%0t ERROR case %s passes but is listed as a miss", $time, case_name);
      end
    end
  endtask

  // every failed check is shown, whatever the error count, so that each case
  // can be told apart in a fault run
  task automatic check(input logic ok, input string what);
    case_checks++;
    if (ok !== 1'b1) begin
      errors++;
      case_errors++;
      $display("%0t ERROR case %s: %s", $time, case_name, what);
    end
  endtask

  function automatic int times_sent(input int id);
    int lane;
    int n;
    lane = frame_lane[id];
    n = 0;
    for (int k = mark_tx[lane]; k < seen_tx[lane]; k++)
      if (seen_tx_word[lane][k % QUEUE] == {data_byte(id, 1), data_byte(id, 0)}
          && seen_tx_bytes[lane][k % QUEUE] == frame_len[id]) n++;
    return n;
  endfunction

  function automatic int sent_cycle(input int id);
    int lane;
    lane = frame_lane[id];
    for (int k = mark_tx[lane]; k < seen_tx[lane]; k++)
      if (seen_tx_word[lane][k % QUEUE] == {data_byte(id, 1), data_byte(id, 0)}
          && seen_tx_bytes[lane][k % QUEUE] == frame_len[id]) return seen_tx_cycle[lane][k % QUEUE];
    return -1;
  endfunction

  // Frames are decided in arrival order, so a frame's verdict is the one that
  // follows those of the earlier frames of its lane in this case. A dropped
  // frame strobes no count and is skipped.
  function automatic int verdict_number(input int id);
    int n;
    frame_info_t fi;
    n = mark_decided[frame_lane[id]];
    for (int other = mark_frames; other < id; other++) begin
      fi = frame_info[other];
      if (frame_lane[other] == frame_lane[id] && !fi.dropped) n++;
    end
    return n;
  endfunction

  function automatic int decided_cycle(input int id);
    int n;
    n = verdict_number(id);
    return n < seen_decided[frame_lane[id]] ? seen_decided_cycle[frame_lane[id]][n % QUEUE] : -1;
  endfunction

  function automatic logic [8:0] decided_counts(input int id);
    int n;
    n = verdict_number(id);
    return n < seen_decided[frame_lane[id]] ? seen_decided_counts[frame_lane[id]][n % QUEUE] : 9'bx;
  endfunction

  function automatic logic counted_late(input int id);
    int n;
    n = verdict_number(id);
    return n < seen_decided[frame_lane[id]] ? seen_decided_late[frame_lane[id]][n % QUEUE] : 1'bx;
  endfunction

  function automatic logic at_deadline(input int id);
    int when;
    when = decided_cycle(id) - t_last[id];
    return decided_cycle(id) >= 0 && when >= deadline && when <= deadline + 8;
  endfunction

  function automatic logic before_deadline(input int id);
    return decided_cycle(id) >= 0 && decided_cycle(id) - t_last[id] < deadline;
  endfunction

  function automatic logic left_at_deadline(input int id);
    int when;
    when = sent_cycle(id) - t_last[id];
    return sent_cycle(id) >= 0 && when >= deadline && when <= deadline + 12;
  endfunction

  // Icarus fails on a member select of an unpacked array element here, so
  // the structs are copied to locals first.
  function automatic int slot_of(input int id);
    frame_info_t fi;
    fi = frame_info[id];
    return fi.slot;
  endfunction

  // reports since the case began, by lane, slot and kind
  function automatic logic report_for(input int k, input int id, input logic is_event);
    report_t r;
    r = seen_report[k % QUEUE];
    return r.lane == 2'(2 * PAIR + frame_lane[id]) && r.slot == slot_of(id) && r.is_event == is_event;
  endfunction

  function automatic int reports_of(input int id, input logic is_event);
    int n;
    n = 0;
    for (int k = mark_reports; k < seen_reports; k++)
      if (report_for(k, id, is_event)) n++;
    return n;
  endfunction

  function automatic int report_at(input int id, input logic is_event, input int nth);
    for (int k = mark_reports; k < seen_reports; k++)
      if (report_for(k, id, is_event)) begin
        if (nth == 0) return k;
        nth--;
      end
    return -1;
  endfunction

  function automatic logic flag_report_is(input int id, input int nth, input logic [7:0] causes);
    int k;
    report_t r;
    frame_info_t fi;
    k = report_at(id, 1'b0, nth);
    if (k < 0) return 1'b0;
    r = seen_report[k % QUEUE];
    fi = frame_info[id];
    return r.causes == causes && r.flow_hash == fi.flow_hash;
  endfunction

  function automatic logic event_report_is(input int id, input int unit, input int n);
    int k;
    report_t r;
    frame_info_t fi;
    k = report_at(id, 1'b1, 0);
    if (k < 0) return 1'b0;
    r = seen_report[k % QUEUE];
    fi = frame_info[id];
    return r.sig == plan_sig[id][unit][n] && r.end_offset == plan_end[id][unit][n]
      && r.flow_hash == fi.flow_hash && r.causes == '0;
  endfunction

  // block or flag pulses of the frame's slot, and the cycle of the first
  function automatic int pulses(input int id, input logic block);
    int n;
    int lane;
    lane = frame_lane[id];
    n = 0;
    if (block) begin
      for (int k = mark_blocks[lane]; k < seen_blocks[lane]; k++)
        if (seen_block_slot[lane][k % QUEUE] == slot_of(id)) n++;
    end else begin
      for (int k = mark_flags[lane]; k < seen_flags[lane]; k++)
        if (seen_flag_slot[lane][k % QUEUE] == slot_of(id)) n++;
    end
    return n;
  endfunction

  function automatic int pulse_cycle(input int id, input logic block);
    int lane;
    lane = frame_lane[id];
    if (block) begin
      for (int k = mark_blocks[lane]; k < seen_blocks[lane]; k++)
        if (seen_block_slot[lane][k % QUEUE] == slot_of(id)) return seen_block_cycle[lane][k % QUEUE];
    end else begin
      for (int k = mark_flags[lane]; k < seen_flags[lane]; k++)
        if (seen_flag_slot[lane][k % QUEUE] == slot_of(id)) return seen_flag_cycle[lane][k % QUEUE];
    end
    return -1;
  endfunction

  // pulses of count strobe k of the lane since the case began, 9 for late_strobe
  function automatic int counts_seen(input int lane, input int k);
    return count_seen[lane][k] - mark_counts[lane][k];
  endfunction

  function automatic int lates_seen(input int lane);
    return seen_lates[lane] - mark_lates[lane];
  endfunction

  function automatic int reports_seen();
    return seen_reports - mark_reports;
  endfunction

  function automatic logic results_taken();
    for (int k = 0; k < 4; k++)
      if (result_rd[k] != result_wr[k]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic same_flow(input int id, input int first);
    frame_info_t fi;
    frame_info_t first_fi;
    fi = frame_info[id];
    first_fi = frame_info[first];
    fi.flow_hash = first_fi.flow_hash;
    frame_info[id] = fi;
  endtask

  task automatic set_blocked(input int id);
    frame_info_t fi;
    fi = frame_info[id];
    fi.blocked = 1'b1;
    frame_info[id] = fi;
  endtask

  // policy clear: forwarded at the deadline, unflagged, and its late DONE
  // beats without MATCH or cause do nothing
  task automatic test_late_pass();
    int a;
    case_begin("late_pass");
    flag_policy = 2'b00;
    a = new_frame(0, 120, 11);
    plan_mode[a][0] = LATE;
    plan_late[a][0] = 10;
    plan_mode[a][1] = LATE;
    plan_late[a][1] = 25;
    run_frame(a, 0);
    wait_idle(deadline + 200);

    check(at_deadline(a), $sformatf("decided %0d clocks after its last byte", decided_cycle(a) - t_last[a]));
    check(times_sent(a) == 1, $sformatf("sent %0d times", times_sent(a)));
    check(left_at_deadline(a), $sformatf("first word %0d clocks after its last byte", sent_cycle(a) - t_last[a]));
    check(counted_late(a) === 1'b1 && lates_seen(0) == 1, $sformatf("%0d late strobes", lates_seen(0)));
    check(decided_counts(a) === 9'h001, $sformatf("count strobes %b", decided_counts(a)));
    check(reports_seen() == 0, $sformatf("%0d reports", reports_seen()));
    check(pulses(a, 1'b0) == 0 && pulses(a, 1'b1) == 0, "flag or block pulse");
    check(results_taken(), "late results not taken");
    case_end();
  endtask

  // policy set: dropped at the deadline and flagged LATE
  task automatic test_late_block();
    int a;
    case_begin("late_block");
    flag_policy = 2'b01;
    a = new_frame(0, 120, 12);
    plan_mode[a][1] = LATE;
    plan_late[a][1] = 20;
    run_frame(a, 0);
    wait_idle(deadline + 200);

    check(at_deadline(a), $sformatf("decided %0d clocks after its last byte", decided_cycle(a) - t_last[a]));
    check(times_sent(a) == 0, "late frame sent under a set policy");
    check(counted_late(a) === 1'b1 && lates_seen(0) == 1, $sformatf("%0d late strobes", lates_seen(0)));
    check(decided_counts(a) === 9'h041, $sformatf("count strobes %b", decided_counts(a)));
    check(reports_seen() == 1 && flag_report_is(a, 0, 8'(1 << CAUSE_LATE)), "no single flag report with LATE");
    check(pulses(a, 1'b0) == 1 && pulse_cycle(a, 1'b0) - t_last[a] >= deadline, "no flag pulse after the deadline");
    check(pulses(a, 1'b1) == 0 && reports_of(a, 1'b1) == 0, "block or event");
    check(results_taken(), "late results not taken");
    case_end();
  endtask

  // A late result with two MATCH beats: the first gives the event, the LATE
  // flag and a block at once, which drops the waiting frame of the flow.
  task automatic test_late_match();
    int a;
    int b;
    int arrival;
    case_begin("late_match");
    flag_policy = 2'b00;
    a = new_frame(0, 120, 13);
    plan_mode[a][1] = LATE;
    plan_late[a][1] = 20;
    add_match(a, 1, 2);
    add_match(a, 1, 9);
    b = new_frame(0, 64, 13);
    same_flow(b, a);
    expect_marked_blocked[b] = 1'b1;
    expect_marked_flagged[b] = 1'b1;
    run_frame(a, 0);
    while (cycle < t_last[a] + 30) @(posedge clk);
    run_frame(b, 0);
    arrival = t_last[a] + deadline + plan_late[a][1];
    wait_idle(deadline + 200);

    check(at_deadline(a) && counted_late(a) === 1'b1, "not decided as a late frame at its deadline");
    check(times_sent(a) == 1 && left_at_deadline(a), "late frame not forwarded at its deadline");
    check(reports_of(a, 1'b1) == 1, $sformatf("%0d events", reports_of(a, 1'b1)));
    check(event_report_is(a, 1, 0), "event not from the first MATCH");
    check(flag_report_is(a, 0, 8'(1 << CAUSE_LATE)), "flow not flagged with LATE");
    check(report_at(a, 1'b1, 0) < report_at(a, 1'b0, 0), "flag report ahead of the event");
    check(pulses(a, 1'b1) == 1, $sformatf("%0d block pulses", pulses(a, 1'b1)));
    check(pulse_cycle(a, 1'b1) >= arrival && pulse_cycle(a, 1'b1) <= arrival + 24,
      $sformatf("block %0d clocks after the MATCH was due", pulse_cycle(a, 1'b1) - arrival));
    check(decided_cycle(b) > pulse_cycle(a, 1'b1), "next frame decided before the block");
    check(pulses(a, 1'b0) >= 1, "no flag pulse");
    check(times_sent(b) == 0, "next frame of the flow sent");
    check(decided_counts(b) === 9'h021 && counted_late(b) === 1'b0, $sformatf("next frame count strobes %b", decided_counts(b)));
    check(lates_seen(0) == 1, $sformatf("%0d late strobes", lates_seen(0)));
    check(results_taken(), "late results not taken");
    case_end();
  endtask

  // a late DONE with QUEUE_OVERFLOW flags the flow with it, and the waiting
  // frame of the flow becomes a flagged frame
  task automatic test_late_cause();
    int a;
    int b;
    int arrival;
    case_begin("late_cause");
    flag_policy = 2'b00;
    a = new_frame(0, 120, 14);
    plan_mode[a][0] = LATE;
    plan_late[a][0] = 20;
    plan_causes[a][0] = 8'(1 << CAUSE_QUEUE_OVERFLOW);
    b = new_frame(0, 64, 14);
    same_flow(b, a);
    expect_marked_flagged[b] = 1'b1;
    run_frame(a, 0);
    while (cycle < t_last[a] + 30) @(posedge clk);
    run_frame(b, 0);
    arrival = t_last[a] + deadline + plan_late[a][0];
    wait_idle(deadline + 200);

    check(at_deadline(a) && counted_late(a) === 1'b1, "not decided as a late frame at its deadline");
    check(times_sent(a) == 1 && left_at_deadline(a), "late frame not forwarded at its deadline");
    check(flag_report_is(a, 0, 8'(1 << CAUSE_QUEUE_OVERFLOW)), "flow not flagged with QUEUE_OVERFLOW alone");
    check(seen_report_cycle[report_at(a, 1'b0, 0) % QUEUE] >= arrival, "flag report before the late DONE");
    check(pulses(a, 1'b0) >= 1 && pulse_cycle(a, 1'b0) >= arrival && pulse_cycle(a, 1'b0) <= arrival + 24,
      "no flag pulse after the late DONE");
    check(reports_of(a, 1'b0) == 2 && reports_of(a, 1'b1) == 0, "not one flag report for each frame");
    check(pulses(a, 1'b1) == 0, "block pulse");
    check(times_sent(b) == 1 && decided_counts(b) === 9'h081, $sformatf("next frame count strobes %b", decided_counts(b)));
    check(lates_seen(0) == 1, $sformatf("%0d late strobes", lates_seen(0)));
    check(results_taken(), "late results not taken");
    case_end();
  endtask

  // A late frame of a blocked flow is dropped at its deadline under either
  // policy, and is not flagged LATE. The flow is blocked in its info, or by
  // the match of an earlier frame while the late frame waits.
  task automatic test_late_blocked_flow();
    int a;
    int m;
    int c;
    int d;
    case_begin("late_blocked_flow");
    flag_policy = 2'b00;
    a = new_frame(0, 120, 15);
    set_blocked(a);
    plan_mode[a][1] = LATE;
    plan_late[a][1] = 20;
    run_frame(a, 0);
    wait_idle(deadline + 100);

    m = new_frame(0, 64, 16);
    add_match(m, 0, 4);
    plan_delay[m][0] = 70;
    plan_delay[m][1] = 70;
    c = new_frame(0, 120, 16);
    same_flow(c, m);
    plan_mode[c][1] = LATE;
    plan_late[c][1] = 20;
    expect_marked_blocked[c] = 1'b1;
    run_frame(m, 0);
    run_frame(c, 0);
    wait_idle(deadline + 100);

    flag_policy = 2'b01;
    d = new_frame(0, 120, 17);
    set_blocked(d);
    plan_mode[d][1] = LATE;
    plan_late[d][1] = 20;
    run_frame(d, 0);
    wait_idle(deadline + 100);

    check(at_deadline(a) && counted_late(a) === 1'b1, "blocked frame not decided late at its deadline");
    check(times_sent(a) == 0, "frame of a blocked flow sent under a clear policy");
    check(decided_counts(a) === 9'h021, $sformatf("count strobes %b", decided_counts(a)));
    check(reports_of(a, 1'b0) == 0 && reports_of(a, 1'b1) == 0 && pulses(a, 1'b0) == 0 && pulses(a, 1'b1) == 0,
      "report or pulse for a blocked frame");

    check(before_deadline(m) && times_sent(m) == 0 && reports_of(m, 1'b1) == 1 && pulses(m, 1'b1) == 1,
      "matching frame not dropped with its event and block");
    check(pulse_cycle(m, 1'b1) < t_last[c] + deadline, "block after the waiting frame's deadline");
    check(at_deadline(c) && counted_late(c) === 1'b1, "frame behind the block not decided late at its deadline");
    check(times_sent(c) == 0, "late frame of a flow blocked while it waited sent");
    check(decided_counts(c) === 9'h021, $sformatf("count strobes %b", decided_counts(c)));
    check(reports_of(c, 1'b0) == 0 && reports_of(c, 1'b1) == 1, "flag or second event");

    check(at_deadline(d) && counted_late(d) === 1'b1, "blocked frame not decided late under a set policy");
    check(times_sent(d) == 0, "frame of a blocked flow sent under a set policy");
    check(decided_counts(d) === 9'h021, $sformatf("count strobes %b under a set policy", decided_counts(d)));
    check(reports_of(d, 1'b0) == 0 && pulses(d, 1'b0) == 0, "blocked frame flagged LATE under a set policy");
    check(lates_seen(0) == 3, $sformatf("%0d late strobes", lates_seen(0)));
    check(results_taken(), "late results not taken");
    case_end();
  endtask

  // 31 frames wait for the transmitter and one for its results, so the next
  // frame finds 32 and is not stored
  task automatic test_records_full();
    int ids [34];
    int x;
    int y;
    int z;
    restart_session();
    case_begin("records_full");
    flag_policy = 2'b00;
    tx_hold[0] = 1'b1;
    for (int n = 0; n < 31; n++) begin
      ids[n] = new_frame(0, 40, 200 + n);
      run_frame(ids[n], 0);
    end
    x = new_frame(0, 40, 231);
    plan_delay[x][0] = 50;
    plan_delay[x][1] = 50;
    y = new_frame(0, 40, 232);
    expect_stored[y] = 1'b0;
    wait_idle(20);
    run_frame(x, 0);
    run_frame(y, 0);
    wait_idle(100);
    check(decided_cycle(x) > t_last[y], "the 32nd frame was decided before the next arrived");
    check(seen_tx[0] == mark_tx[0], "frames sent with the transmitter held");
    tx_hold[0] = 1'b0;
    wait_idle(1000);
    z = new_frame(0, 40, 233);
    run_frame(z, 0);
    wait_idle(200);

    for (int n = 0; n < 31; n++) check(times_sent(ids[n]) == 1, $sformatf("frame %0d not sent", n));
    check(times_sent(x) == 1, "32nd frame not sent");
    check(times_sent(y) == 0, "33rd frame sent");
    check(reports_of(y, 1'b0) == 1 && flag_report_is(y, 0, 8'(1 << CAUSE_FRAME_BUFFER_FULL)),
      "33rd frame not flagged FRAME_BUFFER_FULL");
    check(pulses(y, 1'b0) == 1, "no flag pulse for the 33rd frame");
    check(decided_counts(y) === 9'h041, $sformatf("33rd frame count strobes %b", decided_counts(y)));
    check(reports_seen() == 1, $sformatf("%0d reports", reports_seen()));
    check(times_sent(z) == 1, "frame after the drain not sent");
    case_end();
  endtask

  // The same limit counted with late records. Twenty late frames leave the
  // buffer at their deadlines under a set policy and keep their records,
  // because unit 1 never answers, and 12 frames wait for the transmitter.
  task automatic test_records_full_late();
    int ids [33];
    restart_session();
    case_begin("records_full_late");
    flag_policy = 2'b01;
    for (int n = 0; n < 20; n++) begin
      ids[n] = new_frame(0, 40, 240 + n);
      plan_mode[ids[n]][1] = NEVER;
      run_frame(ids[n], 0);
    end
    wait_idle(deadline + 100);
    flag_policy = 2'b00;
    tx_hold[0] = 1'b1;
    for (int n = 20; n < 33; n++) begin
      ids[n] = new_frame(0, 40, 240 + n);
      set_unchained(ids[n]);
      for (int u = 0; u < 2; u++) plan_mode[ids[n]][u] = NEVER;
      expect_stored[ids[n]] = n < 32;
      run_frame(ids[n], 0);
    end
    wait_idle(100);
    tx_hold[0] = 1'b0;
    wait_idle(600);

    for (int n = 0; n < 20; n++)
      check(times_sent(ids[n]) == 0 && counted_late(ids[n]) === 1'b1 && flag_report_is(ids[n], 0, 8'(1 << CAUSE_LATE)),
        $sformatf("late frame %0d not dropped and flagged LATE", n));
    for (int n = 20; n < 32; n++) check(times_sent(ids[n]) == 1, $sformatf("frame %0d not sent", n));
    check(times_sent(ids[32]) == 0, "frame sent with 32 records held");
    check(flag_report_is(ids[32], 0, 8'(1 << CAUSE_FRAME_BUFFER_FULL)), "frame not flagged FRAME_BUFFER_FULL");
    restart_session();
    case_end();
  endtask

  // Design review finding D6: the MATCH of frame b arrives while the older
  // frame a of the flow still waits for unit 1's DONE. Frame a must not be
  // dropped for it. Beat times are those of tests/cases/verdict/d6.txt.
  task automatic test_d6(input logic late);
    int a;
    int b;
    case_begin(late ? "d6_late" : "d6_wait");
    flag_policy = 2'b00;
    a = new_frame(0, 120, 5);
    b = new_frame(0, 64, 5);
    same_flow(b, a);
    add_match(b, 0, 0);
    plan_delay[a][0] = 4;
    plan_delay[a][1] = 70;
    plan_delay[b][0] = 6;
    plan_delay[b][1] = 40;
    if (late) begin
      plan_mode[a][1] = LATE;
      plan_late[a][1] = 30;
      plan_mode[b][1] = LATE;
      plan_late[b][1] = 6;
    end
    run_frame(a, 0);
    while (cycle < t_last[a] + 4) @(posedge clk);
    run_frame(b, 0);
    check(t_last[b] - t_last[a] == 36, $sformatf("b ends %0d clocks after a", t_last[b] - t_last[a]));
    wait_idle(deadline + 200);

    check(times_sent(a) == 1, "older frame dropped");
    if (late) begin
      check(at_deadline(a) && counted_late(a) === 1'b1, "older frame not decided late at its deadline");
      check(left_at_deadline(a), "older frame not forwarded at its deadline");
      check(at_deadline(b) && counted_late(b) === 1'b1, "b not decided late at its deadline");
    end else begin
      check(decided_cycle(a) - t_last[a] >= 70 && before_deadline(a), $sformatf("older frame decided %0d clocks after its last byte",
        decided_cycle(a) - t_last[a]));
      check(counted_late(a) === 1'b0 && counted_late(b) === 1'b0, "late strobe");
    end
    check(decided_counts(a) === 9'h001, $sformatf("older frame count strobes %b", decided_counts(a)));
    check(reports_of(a, 1'b0) == 0 && pulses(a, 1'b0) == 0, "flow flagged");
    check(times_sent(b) == 0, "matching frame sent");
    check(decided_counts(b) === 9'h021, $sformatf("matching frame count strobes %b", decided_counts(b)));
    check(reports_seen() == 1 && event_report_is(b, 0, 0), "not one event from b's MATCH");
    check(pulses(b, 1'b1) == 1 && pulse_cycle(b, 1'b1) > decided_cycle(a), "block not after the older frame's verdict");
    check(lates_seen(0) == (late ? 2 : 0), $sformatf("%0d late strobes", lates_seen(0)));
    check(results_taken(), "results not taken");
    case_end();
  endtask

  // Frame b of the flow is late as well and is decided at its deadline on
  // unit 0's MATCH, which gives the flow's event and block. The MATCH of the
  // older frame a comes later, after a has left, so the flow must be flagged
  // LATE with no second event. run_frame would predict a's late MATCH as the
  // first, because it predicts each frame as it is sent, so a is predicted
  // without its MATCH and the LATE flag is added in its place.
  task automatic test_late_match_after_block();
    int a;
    int b;
    int held_matches;
    frame_info_t fi;
    report_t r;
    case_begin("late_match_after_block");
    flag_policy = 2'b00;
    a = new_frame(0, 120, 18);
    plan_mode[a][1] = LATE;
    plan_late[a][1] = 60;
    add_match(a, 1, 2);
    b = new_frame(0, 64, 18);
    same_flow(b, a);
    add_match(b, 0, 0);
    plan_mode[b][1] = LATE;
    plan_late[b][1] = 30;

    send_copy(0, a);
    info_id[0][info_wr[0] % QUEUE] = a;
    info_time[0][info_wr[0] % QUEUE] = t_last[a];
    info_wr[0]++;
    schedule_results(a);
    held_matches = plan_matches[a][1];
    plan_matches[a][1] = 0;
    predict(a);
    plan_matches[a][1] = held_matches;
    while (cycle < t_last[a] + 4) @(posedge clk);
    run_frame(b, 0);
    fi = frame_info[a];
    r = '0;
    r.lane = 2'(2 * PAIR);
    r.slot = fi.slot;
    r.flow_hash = fi.flow_hash;
    push_late_flag(0, r, 8'(1 << CAUSE_LATE));
    wait_idle(deadline + 200);

    check(times_sent(a) == 1 && at_deadline(a) && counted_late(a) === 1'b1, "a not forwarded as a late frame");
    check(times_sent(b) == 0 && at_deadline(b) && counted_late(b) === 1'b1, "b not dropped as a late frame");
    check(reports_of(a, 1'b1) == 1 && event_report_is(b, 0, 0), "not one event, from b's MATCH");
    check(pulses(a, 1'b1) == 1 && pulse_cycle(a, 1'b1) - t_last[b] >= deadline, "no block at b's verdict");
    check(reports_of(a, 1'b0) == 1 && flag_report_is(a, 0, 8'(1 << CAUSE_LATE))
      && seen_report_cycle[report_at(a, 1'b0, 0) % QUEUE] - t_last[a] >= deadline + plan_late[a][1],
      "flow not flagged LATE after a's late MATCH");
    check(pulses(a, 1'b0) == 1, "no flag pulse after a's late MATCH");
    check(results_taken(), "late results not taken");

    // a missing report would shift every later one, so the lane starts afresh
    if (case_errors != 0) begin
      report_rd[0] = report_wr[0];
      flag_rd[0] = flag_wr[0];
    end
    case_end();
  endtask
