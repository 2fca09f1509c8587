`timescale 1ps / 1ps

module tb_verdict;

  import gw_pkg::*;

  localparam int PAIR = 1;
  localparam int FRAMES = 4096;
  localparam int QUEUE = 4096;
  localparam int ON_TIME = 0;
  localparam int LATE = 1;
  localparam int NEVER = 2;

  logic clk = 1'b0;
  logic rst = 1'b0;
  logic scan_active = 1'b0;
  logic [1:0] flag_policy = '0;
  logic [7:0] deadline = 8'd64;
  logic [1:0] copy_valid;
  logic [1:0] copy_ready;
  rx_beat_t [1:0] copy_beat;
  logic [1:0] info_valid;
  logic [1:0] info_ready;
  frame_info_t [1:0] info;
  logic [1:0][1:0] res_valid;
  logic [1:0][1:0] res_ready;
  result_beat_t [1:0][1:0] res_beat;
  logic [1:0] tx_valid;
  logic [1:0] tx_ready;
  tx_beat_t [1:0] tx_beat;
  logic [1:0] backlog_high;
  logic [1:0] block_valid;
  logic [1:0][9:0] block_slot;
  logic [1:0] flag_valid;
  logic [1:0][9:0] flag_slot;
  logic [1:0] sweep_done_valid;
  logic [1:0][9:0] sweep_done_slot;
  logic report_valid;
  logic report_ready = 1'b1;
  logic report_drop = 1'b0;
  report_t report;
  logic [17:0] count_strobe;
  logic [1:0] late_strobe;

  gw_verdict #(.PAIR(PAIR)) dut (.*);

  always #6250 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int seed = 1;
  int seed_state;
  int report_ready_percent = 70;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("%0t ERROR %s", $time, what);
  endtask

  // frame plans
  int          frame_lane [FRAMES];
  int          frame_len [FRAMES];
  logic [3:0]  frame_status [FRAMES];
  logic        frame_keep_none [FRAMES];
  frame_info_t frame_info [FRAMES];
  int          plan_mode [FRAMES][2];
  logic [7:0]  plan_causes [FRAMES][2];
  int          plan_matches [FRAMES][2];
  logic [15:0] plan_index [FRAMES][2][3];
  logic [10:0] plan_sig [FRAMES][2][3];
  logic [31:0] plan_end [FRAMES][2][3];
  int          plan_delay [FRAMES][2];
  int          plan_late [FRAMES][2];
  logic        expect_stored [FRAMES];
  logic        expect_marked_blocked [FRAMES];
  logic        expect_marked_flagged [FRAMES];
  logic        expect_discard [FRAMES];
  int          t_last [FRAMES];
  int          earliest_tx [FRAMES];
  int          frames_made = 0;

  // a frame dropped at the receive path arrives as two zero bytes
  function automatic logic [7:0] data_byte(input int id, input int i);
    frame_info_t fi;
    fi = frame_info[id];
    return fi.dropped ? 8'd0 : 8'(id * 37 + i * 11 + (i >> 3));
  endfunction

  // expectations per lane
  int       tx_expect [2][QUEUE];
  int       tx_wr [2];
  int       tx_rd [2];
  report_t  report_expect [2][QUEUE];
  int       report_wr [2];
  int       report_rd [2];
  int       block_expect [2][QUEUE];
  int       block_wr [2];
  int       block_rd [2];
  int       flag_expect [2][QUEUE];
  int       flag_wr [2];
  int       flag_rd [2];
  int       sweep_expect [2][QUEUE];
  int       sweep_wr [2];
  int       sweep_rd [2];
  // counts 0 to 8 are the count strobes, 9 the late frames
  int       count_expect [2][10];
  int       count_seen [2][10];
  logic     last_block_valid [2];
  int       last_block_slot [2];

  // result streams per unit and lane: beat and earliest cycle
  result_beat_t result_beat [4][QUEUE];
  int           result_time [4][QUEUE];
  int           result_wr [4];
  int           result_rd [4];

  // frame info queue per lane
  int info_id [2][QUEUE];
  int info_time [2][QUEUE];
  int info_wr [2];
  int info_rd [2];

  // With tracker_marks set, the info driver acts as the flow tracker does: a
  // block or flag pulse for the slot of an info that it has not handed over
  // by the end of the pulse's cycle is set in that info, and so is a pulse
  // since tracker_since for an info that it offers later.
  logic tracker_marks = 1'b0;
  int   tracker_since = 0;
  int   info_taken [FRAMES];
  int   block_cycle [2][1024];
  int   flag_cycle [2][1024];
  int   last_block_cycle [2];
  int   last_flag_cycle [2];

  initial begin
    for (int l = 0; l < 2; l++) begin
      tx_wr[l] = 0; tx_rd[l] = 0;
      report_wr[l] = 0; report_rd[l] = 0;
      block_wr[l] = 0; block_rd[l] = 0;
      flag_wr[l] = 0; flag_rd[l] = 0;
      sweep_wr[l] = 0; sweep_rd[l] = 0;
      info_wr[l] = 0; info_rd[l] = 0;
      last_block_valid[l] = 1'b0;
      last_block_slot[l] = 0;
      for (int k = 0; k < 10; k++) begin
        count_expect[l][k] = 0;
        count_seen[l][k] = 0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      result_wr[k] = 0;
      result_rd[k] = 0;
    end
  end

  // new frame with defaults: chained, clean, both units on time, no match
  function automatic int new_frame(input int lane, input int length, input int slot);
    int id;
    frame_info_t fi;
    id = frames_made;
    frames_made++;
    frame_lane[id] = lane;
    frame_len[id] = length;
    frame_status[id] = '0;
    frame_keep_none[id] = 1'b0;
    fi = '0;
    fi.slot = 10'(slot);
    fi.seq = 32'(id * 2 + lane + 32'h0001_fff0);
    fi.flow_hash = {$urandom, $urandom};
    fi.length = 11'(length);
    fi.chained = 1'b1;
    frame_info[id] = fi;
    for (int u = 0; u < 2; u++) begin
      plan_mode[id][u] = ON_TIME;
      plan_causes[id][u] = '0;
      plan_matches[id][u] = 0;
      plan_delay[id][u] = 3 + u * 4;
      plan_late[id][u] = 20 + u * 100;
    end
    expect_stored[id] = 1'b1;
    expect_marked_blocked[id] = 1'b0;
    expect_marked_flagged[id] = 1'b0;
    expect_discard[id] = 1'b0;
    earliest_tx[id] = 0;
    return id;
  endfunction

  task automatic add_match(input int id, input int unit, input int index);
    int n;
    n = plan_matches[id][unit];
    plan_index[id][unit][n] = 16'(index);
    plan_sig[id][unit][n] = 11'($urandom);
    plan_end[id][unit][n] = $urandom;
    plan_matches[id][unit] = n + 1;
  endtask

  function automatic result_beat_t match_beat(input int id, input int unit, input int n);
    match_result_t m;
    result_beat_t b;
    frame_info_t fi;
    fi = frame_info[id];
    m.sig = plan_sig[id][unit][n];
    m.index = plan_index[id][unit][n];
    m.end_offset = plan_end[id][unit][n];
    m.seq = fi.seq[15:0];
    b.kind = RESULT_MATCH;
    b.payload = m;
    return b;
  endfunction

  function automatic result_beat_t done_beat(input int id, input int unit);
    done_result_t d;
    result_beat_t b;
    frame_info_t fi;
    fi = frame_info[id];
    d.seq = fi.seq[15:0];
    d.causes = plan_causes[id][unit];
    b.kind = RESULT_DONE;
    b.payload = '0;
    b.payload[23:0] = d;
    return b;
  endfunction

  function automatic result_beat_t sweep_beat(input int slot);
    result_beat_t b;
    b.kind = RESULT_SWEEP_DONE;
    b.payload = '0;
    b.payload[10:0] = {10'(slot), 1'b1};
    return b;
  endfunction

  task automatic push_result(input int unit, input int lane, input result_beat_t beat, input int when);
    int k;
    k = unit * 2 + lane;
    if (result_wr[k] > result_rd[k] && when < result_time[k][(result_wr[k] - 1) % QUEUE])
      when = result_time[k][(result_wr[k] - 1) % QUEUE];
    result_beat[k][result_wr[k] % QUEUE] = beat;
    result_time[k][result_wr[k] % QUEUE] = when;
    result_wr[k]++;
  endtask

  task automatic schedule_results(input int id);
    int lane;
    int when;
    lane = frame_lane[id];
    for (int u = 0; u < 2; u++) begin
      if (plan_mode[id][u] != NEVER) begin
        when = t_last[id] + plan_delay[id][u];
        if (plan_mode[id][u] == LATE) when = t_last[id] + deadline + plan_late[id][u];
        for (int n = 0; n < plan_matches[id][u]; n++) push_result(u, lane, match_beat(id, u, n), when);
        push_result(u, lane, done_beat(id, u), when);
      end
    end
  endtask

  // expected verdict, reports, pulses and counts of one frame
  task automatic predict(input int id);
    int          lane;
    frame_info_t fi;
    logic [1:0]  on_time;
    logic        both_done;
    logic        late;
    logic        discard;
    logic [7:0]  causes;
    logic        match;
    logic [15:0] best_index;
    logic [10:0] best_sig;
    logic [31:0] best_end;
    logic        blocked;
    logic        flagged;
    logic        error;
    logic        unscanned;
    logic        drop;
    logic        stored;
    logic        active;
    logic        policy;
    report_t     r;

    lane = frame_lane[id];
    fi = frame_info[id];
    stored = expect_stored[id];
    discard = expect_discard[id];
    active = !discard;
    policy = flag_policy[lane];
    for (int u = 0; u < 2; u++) on_time[u] = fi.chained && !discard && plan_mode[id][u] == ON_TIME;
    both_done = &on_time;
    late = fi.chained && !discard && !both_done;

    causes = '0;
    match = 1'b0;
    best_index = '0;
    best_sig = '0;
    best_end = '0;
    for (int u = 0; u < 2; u++)
      if (on_time[u]) begin
        causes = causes | plan_causes[id][u];
        for (int n = 0; n < plan_matches[id][u]; n++)
          if (!match || plan_index[id][u][n] < best_index) begin
            match = 1'b1;
            best_index = plan_index[id][u][n];
            best_sig = plan_sig[id][u][n];
            best_end = plan_end[id][u][n];
          end
      end
    blocked = fi.blocked || expect_marked_blocked[id];
    error = fi.fcs_bad || fi.runt || fi.oversize || fi.truncated || fi.dropped;

    // a late frame that nothing else drops is dropped and flagged under the policy
    if (late && policy && !error && !blocked && !match) causes[CAUSE_LATE] = 1'b1;
    if (!stored) causes[CAUSE_FRAME_BUFFER_FULL] = 1'b1;
    if (fi.no_slot) causes[CAUSE_FLOW_TABLE_FULL] = 1'b1;
    if (fi.dropped && (fi.chained || fi.no_slot)) causes[CAUSE_QUEUE_OVERFLOW] = 1'b1;
    if (fi.truncated) causes[CAUSE_LINK_LOSS] = 1'b1;
    if (discard) causes[CAUSE_STATE_DISCARD] = 1'b1;

    flagged = fi.flagged || expect_marked_flagged[id] || causes != '0;
    unscanned = !fi.chained && !fi.no_slot && !fi.dropped;
    drop = error || blocked || match || !stored || ((flagged || unscanned) && policy);

    if (stored && !drop) begin
      tx_expect[lane][tx_wr[lane] % QUEUE] = id;
      tx_wr[lane]++;
      earliest_tx[id] = late ? t_last[id] + deadline : 0;
    end

    r = '0;
    r.lane = 2'(2 * PAIR + lane);
    r.slot = fi.slot;
    r.flow_hash = fi.flow_hash;
    if (match && !blocked) begin
      r.is_event = 1'b1;
      r.sig = best_sig;
      r.end_offset = best_end;
      push_report(lane, r);
      if (!fi.no_slot && active) push_block(lane, fi.slot);
    end
    if (flagged) begin
      r.is_event = 1'b0;
      r.sig = '0;
      r.end_offset = '0;
      r.causes = causes;
      push_report(lane, r);
      if (causes != '0 && !fi.no_slot && active) begin
        flag_expect[lane][flag_wr[lane] % QUEUE] = fi.slot;
        flag_wr[lane]++;
      end
    end

    if (!fi.dropped) count_expect[lane][0]++;
    if (fi.fcs_bad) count_expect[lane][1]++;
    if (fi.runt) count_expect[lane][2]++;
    if (fi.oversize) count_expect[lane][3]++;
    if (fi.truncated) count_expect[lane][4]++;
    if (!error && (blocked || match)) count_expect[lane][5]++;
    if (!error && !blocked && !match && flagged && (policy || !stored)) count_expect[lane][6]++;
    if (!error && !blocked && !match && flagged && !policy && stored) count_expect[lane][7]++;
    if (unscanned) count_expect[lane][8]++;
    if (late && !fi.dropped) count_expect[lane][9]++;

    if (late && active) predict_late(id, blocked || match);
  endtask

  // Results of a late frame, unit 0 first. The first MATCH of a frame that was
  // not dropped as blocked or matched gives the event, the block and a LATE
  // flag, unless the lane's last block was of the same slot. A DONE with
  // causes flags the flow with them.
  task automatic predict_late(input int id, input logic dropped_blocked);
    int          lane;
    frame_info_t fi;
    report_t     r;
    lane = frame_lane[id];
    fi = frame_info[id];
    r = '0;
    r.lane = 2'(2 * PAIR + lane);
    r.slot = fi.slot;
    r.flow_hash = fi.flow_hash;
    for (int u = 0; u < 2; u++)
      if (plan_mode[id][u] == LATE) begin
        if (plan_matches[id][u] > 0 && !dropped_blocked
            && !(last_block_valid[lane] && last_block_slot[lane] == fi.slot)) begin
          r.is_event = 1'b1;
          r.sig = plan_sig[id][u][0];
          r.end_offset = plan_end[id][u][0];
          r.causes = '0;
          push_report(lane, r);
          push_block(lane, fi.slot);
          push_late_flag(lane, r, 8'(1 << CAUSE_LATE));
        end
        if (plan_causes[id][u] != '0) push_late_flag(lane, r, plan_causes[id][u]);
      end
  endtask

  task automatic push_late_flag(input int lane, input report_t r, input logic [7:0] causes);
    r.is_event = 1'b0;
    r.sig = '0;
    r.end_offset = '0;
    r.causes = causes;
    push_report(lane, r);
    flag_expect[lane][flag_wr[lane] % QUEUE] = r.slot;
    flag_wr[lane]++;
  endtask

  task automatic push_report(input int lane, input report_t r);
    report_expect[lane][report_wr[lane] % QUEUE] = r;
    report_wr[lane]++;
  endtask

  task automatic push_block(input int lane, input int slot);
    block_expect[lane][block_wr[lane] % QUEUE] = slot;
    block_wr[lane]++;
    last_block_valid[lane] = 1'b1;
    last_block_slot[lane] = slot;
  endtask

  // per lane drivers: frame copy, frame info and transmit sink
  logic [1:0] tx_hold = '0;
  int         tx_ready_percent = 80;
  int         next_start [2];
  int         copy_gap_percent = 10;

  logic     copy_on [2];
  rx_beat_t copy_now [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        info_on = 1'b0;
    frame_info_t info_now;

    assign copy_valid[lane] = copy_on[lane];
    assign copy_beat[lane] = copy_now[lane];
    assign info_valid[lane] = info_on;
    assign info[lane] = info_now;

    initial begin
      copy_on[lane] = 1'b0;
      copy_now[lane] = '0;
      info_now = '0;
      next_start[lane] = 0;
    end

    // info follows the last byte after a short random delay
    always @(posedge clk) begin : drive
      frame_info_t offered;
      if (info_on && info_ready[lane]) begin
        info_taken[info_id[lane][info_rd[lane] % QUEUE]] = cycle;
        info_rd[lane]++;
        info_on <= 1'b0;
      end else if (!info_on && info_rd[lane] != info_wr[lane]
                   && cycle >= info_time[lane][info_rd[lane] % QUEUE]) begin
        offered = frame_info[info_id[lane][info_rd[lane] % QUEUE]];
        if (tracker_marks && (block_cycle[lane][offered.slot] >= tracker_since
            || block_valid[lane] === 1'b1 && block_slot[lane] == offered.slot)) offered.blocked = 1'b1;
        if (tracker_marks && (flag_cycle[lane][offered.slot] >= tracker_since
            || flag_valid[lane] === 1'b1 && flag_slot[lane] == offered.slot)) offered.flagged = 1'b1;
        info_now <= offered;
        info_on <= 1'b1;
      end else if (info_on && tracker_marks) begin
        if (block_valid[lane] === 1'b1 && block_slot[lane] == info_now.slot) info_now.blocked <= 1'b1;
        if (flag_valid[lane] === 1'b1 && flag_slot[lane] == info_now.slot) info_now.flagged <= 1'b1;
      end
    end

    // transmit sink rebuilds each frame and compares it with the plan
    int tx_frame = -1;
    int tx_byte = 0;
    logic [1:0]  tx_keep;
    logic [15:0] tx_data;
    logic        tx_last;

    assign tx_keep = tx_beat[lane].keep;
    assign tx_data = tx_beat[lane].data;
    assign tx_last = tx_beat[lane].last;

    always @(posedge clk) begin
      if (tx_valid[lane] === 1'b1 && tx_ready[lane] === 1'b1) begin
        if (tx_frame < 0) begin
          if (tx_rd[lane] == tx_wr[lane]) begin
            fail($sformatf("lane %0d: frame transmitted that should be dropped", lane));
          end else begin
            tx_frame = tx_expect[lane][tx_rd[lane] % QUEUE];
            tx_rd[lane]++;
            tx_byte = 0;
            if (cycle < earliest_tx[tx_frame])
              fail($sformatf("lane %0d frame %0d sent %0d cycles before its deadline", lane,
                tx_frame, earliest_tx[tx_frame] - cycle));
          end
        end
        if (tx_frame >= 0) begin
          for (int b = 0; b < 2; b++)
            if (tx_keep[b]) begin
              if (tx_data[8 * b +: 8] !== data_byte(tx_frame, tx_byte))
                fail($sformatf("lane %0d frame %0d byte %0d wrong", lane, tx_frame, tx_byte));
              tx_byte++;
            end
          if (tx_last) begin
            if (tx_byte != frame_len[tx_frame])
              fail($sformatf("lane %0d frame %0d sent %0d bytes of %0d", lane, tx_frame, tx_byte,
                frame_len[tx_frame]));
            tx_frame = -1;
          end
        end
      end
      tx_ready[lane] <= !tx_hold[lane] && $urandom_range(0, 99) < tx_ready_percent;
    end
  end

  // copy one frame, or its first words only; returns at the handshake of the last beat
  task automatic send_copy(input int lane, input int id, input int limit = 1 << 20);
    int words;
    words = (frame_len[id] + 1) / 2;
    for (int w = 0; w < words && w < limit; w++) begin
      rx_beat_t b;
      b = '0;
      b.data = {data_byte(id, 2 * w + 1), data_byte(id, 2 * w)};
      b.keep = (2 * w + 1 < frame_len[id]) ? 2'b11 : 2'b01;
      b.first = w == 0;
      b.last = w == words - 1;
      if (b.last) begin
        {b.fcs_bad, b.runt, b.oversize, b.truncated} = frame_status[id];
        if (frame_keep_none[id]) b.keep = 2'b00;
      end
      while ($urandom_range(0, 99) < copy_gap_percent) @(posedge clk);
      #1;
      copy_now[lane] = b;
      copy_on[lane] = 1'b1;
      do @(posedge clk); while (copy_ready[lane] !== 1'b1);
      #1;
      copy_on[lane] = 1'b0;
    end
    t_last[id] = cycle - 1;
  endtask

  // a frame: copy, then info and results are queued relative to its last byte
  task automatic run_frame(input int id, input int info_delay);
    int lane;
    lane = frame_lane[id];
    send_copy(lane, id);
    info_id[lane][info_wr[lane] % QUEUE] = id;
    info_time[lane][info_wr[lane] % QUEUE] = t_last[id] + info_delay;
    info_wr[lane]++;
    schedule_results(id);
    predict(id);
  endtask

  // result streams
  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      localparam int K = unit * 2 + lane;
      logic         on = 1'b0;
      result_beat_t now_beat;

      assign res_valid[unit][lane] = on;
      assign res_beat[unit][lane] = now_beat;

      initial now_beat = '0;

      always @(posedge clk) begin
        if (on && res_ready[unit][lane]) begin
          result_rd[K]++;
          on <= 1'b0;
        end else if (!on && result_rd[K] != result_wr[K]
                     && cycle >= result_time[K][result_rd[K] % QUEUE]) begin
          now_beat <= result_beat[K][result_rd[K] % QUEUE];
          on <= 1'b1;
        end
      end
    end
  end

  // monitors
  int report_lane;

  always @(posedge clk) begin
    if (rst) begin
      if (copy_ready !== '0 || info_ready !== '0 || res_ready !== '0 || tx_valid !== '0 || report_valid !== 1'b0)
        fail("ports not quiet in reset");
    end else if (report_valid === 1'b1 && report_ready === 1'b1) begin
      report_lane = report.lane[0];
      if (report.lane[1] !== PAIR[0]) fail($sformatf("report for lane %0d", report.lane));
      if (report_rd[report_lane] == report_wr[report_lane]) begin
        fail($sformatf("unexpected report %h", report));
      end else begin
        if (report !== report_expect[report_lane][report_rd[report_lane] % QUEUE])
          fail($sformatf("lane %0d report %h, expected %h", report_lane, report,
            report_expect[report_lane][report_rd[report_lane] % QUEUE]));
        report_rd[report_lane]++;
      end
    end
    report_ready <= $urandom_range(0, 99) < report_ready_percent;

    for (int l = 0; l < 2; l++) begin
      if (block_valid[l] === 1'b1) begin
        block_cycle[l][block_slot[l]] = cycle;
        last_block_cycle[l] = cycle;
      end
      if (flag_valid[l] === 1'b1) begin
        flag_cycle[l][flag_slot[l]] = cycle;
        last_flag_cycle[l] = cycle;
      end
      if (block_valid[l] === 1'b1) begin
        if (block_rd[l] == block_wr[l]) fail($sformatf("lane %0d: unexpected block of slot %0d", l, block_slot[l]));
        else if (block_slot[l] !== 10'(block_expect[l][block_rd[l] % QUEUE]))
          fail($sformatf("lane %0d: block of slot %0d, expected %0d", l, block_slot[l],
            block_expect[l][block_rd[l] % QUEUE]));
        block_rd[l]++;
      end
      if (flag_valid[l] === 1'b1) begin
        if (flag_rd[l] == flag_wr[l]) fail($sformatf("lane %0d: unexpected flag of slot %0d", l, flag_slot[l]));
        else if (flag_slot[l] !== 10'(flag_expect[l][flag_rd[l] % QUEUE]))
          fail($sformatf("lane %0d: flag of slot %0d, expected %0d", l, flag_slot[l],
            flag_expect[l][flag_rd[l] % QUEUE]));
        flag_rd[l]++;
      end
      if (sweep_done_valid[l] === 1'b1) begin
        if (sweep_rd[l] == sweep_wr[l]) fail($sformatf("lane %0d: unexpected sweep done %0d", l, sweep_done_slot[l]));
        else if (sweep_done_slot[l] !== 10'(sweep_expect[l][sweep_rd[l] % QUEUE]))
          fail($sformatf("lane %0d: sweep done %0d, expected %0d", l, sweep_done_slot[l],
            sweep_expect[l][sweep_rd[l] % QUEUE]));
        sweep_rd[l]++;
      end
      for (int k = 0; k < 9; k++)
        if (count_strobe[9 * l + k] === 1'b1) count_seen[l][k]++;
      if (late_strobe[l] === 1'b1) count_seen[l][9]++;
    end
    if (!rst && ^{copy_ready, info_ready, res_ready, tx_valid, backlog_high, block_valid,
        flag_valid, sweep_done_valid, report_valid, count_strobe, late_strobe} === 1'bx)
      fail("unknown control output");
  end

  // random traffic on one lane
  task automatic random_frames(input int lane, input int count);
    frame_info_t fi;
    int id;
    int length;
    int slot;
    int start;
    for (int n = 0; n < count; n++) begin
      length = $urandom_range(0, 3) == 0 ? $urandom_range(200, 700) : $urandom_range(20, 160);
      slot = (lane * 512 + n * 7 + frames_made) % 1024;
      id = new_frame(lane, length, slot);
      case ($urandom_range(0, 19))
        0: frame_status[id] = 4'b1000;
        1: frame_status[id] = 4'b0100;
        2: frame_status[id] = 4'b0010;
        3: begin
          frame_status[id] = 4'b0001;
          frame_keep_none[id] = $urandom_range(0, 1);
        end
        default: ;
      endcase
      fi = frame_info[id];
      {fi.fcs_bad, fi.runt, fi.oversize, fi.truncated} = frame_status[id];
      fi.blocked = $urandom_range(0, 9) == 0;
      fi.flagged = $urandom_range(0, 9) == 0;
      case ($urandom_range(0, 19))
        0: begin
          fi.chained = 1'b0;
          fi.no_slot = 1'b1;
        end
        1, 2: fi.chained = 1'b0;
        default: ;
      endcase
      frame_info[id] = fi;
      for (int u = 0; u < 2; u++) begin
        case ($urandom_range(0, 9))
          0, 1: plan_mode[id][u] = LATE;
          2: plan_mode[id][u] = NEVER;
          default: plan_mode[id][u] = ON_TIME;
        endcase
        if ($urandom_range(0, 7) == 0) plan_causes[id][u] = 8'(1 << $urandom_range(0, 1));
        if ($urandom_range(0, 3) == 0)
          for (int m = $urandom_range(1, 3); m > 0; m--) add_match(id, u, $urandom_range(0, 60000));
        plan_delay[id][u] = $urandom_range(2, 12);
      end
      // units also return a DONE for a frame that was not chained
      if (!fi.chained)
        for (int u = 0; u < 2; u++) begin
          plan_mode[id][u] = $urandom_range(0, 1) ? ON_TIME : NEVER;
          plan_matches[id][u] = 0;
        end

      // a frame dropped at the receive path leaves an empty frame with no match
      if ($urandom_range(0, 19) == 0) begin
        fi.dropped = 1'b1;
        fi.no_slot = !fi.chained;
        fi.length = 11'(length);
        {fi.fcs_bad, fi.runt, fi.oversize, fi.truncated} = '0;
        frame_info[id] = fi;
        frame_len[id] = 2;
        frame_status[id] = '0;
        frame_keep_none[id] = 1'b0;
        for (int u = 0; u < 2; u++) plan_matches[id][u] = 0;
      end

      if ($urandom_range(0, 9) == 0) begin
        // sweeps are paired per lane whatever their order against the frames
        push_result(0, lane, sweep_beat(slot), cycle + $urandom_range(0, 40));
        push_result(1, lane, sweep_beat(slot), cycle + $urandom_range(0, 90));
        sweep_expect[lane][sweep_wr[lane] % QUEUE] = slot;
        sweep_wr[lane]++;
      end

      // frames are spaced so that each verdict and its late results are done
      // before the next frame's results arrive
      start = next_start[lane] - (frame_len[id] + 1) / 2;
      while (cycle < start) @(posedge clk);
      run_frame(id, $urandom_range(0, 4));
      next_start[lane] = t_last[id] + deadline + 250;
    end
  endtask

  task automatic set_unchained(input int id);
    frame_info_t fi;
    fi = frame_info[id];
    fi.chained = 1'b0;
    frame_info[id] = fi;
  endtask

  // both lanes run random traffic at once, each from its own process
  int random_request [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_random
    initial begin
      random_request[lane] = 0;
      forever begin
        @(posedge clk);
        if (random_request[lane] > 0) begin
          random_frames(lane, random_request[lane]);
          random_request[lane] = 0;
        end
      end
    end
  end

  task automatic random_both(input int count);
    random_request[0] = count;
    random_request[1] = count;
    @(posedge clk);
    while (random_request[0] != 0 || random_request[1] != 0) @(posedge clk);
  endtask

  task automatic wait_idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic check_drained(input string phase);
    for (int l = 0; l < 2; l++) begin
      if (tx_rd[l] != tx_wr[l]) fail($sformatf("%s: lane %0d %0d frames not sent", phase, l, tx_wr[l] - tx_rd[l]));
      if (report_rd[l] != report_wr[l]) fail($sformatf("%s: lane %0d %0d reports missing", phase, l, report_wr[l] - report_rd[l]));
      if (block_rd[l] != block_wr[l]) fail($sformatf("%s: lane %0d %0d blocks missing", phase, l, block_wr[l] - block_rd[l]));
      if (flag_rd[l] != flag_wr[l]) fail($sformatf("%s: lane %0d %0d flags missing", phase, l, flag_wr[l] - flag_rd[l]));
      if (sweep_rd[l] != sweep_wr[l]) fail($sformatf("%s: lane %0d %0d sweeps missing", phase, l, sweep_wr[l] - sweep_rd[l]));
      for (int k = 0; k < 10; k++)
        if (count_seen[l][k] != count_expect[l][k])
          fail($sformatf("%s: lane %0d count %0d is %0d, expected %0d", phase, l, k,
            count_seen[l][k], count_expect[l][k]));
    end
    $display("%0t %s: %0d frames, sent %0d %0d, reports %0d %0d, late %0d %0d", $time, phase, frames_made,
      tx_rd[0], tx_rd[1], report_rd[0], report_rd[1], count_seen[0][9], count_seen[1][9]);
  endtask

  // Records held by frames whose results never came are given up at the end
  // of a session. Cases that count records start from a new session.
  task automatic restart_session();
    scan_active = 1'b0;
    wait_idle(10);
    scan_active = 1'b1;
    wait_idle(10);
  endtask

  // frames of one slot still waiting take a block or flag from an earlier one
  task automatic test_marks();
    int a, b, c, d, e;
    a = new_frame(0, 80, 5);
    add_match(a, 0, 7);
    plan_delay[a][0] = 40;
    plan_delay[a][1] = 40;
    b = new_frame(0, 40, 5);
    add_match(b, 1, 3);
    expect_marked_blocked[b] = 1'b1;
    c = new_frame(0, 40, 6);
    d = new_frame(0, 80, 7);
    plan_causes[d][1] = 8'h02;
    plan_delay[d][0] = 40;
    plan_delay[d][1] = 40;
    e = new_frame(0, 40, 7);
    expect_marked_flagged[e] = 1'b1;
    run_frame(a, 0);
    run_frame(b, 0);
    run_frame(c, 0);
    wait_idle(200);
    run_frame(d, 0);
    run_frame(e, 0);
    wait_idle(300);
  endtask

  // A frame of the slot right behind a frame that blocks or flags it, with
  // its info handed over at every cycle from before the pulse to after it.
  // The lane must mark the info up to the pulse's own cycle, after which the
  // info driver carries the pulse as the flow tracker does.
  task automatic test_handover();
    int a, b, offset, misses;
    int seen [2][-6:6];
    for (int kind = 0; kind < 2; kind++)
      for (int k = -6; k <= 6; k++) seen[kind][k] = 0;
    for (int l = 0; l < 2; l++) begin
      last_block_cycle[l] = -1;
      last_flag_cycle[l] = -1;
    end
    copy_gap_percent = 0;
    tracker_marks = 1'b1;
    for (int kind = 0; kind < 2; kind++)
      for (int delay = 0; delay < 40; delay++) begin
        tracker_since = cycle;
        a = new_frame(0, 40, 200 + 40 * kind + delay);
        if (kind == 0) add_match(a, 0, 9);
        else plan_causes[a][1] = 8'h01;
        for (int u = 0; u < 2; u++) plan_delay[a][u] = 40;
        b = new_frame(0, 40, 200 + 40 * kind + delay);
        if (kind == 0) expect_marked_blocked[b] = 1'b1;
        else expect_marked_flagged[b] = 1'b1;
        run_frame(a, 0);
        run_frame(b, delay);
        wait_idle(200);
        offset = info_taken[b] - (kind == 0 ? last_block_cycle[0] : last_flag_cycle[0]);
        if (offset >= -6 && offset <= 6) seen[kind][offset]++;
      end
    tracker_marks = 1'b0;
    copy_gap_percent = 10;
    misses = 0;
    for (int kind = 0; kind < 2; kind++) begin
      $display("%0t handover %s: infos taken at pulse offsets -3 to 3: %0d %0d %0d %0d %0d %0d %0d",
        $time, kind == 0 ? "block" : "flag", seen[kind][-3], seen[kind][-2], seen[kind][-1], seen[kind][0],
        seen[kind][1], seen[kind][2], seen[kind][3]);
      for (int k = -2; k <= 2; k++) if (seen[kind][k] == 0) misses++;
    end
    if (misses != 0) fail("handover: an info was not taken at every cycle around the pulse");
  endtask

  // a stalled transmitter fills the buffer, then the stored-frame limit
  task automatic test_buffer_full();
    int id;
    int seen_backlog;
    restart_session();
    tx_hold[1] = 1'b1;
    for (int n = 0; n < 7; n++) begin
      id = new_frame(1, n < 5 ? 480 : 64 + 16 * (n - 5), 300 + n);
      set_unchained(id);
      for (int u = 0; u < 2; u++) plan_mode[id][u] = NEVER;
      expect_stored[id] = n != 4 && n != 6;
      run_frame(id, 1);
    end
    wait_idle(50);
    if (backlog_high[1] !== 1'b1) fail("backlog_high not set with a full buffer");
    if (backlog_high[0] !== 1'b0) fail("backlog_high set on an idle lane");
    tx_hold[1] = 1'b0;
    wait_idle(6000);
    if (backlog_high[1] !== 1'b0) fail("backlog_high still set after draining");

    // the four words ahead of the transmitter release their frames early
    tx_hold[1] = 1'b1;
    for (int n = 0; n < 40; n++) begin
      id = new_frame(1, 2, 400 + n);
      set_unchained(id);
      for (int u = 0; u < 2; u++) plan_mode[id][u] = NEVER;
      expect_stored[id] = n < 36;
      run_frame(id, 0);
      wait_idle(3);
    end
    wait_idle(50);
    tx_hold[1] = 1'b0;
    wait_idle(500);
  endtask

  // SWEEP_DONE beats of one unit wait for the other's
  task automatic test_sweeps();
    int start;
    int first_pulse;
    start = cycle;
    push_result(0, 0, sweep_beat(100), start);
    push_result(0, 0, sweep_beat(101), start);
    push_result(1, 0, sweep_beat(100), start + 40);
    push_result(1, 0, sweep_beat(101), start + 80);
    sweep_expect[0][sweep_wr[0] % QUEUE] = 100;
    sweep_wr[0]++;
    sweep_expect[0][sweep_wr[0] % QUEUE] = 101;
    sweep_wr[0]++;
    first_pulse = -1;
    while (cycle < start + 120) begin
      @(posedge clk);
      if (sweep_done_valid[0] === 1'b1 && first_pulse < 0) first_pulse = cycle;
    end
    if (first_pulse < start + 40) fail($sformatf("sweep done paired too early, cycle %0d", first_pulse - start));
  endtask

  // the session ends with chained frames in flight, and frames arrive outside it
  task automatic test_session_end();
    int id [3];
    for (int n = 0; n < 3; n++) begin
      id[n] = new_frame(0, 30, 600 + n);
      for (int u = 0; u < 2; u++) plan_mode[id[n]][u] = NEVER;
      expect_discard[id[n]] = 1'b1;
    end
    copy_gap_percent = 0;
    for (int n = 0; n < 3; n++) run_frame(id[n], 0);
    scan_active = 1'b0;
    wait_idle(100);
    for (int n = 0; n < 4; n++) begin
      id[0] = new_frame(0, 50, 700 + n);
      set_unchained(id[0]);
      for (int u = 0; u < 2; u++) plan_mode[id[0]][u] = NEVER;
      run_frame(id[0], 1);
    end
    wait_idle(200);
    copy_gap_percent = 10;
    scan_active = 1'b1;
  endtask

  // A unit stalls for 80 frames and then returns them all. The first 32
  // frames hold every record, so the rest are not stored. Only the first 64
  // frames get a late record, and late matches find their flow record only
  // for frames not overwritten since, 64 seq values on.
  task automatic test_stale_records();
    int ids [80];
    int start;
    logic intact;
    frame_info_t fi;
    frame_info_t other;
    report_t r;
    restart_session();
    for (int n = 0; n < 80; n++) begin
      ids[n] = new_frame(0, 20, 900 + n);
      plan_mode[ids[n]][1] = NEVER;
      add_match(ids[n], 1, n);
      expect_stored[ids[n]] = n < 32;
    end
    copy_gap_percent = 0;
    for (int n = 0; n < 80; n++) run_frame(ids[n], 0);
    copy_gap_percent = 10;
    start = cycle + 200;
    for (int n = 0; n < 80; n++) begin
      push_result(1, 0, match_beat(ids[n], 1, 0), start);
      push_result(1, 0, done_beat(ids[n], 1), start);
      fi = frame_info[ids[n]];
      intact = n < 64;
      for (int later = n + 1; later < 80; later++) begin
        other = frame_info[ids[later]];
        if (other.seq[5:0] == fi.seq[5:0]) intact = 1'b0;
      end
      if (intact) begin
        r = '0;
        r.is_event = 1'b1;
        r.lane = 2'(2 * PAIR);
        r.slot = fi.slot;
        r.flow_hash = fi.flow_hash;
        r.sig = plan_sig[ids[n]][1][0];
        r.end_offset = plan_end[ids[n]][1][0];
        push_report(0, r);
        push_block(0, fi.slot);
        push_late_flag(0, r, 8'(1 << CAUSE_LATE));
      end
    end
    wait_idle(2500);
  endtask

  // A reset in mid-traffic loses every frame in the unit, and a frame offered in
  // the first cycle after it is handled as usual.
  task automatic test_reset();
    int id;
    for (int n = 0; n < 3; n++) begin
      id = new_frame(0, 40, 950 + n);
      plan_mode[id][1] = LATE;
      run_frame(id, 0);
    end
    id = new_frame(1, 300, 960);
    send_copy(1, id, 60);
    wait_idle(5);
    #3000 rst = 1'b1;
    for (int l = 0; l < 2; l++) begin
      tx_rd[l] = tx_wr[l];
      report_rd[l] = report_wr[l];
      block_rd[l] = block_wr[l];
      flag_rd[l] = flag_wr[l];
      sweep_rd[l] = sweep_wr[l];
      info_rd[l] = info_wr[l];
      last_block_valid[l] = 1'b0;
      for (int k = 0; k < 10; k++) count_expect[l][k] = count_seen[l][k];
    end
    for (int k = 0; k < 4; k++) result_rd[k] = result_wr[k];
    g_lane[0].tx_frame = -1;
    g_lane[1].tx_frame = -1;
    repeat (64) @(posedge clk);
    #1 rst = 1'b0;
    copy_gap_percent = 0;
    id = new_frame(0, 60, 970);
    run_frame(id, 0);
    id = new_frame(1, 60, 971);
    run_frame(id, 0);
    copy_gap_percent = 10;
    wait_idle(300);
  endtask

  // the default deadline, 100 scan clocks, is met to within a few clocks
  task automatic test_deadline();
    int id;
    deadline = 8'd100;
    tx_ready_percent = 100;
    id = new_frame(1, 120, 800);
    plan_mode[id][1] = NEVER;
    run_frame(id, 0);
    while (tx_rd[1] != tx_wr[1]) @(posedge clk);
    if (cycle - t_last[id] > 100 + 8) fail($sformatf("deadline frame left %0d cycles after its last byte", cycle - t_last[id]));
    wait_idle(100);
    tx_ready_percent = 80;
    deadline = 8'd64;
  endtask

  `include "late_cases.svh"

  // Frames dropped at the receive path. Each case runs on lane 0 with its
  // policy bit clear and on lane 1 with it set.

  function automatic int new_dropped(input int lane, input int received, input int slot);
    int id;
    frame_info_t fi;
    id = new_frame(lane, 2, slot);
    fi = frame_info[id];
    fi.dropped = 1'b1;
    fi.length = 11'(received);
    frame_info[id] = fi;
    return id;
  endfunction

  task automatic set_no_slot(input int id);
    frame_info_t fi;
    fi = frame_info[id];
    fi.chained = 1'b0;
    fi.no_slot = 1'b1;
    frame_info[id] = fi;
  endtask

  // pulses of count strobes 1 to 8 of the lane since the case began
  function automatic int other_counts(input int lane);
    int n;
    n = 0;
    for (int k = 1; k < 9; k++) n += counts_seen(lane, k);
    return n;
  endfunction

  function automatic int flags_seen(input int lane);
    return seen_flags[lane] - mark_flags[lane];
  endfunction

  function automatic int blocks_seen(input int lane);
    return seen_blocks[lane] - mark_blocks[lane];
  endfunction

  // a chained one waits for both DONE beats and flags its slot
  task automatic test_dropped_chained(input logic policy);
    int lane;
    int d;
    int o;
    int when;
    lane = policy;
    case_begin(policy ? "dropped_chained_set" : "dropped_chained_clear");
    flag_policy = 2'b10;
    d = new_dropped(lane, 400, 30);
    plan_delay[d][0] = 10;
    plan_delay[d][1] = 45;
    o = new_frame(lane, 64, 31);
    run_frame(d, 0);
    run_frame(o, 0);
    wait_idle(deadline + 100);

    when = pulse_cycle(d, 1'b0) - t_last[d];
    check(times_sent(d) == 0, "dropped frame sent");
    check(times_sent(o) == 1 && decided_counts(o) === 9'h001, "next frame not forwarded and counted alone");
    check(pulses(d, 1'b0) == 1 && flags_seen(lane) == 1, $sformatf("%0d flag pulses", flags_seen(lane)));
    check(when >= 45 && when < deadline, $sformatf("flag pulse %0d clocks after its last byte", when));
    check(reports_seen() == 1 && flag_report_is(d, 0, 8'(1 << CAUSE_QUEUE_OVERFLOW)),
      "no single flag report with QUEUE_OVERFLOW and its flow hash");
    check(blocks_seen(lane) == 0, "block pulse");
    check(counts_seen(lane, 0) == 1, $sformatf("%0d frame strobes for one frame sent", counts_seen(lane, 0)));
    check(other_counts(lane) == 0, $sformatf("%0d other count strobes", other_counts(lane)));
    check(lates_seen(lane) == 0, "late strobe");
    check(results_taken(), "results not taken");
    case_end();
  endtask

  // one without a slot is flagged with QUEUE_OVERFLOW and FLOW_TABLE_FULL, and no slot is flagged
  task automatic test_dropped_no_slot(input logic policy);
    int lane;
    int d;
    int o;
    lane = policy;
    case_begin(policy ? "dropped_no_slot_set" : "dropped_no_slot_clear");
    flag_policy = 2'b10;
    d = new_dropped(lane, 120, 0);
    set_no_slot(d);
    for (int u = 0; u < 2; u++) plan_mode[d][u] = NEVER;
    o = new_frame(lane, 64, 32);
    run_frame(d, 0);
    run_frame(o, 0);
    wait_idle(deadline + 100);

    check(times_sent(d) == 0, "dropped frame sent");
    check(times_sent(o) == 1 && decided_counts(o) === 9'h001, "next frame not forwarded and counted alone");
    check(reports_seen() == 1
      && flag_report_is(d, 0, 8'(1 << CAUSE_QUEUE_OVERFLOW | 1 << CAUSE_FLOW_TABLE_FULL)),
      "no single flag report with QUEUE_OVERFLOW, FLOW_TABLE_FULL and its flow hash");
    check(flags_seen(lane) == 0 && blocks_seen(lane) == 0, "flag or block pulse for a frame without a slot");
    check(counts_seen(lane, 0) == 1, $sformatf("%0d frame strobes for one frame sent", counts_seen(lane, 0)));
    check(other_counts(lane) == 0, $sformatf("%0d other count strobes", other_counts(lane)));
    check(lates_seen(lane) == 0, "late strobe");
    case_end();
  endtask

  // Outside a session a dropped frame is neither chained nor short of a slot
  // and takes no cause. One in flight at the end of a session is chained,
  // so it takes STATE_DISCARD with its QUEUE_OVERFLOW and flags no slot.
  task automatic test_dropped_outside(input logic policy);
    int lane;
    int d;
    int o;
    int f;
    lane = policy;
    case_begin(policy ? "dropped_outside_set" : "dropped_outside_clear");
    flag_policy = 2'b10;
    scan_active = 1'b0;
    wait_idle(20);
    d = new_dropped(lane, 200, 0);
    set_unchained(d);
    o = new_frame(lane, 50, 0);
    set_unchained(o);
    for (int u = 0; u < 2; u++) begin
      plan_mode[d][u] = NEVER;
      plan_mode[o][u] = NEVER;
    end
    run_frame(d, 0);
    run_frame(o, 0);
    wait_idle(200);

    scan_active = 1'b1;
    wait_idle(20);
    f = new_dropped(lane, 200, 40);
    for (int u = 0; u < 2; u++) plan_mode[f][u] = NEVER;
    expect_discard[f] = 1'b1;
    run_frame(f, 0);
    scan_active = 1'b0;
    wait_idle(100);
    scan_active = 1'b1;
    wait_idle(20);

    check(times_sent(d) == 0 && times_sent(f) == 0, "dropped frame sent");
    check(times_sent(o) == (policy ? 0 : 1), "unscanned frame not passed or dropped by its policy");
    check(decided_counts(o) === 9'h101, $sformatf("unscanned frame count strobes %b", decided_counts(o)));
    check(reports_of(d, 1'b0) == 0 && reports_of(d, 1'b1) == 0, "report for a frame outside a session");
    check(reports_seen() == 1
      && flag_report_is(f, 0, 8'(1 << CAUSE_QUEUE_OVERFLOW | 1 << CAUSE_STATE_DISCARD)),
      "frame in flight not flagged with QUEUE_OVERFLOW and STATE_DISCARD alone");
    check(flags_seen(lane) == 0 && blocks_seen(lane) == 0, "flag or block pulse outside a session");
    check(counts_seen(lane, 0) == 1 && counts_seen(lane, 8) == 1, "dropped frame counted as a frame or unscanned");
    check(other_counts(lane) == 1, $sformatf("%0d count strobes 1 to 8", other_counts(lane)));
    check(lates_seen(lane) == 0, "late strobe");
    case_end();
  endtask

  // A late one is decided at its deadline without LATE, whatever the policy,
  // and does not pulse late_strobe. Its late DONE still flags the flow with
  // its causes.
  task automatic test_dropped_late(input logic policy);
    int lane;
    int d;
    int when;
    int arrival;
    lane = policy;
    case_begin(policy ? "dropped_late_set" : "dropped_late_clear");
    flag_policy = 2'b10;
    d = new_dropped(lane, 300, 33);
    plan_mode[d][1] = LATE;
    plan_late[d][1] = 20;
    plan_causes[d][1] = 8'(1 << CAUSE_STASH_FULL);
    run_frame(d, 0);
    arrival = t_last[d] + deadline + plan_late[d][1];
    wait_idle(deadline + 200);

    when = pulse_cycle(d, 1'b0) - t_last[d];
    check(times_sent(d) == 0, "dropped frame sent");
    check(when >= deadline && when <= deadline + 8, $sformatf("first flag pulse %0d clocks after its last byte", when));
    check(flag_report_is(d, 0, 8'(1 << CAUSE_QUEUE_OVERFLOW)), "verdict not flagged with QUEUE_OVERFLOW alone");
    check(flag_report_is(d, 1, 8'(1 << CAUSE_STASH_FULL))
      && seen_report_cycle[report_at(d, 1'b0, 1) % QUEUE] >= arrival, "late DONE cause not reported after it came");
    check(reports_seen() == 2, $sformatf("%0d reports", reports_seen()));
    check(pulses(d, 1'b0) == 2 && blocks_seen(lane) == 0, $sformatf("%0d flag and %0d block pulses",
      pulses(d, 1'b0), blocks_seen(lane)));
    check(lates_seen(lane) == 0, $sformatf("%0d late strobes", lates_seen(lane)));
    check(counts_seen(lane, 0) == 0 && other_counts(lane) == 0, "count strobe");
    check(results_taken(), "late results not taken");
    case_end();
  endtask

  // Frame b of the slot waits in the lane when the dropped frame flags the
  // slot, and the info of c is offered after the pulse, so the tracker sets
  // flagged in it. Both are flagged frames.
  task automatic test_dropped_between(input logic policy);
    int lane;
    int a;
    int d;
    int b;
    int c;
    int flag_at;
    lane = policy;
    case_begin(policy ? "dropped_between_set" : "dropped_between_clear");
    flag_policy = 2'b10;
    tracker_since = cycle;
    tracker_marks = 1'b1;
    a = new_frame(lane, 90, 34);
    d = new_dropped(lane, 500, 34);
    same_flow(d, a);
    for (int u = 0; u < 2; u++) plan_delay[d][u] = 50;
    b = new_frame(lane, 60, 34);
    same_flow(b, a);
    expect_marked_flagged[b] = 1'b1;
    c = new_frame(lane, 70, 34);
    same_flow(c, a);
    expect_marked_flagged[c] = 1'b1;
    run_frame(a, 0);
    run_frame(d, 0);
    run_frame(b, 0);
    while (pulses(d, 1'b0) == 0 && cycle < t_last[d] + deadline + 50) @(posedge clk);
    wait_idle(5);
    run_frame(c, 0);
    wait_idle(deadline + 100);
    tracker_marks = 1'b0;

    flag_at = pulse_cycle(d, 1'b0);
    check(times_sent(a) == 1 && decided_counts(a) === 9'h001, "frame ahead not forwarded unflagged");
    check(times_sent(d) == 0, "dropped frame sent");
    check(flag_report_is(d, 0, 8'(1 << CAUSE_QUEUE_OVERFLOW)), "slot not flagged with QUEUE_OVERFLOW first");
    check(pulses(d, 1'b0) == 1 && blocks_seen(lane) == 0, $sformatf("%0d flag and %0d block pulses",
      pulses(d, 1'b0), blocks_seen(lane)));
    check(flag_at >= 0 && info_taken[b] < flag_at, "frame b not waiting at the flag pulse");
    check(times_sent(b) == (policy ? 0 : 1), "waiting frame not passed or dropped as flagged");
    check(decided_counts(b) === (policy ? 9'h041 : 9'h081), $sformatf("waiting frame count strobes %b", decided_counts(b)));
    check(flag_report_is(b, 1, 8'h00), "waiting frame without its own flag report");
    check(flag_at >= 0 && info_taken[c] > flag_at, "info of c taken before the flag pulse");
    check(times_sent(c) == (policy ? 0 : 1), "later frame not passed or dropped as flagged");
    check(decided_counts(c) === (policy ? 9'h041 : 9'h081), $sformatf("later frame count strobes %b", decided_counts(c)));
    check(flag_report_is(c, 2, 8'h00), "later frame without its own flag report");
    check(reports_seen() == 3, $sformatf("%0d reports", reports_seen()));
    check(counts_seen(lane, 0) == 3 && lates_seen(lane) == 0, "frame or late strobes");
    check(results_taken(), "results not taken");
    case_end();
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      seed_state = seed;
      void'($urandom(seed_state));
    end
    #1 rst = 1'b1;
    repeat (20) @(posedge clk);
    #1 rst = 1'b0;
    scan_active = 1'b1;
    repeat (10) @(posedge clk);

    test_late_pass();
    check_drained("late_pass");
    test_late_block();
    check_drained("late_block");
    test_late_match();
    check_drained("late_match");
    test_late_cause();
    check_drained("late_cause");
    test_late_blocked_flow();
    check_drained("late_blocked_flow");
    test_records_full();
    check_drained("records_full");
    test_records_full_late();
    check_drained("records_full_late");
    test_d6(1'b0);
    check_drained("d6_wait");
    test_d6(1'b1);
    check_drained("d6_late");
    test_late_match_after_block();
    check_drained("late_match_after_block");
    for (int policy = 0; policy < 2; policy++) begin
      test_dropped_chained(policy);
      check_drained(case_name);
      test_dropped_no_slot(policy);
      check_drained(case_name);
      test_dropped_outside(policy);
      check_drained(case_name);
      test_dropped_late(policy);
      check_drained(case_name);
      test_dropped_between(policy);
      check_drained(case_name);
    end

    flag_policy = 2'b00;
    random_both(150);
    wait_idle(400);
    check_drained("random, policy 00");

    flag_policy = 2'b11;
    random_both(150);
    wait_idle(400);
    check_drained("random, policy 11");

    flag_policy = 2'b01;
    test_marks();
    check_drained("marks");
    test_handover();
    check_drained("handover");

    flag_policy = 2'b00;
    test_buffer_full();
    check_drained("buffer full");

    test_sweeps();
    check_drained("sweeps");

    flag_policy = 2'b01;
    test_session_end();
    check_drained("session end");

    flag_policy = 2'b00;
    test_stale_records();
    check_drained("stale records");

    test_reset();
    check_drained("reset");

    flag_policy = 2'b01;
    test_deadline();
    flag_policy = 2'b10;
    random_both(100);
    wait_idle(400);
    check_drained("random, policy 10");

    if (errors == 0) $display("PASS tb_verdict seed %0d frames %0d", seed, frames_made);
    else $display("FAIL tb_verdict: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_verdict: timeout");
    $finish;
  end

endmodule
