`timescale 1ns/1ps

module tb_gw_parser;

  import gw_pkg::*;

  localparam int PAIR = 1;
  localparam int RING = 512;
  localparam int MAXLEN = 1600;
  localparam int FLOWS = 4096;
  localparam int GRACE = 512;
  localparam int RESERVED = 1016;
  localparam int CARRY = 31;
  localparam logic [63:0] POLY = 64'h42F0E1EBA9EA3693;

  // slot word fields, as laid out by the flow engine
  localparam int W_Y = 108;
  localparam int W_STAMP = 97;
  localparam int W_OFFSET = 65;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst;
  logic        scan_active;
  logic [15:0] idle_timeout, block_hold;

  logic [1:0]            rx_valid, rx_ready;
  rx_beat_t [1:0]        rx_beat;
  logic [1:0]            rx_backlog;
  logic [1:0]            rx_drop;
  logic [1:0]            scan_valid, scan_ready;
  scan_beat_t [1:0]      scan_beat;
  logic [1:0]            copy_valid, copy_ready;
  rx_beat_t [1:0]        copy_beat;
  logic [1:0]            info_valid, info_ready;
  frame_info_t [1:0]     info;
  logic [1:0]            block_valid, flag_valid, done_valid;
  logic [1:0][9:0]       block_slot, flag_slot, done_slot;

  gw_parser #(.PAIR(PAIR)) dut (
    .clk, .rst, .scan_active, .idle_timeout, .block_hold,
    .rx_valid, .rx_ready, .rx_beat, .rx_backlog, .rx_drop,
    .scan_valid, .scan_ready, .scan_beat,
    .copy_valid, .copy_ready, .copy_beat,
    .info_valid, .info_ready, .info,
    .block_valid, .block_slot, .flag_valid, .flag_slot,
    .sweep_done_valid(done_valid), .sweep_done_slot(done_slot));

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors;
  longint moved_at;
  bit trace;
  int dump, stream_dump;
  string dump_name;

  initial begin
    trace = $test$plusargs("trace");
    dump = 0;
    stream_dump = 0;
    if ($value$plusargs("dump=%s", dump_name)) dump = $fopen(dump_name, "w");
    if ($value$plusargs("stream=%s", dump_name)) stream_dump = $fopen(dump_name, "w");
  end
  task automatic fail(input int lane, input string what);
    errors++;
    $display("ERROR cycle %0d lane %0d: %s", cycle, lane, what);
    if (errors > 20) begin
      $display("FAIL too many errors");
      $finish;
    end
  endtask

  // reference hash

  logic [7:0] key [40];

  function automatic logic [63:0] crc64(input int count);
    logic [63:0] c;
    logic fb;
    c = '1;
    for (int i = 0; i < count; i++)
      for (int b = 7; b >= 0; b--) begin
        fb = c[63] ^ key[i][b];
        c = {c[62:0], 1'b0} ^ (fb ? POLY : 64'd0);
      end
    return c;
  endfunction

  // frames in flight, per lane

  logic [7:0]  ring_byte [2][RING][MAXLEN];
  int          ring_len [2][RING];
  logic [3:0]  ring_status [2][RING];
  bit          ring_empty_last [2][RING];
  int          ring_gap [2][RING];
  bit          exp_one [2][RING];
  bit          exp_fin [2][RING];
  bit          exp_tcp [2][RING];
  logic [63:0] exp_hash [2][RING];
  int          exp_start [2][RING];
  int          exp_end [2][RING];
  bit          ring_dropped [2][RING];

  int produced [2];
  int driven [2];
  int markers [2];
  int ends [2];
  int infos [2];
  int copies [2];

  // what the marker check decided, for the frame info check
  bit          got_marker [2][RING];
  bit          got_info [2][RING];
  frame_info_t seen_info [2][RING];
  int          want_slot [2][RING];
  bit          want_chained [2][RING];
  bit          want_no_slot [2][RING];
  bit          want_blocked [2][RING];
  bit          want_flagged [2][RING];

  // engine and receive front, sampled in each clock ahead of the stream checks
  bit       probe_lookup [2];
  bit       probe_lookup_waiting [2];
  bit       probe_end [2];
  bit       probe_event [2];
  int       probe_closing [2];
  bit       probe_read [2];
  bit       probe_first [2];
  bit       probe_first_beat [2];
  bit       probe_last_beat [2];

  // lookups and ends that started with an event waiting, the mirror of the
  // front's start_held, and the frames that the front dropped with their stubs
  int     engine_ends [2];
  bit     lookup_over_event [2][RING];
  bit     end_over_event [2][RING];
  bit     held_before [2];
  int     held_clocks [2];
  localparam int HOLD_CLOCKS = 16;
  int     front_frames [2];
  longint first_read_at [2];
  bit     first_read_backlog [2];
  bit     backlog_before [2];
  int     stub_frame [2];
  longint stub_ready_at [2];
  longint stub_left_at [2];
  int     drops [2];
  int     tuple_drops [2];

  // cycles of a block or flag pulse for the frame's slot and of its info
  // handshake; the info carries a pulse exactly when the pulse came first
  int          block_at [2][RING];
  int          flag_at [2][RING];
  int          info_at [2][RING];

  // frame builder

  logic [7:0] pkt [MAXLEN];
  int plen, ip_at, l4_at, udp_at;
  bit ip_v6;
  int seed;

  task automatic put8(input int v);
    pkt[plen] = v[7:0];
    plen++;
  endtask

  task automatic put16(input int v);
    put8(v >> 8);
    put8(v);
  endtask

  task automatic put32(input logic [31:0] v);
    put16(v[31:16]);
    put16(v[15:0]);
  endtask

  task automatic eth(input int tags, input logic [15:0] ether_type, input logic [15:0] outer);
    plen = 0;
    for (int i = 0; i < 6; i++) put8(8'h02 + i);
    for (int i = 0; i < 6; i++) put8(8'h40 + i);
    for (int t = 0; t < tags; t++) begin
      put16(t == 0 ? outer : 16'h8100);
      put16(16'h0100 + t);
    end
    put16(ether_type);
    ip_at = -1;
    udp_at = -1;
  endtask

  task automatic ipv4(input int ihl, input logic [15:0] frag, input int proto,
                      input logic [31:0] src, input logic [31:0] dst);
    ip_at = plen;
    ip_v6 = 1'b0;
    put8(8'h40 | ihl[3:0]);
    put8(0);
    put16(0);
    put16(16'h1234);
    put16(frag);
    put8(64);
    put8(proto);
    put16(0);
    put32(src);
    put32(dst);
    for (int i = 20; i < 4 * ihl; i++) put8(8'h01);
    l4_at = plen;
  endtask

  task automatic ipv6(input int next, input logic [31:0] src, input logic [31:0] dst);
    ip_at = plen;
    ip_v6 = 1'b1;
    put32(32'h6000_0000);
    put16(0);
    put8(next);
    put8(64);
    put32(32'h2001_0db8);
    put32(32'h0);
    put32(32'h0);
    put32(src);
    put32(32'h2001_0db8);
    put32(32'h1);
    put32(32'h0);
    put32(dst);
    l4_at = plen;
  endtask

  task automatic tcp(input int sport, input int dport, input int doff, input int flags);
    put16(sport);
    put16(dport);
    put32(32'h1000_0000);
    put32(32'h0);
    put8(doff << 4);
    put8(flags);
    put16(16'hffff);
    put16(0);
    put16(0);
    for (int i = 20; i < 4 * doff; i++) put8(8'h01);
  endtask

  task automatic udp(input int sport, input int dport);
    udp_at = plen;
    put16(sport);
    put16(dport);
    put16(0);
    put16(0);
  endtask

  task automatic payload(input int count);
    for (int i = 0; i < count; i++) begin
      seed = seed * 1103515245 + 12345;
      put8(seed >> 16);
    end
  endtask

  // set the ip and udp lengths, with the ip length longer by extra
  task automatic ip_close(input int extra);
    int total;
    if (ip_at >= 0) begin
      if (ip_v6) begin
        total = plen - ip_at - 40 + extra;
        pkt[ip_at + 4] = total >> 8;
        pkt[ip_at + 5] = total;
      end else begin
        total = plen - ip_at + extra;
        pkt[ip_at + 2] = total >> 8;
        pkt[ip_at + 3] = total;
      end
    end
    if (udp_at >= 0) begin
      total = plen - udp_at;
      pkt[udp_at + 4] = total >> 8;
      pkt[udp_at + 5] = total;
    end
  endtask

  task automatic pad_fcs(input bit pad);
    if (pad) while (plen < 60) put8(0);
    put32(32'hc0ffee11);
  endtask

  // reference classifier

  function automatic int fb(input int l, input int r, input int i);
    return ring_byte[l][r][i];
  endfunction

  task automatic classify(input int l, input int r);
    int len, fcs, l3, l4, tags, et, ihl, proto, doff, start, ipend;
    bit ip, tuple, frag, have;
    int n;
    len = ring_len[l][r];
    fcs = len - 4;
    ip = 0;
    tuple = 0;
    start = -1;
    ipend = 1 << 30;
    proto = -1;
    l3 = 14;
    l4 = 0;
    tags = 0;
    et = (len >= 14) ? (fb(l, r, 12) << 8 | fb(l, r, 13)) : -1;
    while ((et == 'h8100 || et == 'h88a8) && tags < 2) begin
      if (len < l3 + 4) begin
        et = -1;
        break;
      end
      et = fb(l, r, l3 + 2) << 8 | fb(l, r, l3 + 3);
      l3 += 4;
      tags++;
    end
    if (et == 'h0800 && len > l3) begin
      ip = 1;
      ihl = fb(l, r, l3) & 15;
      if (ihl >= 5) begin
        l4 = l3 + 4 * ihl;
        if (len >= l3 + 4) ipend = l3 + (fb(l, r, l3 + 2) << 8 | fb(l, r, l3 + 3));
        if (len >= l3 + 10) begin
          frag = (fb(l, r, l3 + 6) & 'h3f) != 0 || fb(l, r, l3 + 7) != 0;
          proto = fb(l, r, l3 + 9);
          if (frag || !(proto == 6 || proto == 17)) begin
            start = l4;
          end else begin
            tuple = 1;
            if (proto == 17) start = l4 + 8;
          end
        end
      end
    end else if (et == 'h86dd && len > l3) begin
      ip = 1;
      l4 = l3 + 40;
      if (len >= l3 + 6) ipend = l3 + 40 + (fb(l, r, l3 + 4) << 8 | fb(l, r, l3 + 5));
      if (len >= l3 + 7) begin
        proto = fb(l, r, l3 + 6);
        if (proto == 6 || proto == 17) begin
          tuple = 1;
          if (proto == 17) start = l4 + 8;
        end else begin
          start = l4;
        end
      end
    end else if (et != -1) begin
      start = l3;
    end
    if (tuple && proto == 6 && len >= l4 + 13) begin
      doff = fb(l, r, l4 + 12) >> 4;
      if (doff >= 5) start = l4 + 4 * doff;
    end

    exp_tcp[l][r] = tuple && proto == 6;
    have = tuple && l4 + 4 <= fcs;
    exp_one[l][r] = !have;
    exp_fin[l][r] = have && proto == 6 && len >= l4 + 18 && (fb(l, r, l4 + 13) & 5) != 0;
    exp_start[l][r] = 0;
    exp_end[l][r] = 0;
    if (start >= 0) begin
      int e;
      e = ip && ipend < fcs ? ipend : fcs;
      if (start < e) begin
        exp_start[l][r] = start;
        exp_end[l][r] = e;
      end
    end
    if (have) begin
      n = 0;
      key[n++] = (et == 'h0800) ? 8'h04 : 8'h06;
      key[n++] = proto;
      if (et == 'h0800) begin
        for (int i = 12; i < 20; i++) key[n++] = fb(l, r, l3 + i);
      end else begin
        for (int i = 8; i < 40; i++) key[n++] = fb(l, r, l3 + i);
      end
      for (int i = 0; i < 4; i++) key[n++] = fb(l, r, l4 + i);
      exp_hash[l][r] = crc64(n);
    end else begin
      exp_hash[l][r] = '0;
    end
  endtask

  // producer

  task automatic send(input int l, input logic [3:0] status, input int cut, input bit empty_last,
                      input int gap);
    int r;
    while (produced[l] - ends[l] >= RING - 4 || produced[l] - infos[l] >= RING - 4 ||
           produced[l] - copies[l] >= RING - 4)
      @(posedge clk);
    r = produced[l] % RING;
    ring_len[l][r] = (cut > 0 && cut < plen) ? cut : plen;
    for (int i = 0; i < ring_len[l][r]; i++) ring_byte[l][r][i] = pkt[i];
    ring_status[l][r] = status;
    ring_empty_last[l][r] = empty_last && ring_len[l][r] % 2 == 0;
    ring_gap[l][r] = gap;
    got_marker[l][r] = 0;
    got_info[l][r] = 0;
    ring_dropped[l][r] = 0;
    block_at[l][r] = -1;
    flag_at[l][r] = -1;
    classify(l, r);
    if (dump != 0) begin
      $fwrite(dump, "%0d %0d %0d %0d %0d %0d %h ", 2 * PAIR + l, produced[l], exp_start[l][r], exp_end[l][r],
              exp_one[l][r], exp_fin[l][r],
              exp_one[l][r] ? {16'hffff, 14'd0, 2'(2 * PAIR + l), 32'(produced[l])} : exp_hash[l][r]);
      for (int i = 0; i < ring_len[l][r]; i++) $fwrite(dump, "%h", ring_byte[l][r][i]);
      $fwrite(dump, "\n");
    end
    produced[l] = produced[l] + 1;
    moved_at = cycle;
  endtask

  // sweeps out on each lane, a count of every sweep seen or returned, and
  // the release sweeps waiting for their return
  int          sweeps_out [2];
  int          sweep_changes [2];
  int          sweep_places;
  int          done_due [2][16];
  int          done_slot_q [2][16];
  int          done_count [2];

  // drivers and sinks

  int valid_pct [2];
  int ready_pct;

  for (genvar g = 0; g < 2; g++) begin : driver
    int r, beats, len, k;
    rx_beat_t b;

    initial begin
      rx_valid[g] = 1'b0;
      forever begin
        @(negedge clk);
        rx_valid[g] = 1'b0;
        if (!rst && driven[g] < produced[g]) begin
          r = driven[g] % RING;
          len = ring_len[g][r];
          repeat (ring_gap[g][r]) @(negedge clk);
          beats = (len + 1) / 2 + (ring_empty_last[g][r] ? 1 : 0);
          k = 0;
          while (k < beats) begin
            while ($urandom % 100 >= valid_pct[g]) begin
              rx_valid[g] = 1'b0;
              @(negedge clk);
            end
            b.data[7:0] = (2 * k < len) ? ring_byte[g][r][2 * k] : 8'h00;
            b.data[15:8] = (2 * k + 1 < len) ? ring_byte[g][r][2 * k + 1] : 8'h00;
            b.keep = {2 * k + 1 < len, 2 * k < len};
            b.first = k == 0;
            b.last = k == beats - 1;
            b.fcs_bad = b.last && ring_status[g][r][3];
            b.runt = b.last && ring_status[g][r][2];
            b.oversize = b.last && ring_status[g][r][1];
            b.truncated = b.last && ring_status[g][r][0];
            rx_beat[g] = b;
            rx_valid[g] = 1'b1;
            @(posedge clk);
            while (!rx_ready[g]) @(posedge clk);
            if (k != beats - 1) @(negedge clk);
            k++;
          end
          driven[g] = driven[g] + 1;
        end
      end
    end
  end


  // info_stall holds each frame info back for that many cycles, and
  // info_hold holds them all, which stops the lane's flow engine at its
  // next frame end
  int info_stall [2];
  int info_waited [2];
  bit info_hold [2];

  for (genvar g = 0; g < 2; g++) begin : sink
    always @(negedge clk) begin
      scan_ready[g] = ($urandom % 100) < ready_pct;
      // a chaining unit takes a SWEEP beat only while its sweep queue has room
      if (scan_valid[g] && scan_beat[g].kind == BEAT_SWEEP && sweeps_out[0] + sweeps_out[1] >= sweep_places)
        scan_ready[g] = 1'b0;
      copy_ready[g] = ($urandom % 100) < ready_pct;
      info_ready[g] = !info_hold[g] && info_waited[g] >= info_stall[g] && ($urandom % 100) < ready_pct;
    end

    always @(posedge clk)
      if (info_valid[g] && !info_ready[g]) info_waited[g] <= info_waited[g] + 1;
      else info_waited[g] <= 0;
  end

  // The receive backlog is raised by a scenario, or once a first beat has
  // waited backlog_after clocks at the parser front, as a receive FIFO that
  // fills by a beat a clock would report it.
  bit backlog_high [2];
  int backlog_after [2];
  int first_waited [2];

  for (genvar g = 0; g < 2; g++) begin : backlog
    always @(negedge clk)
      rx_backlog[g] = backlog_high[g] || (backlog_after[g] > 0 && first_waited[g] >= backlog_after[g]);

    always @(posedge clk)
      if (dut.lane[g].unit.in_valid && dut.lane[g].unit.in_beat.first && !dut.lane[g].unit.in_ready)
        first_waited[g] <= first_waited[g] + 1;
      else
        first_waited[g] <= 0;
  end

  // flow model

  logic [63:0] fl_hash [2][FLOWS];
  bit          fl_live [2][FLOWS];
  bit          fl_closing [2][FLOWS];
  int          fl_slot [2][FLOWS];
  longint      fl_offset [2][FLOWS];
  bit          fl_blocked [2][FLOWS];
  bit          fl_flagged [2][FLOWS];
  int          fl_last [2][FLOWS];
  int          fl_first [2][FLOWS];
  logic [7:0]  fl_tail [2][FLOWS][31];
  int          fl_count [2];

  // slot states
  localparam int S_FREE = 0;
  localparam int S_LIVE = 1;
  localparam int S_CLOSING = 2;
  localparam int S_SWEEP = 3;

  int          sl_state [2][1024];
  int          sl_flow [2][1024];
  int          sl_stamp [2][1024];
  int          sl_start [2][1024];
  int          sl_adv [2][1024];
  int          sl_hold_seq [2][1024];
  bit          sl_live_sweep [2][1024];
  int          sl_sweep_stamp [2][1024];
  int          sl_sweep_start [2][1024];
  bit          sl_live_seen [2][1024];
  bit          session;
  int          live_expected [2];
  int          live_seen [2];
  int          release_seen [2];
  int          live_total [2];
  int          expired [2];
  int          closed [2];
  int          restored [2];
  int          joined [2];
  int          no_slot_count [2];
  int          reused [2];
  int          reserved_choices [2];
  int          sweep_delay;

  // the slot whose live sweep was due at the last frame's end, and whether no
  // sweep was out or moved since
  int          live_try_slot [2];
  bit          live_try_quiet [2];
  int          live_try_changes [2];

  // lookups that the engine must refuse, and those refused
  bit          refuse_want [2][RING];
  bit          lookup_held [2][RING];
  int          refusal_slot [2][RING];
  int          refused [2];
  int          refused_held [2];
  int          refused_tuple [2];
  int          lookups_ahead [2];
  int          ends_ahead [2];
  int          refusal_flags [2];

  task automatic model_reset();
    for (int l = 0; l < 2; l++) begin
      for (int f = 0; f < FLOWS; f++) begin
        fl_live[l][f] = 0;
        fl_closing[l][f] = 0;
      end
      fl_count[l] = 0;
      for (int s = 0; s < 1024; s++) begin
        sl_state[l][s] = S_FREE;
        sl_flow[l][s] = -1;
        sl_stamp[l][s] = 0;
        sl_start[l][s] = 0;
        sl_adv[l][s] = 0;
        sl_hold_seq[l][s] = 0;
        sl_live_sweep[l][s] = 0;
        sl_live_seen[l][s] = 0;
      end
      live_expected[l] = 0;
      live_seen[l] = 0;
      live_try_slot[l] = -1;
      sweeps_out[l] = 0;
      done_count[l] = 0;
    end
  endtask

  function automatic int tick_now();
    return dut.tick_now;
  endfunction

  function automatic int since_tick();
    return dut.prescale;
  endfunction

  // 1 live, 0 expired, -1 too close to the tick at which it expires
  function automatic int alive(input int l, input int f);
    int limit, idle, result;
    limit = fl_blocked[l][f] ? block_hold : idle_timeout;
    idle = (tick_now() - fl_last[l][f]) & 16'hffff;
    result = 0;
    if (idle <= limit) result = 1;
    else if (idle == limit + 1 && since_tick() < 40000) result = -1;
    return result;
  endfunction

  task automatic end_flow(input int l, input int f);
    fl_live[l][f] = 0;
    fl_closing[l][f] = 0;
    sl_state[l][fl_slot[l][f]] = S_CLOSING;
  endtask

  // advances after which a released slot is swept before its next use
  function automatic int release_at(input int l, input int s);
    int spread;
    spread = ((s >> 2) % 64) ^ ((s % 4) << 4) ^ ((s >> 8) << 2);
    return 768 - 4 * spread - (2 * PAIR + l);
  endfunction

  // clock of each lookup and of each frame info's first offer, by frame
  int     lookups [2];
  longint lookup_at [2][RING];
  longint offered_at [2][RING];
  int     offered_seq [2][RING];

  // A held slot is released 512 clocks after the end of its flow's last
  // frame at the earliest, and the engine may put the release off while it
  // serves frames, by up to release_slack clocks. The hold is taken to start
  // when that frame's info is offered, in the clock after the end that
  // pushes the slot.
  int release_slack = 4000;

  function automatic int slot_status_at(input int l, input int s, input longint at);
    int f, a, q, result;
    longint since;
    f = sl_flow[l][s];
    result = sl_state[l][s];
    if (sl_state[l][s] == S_LIVE) begin
      a = alive(l, f);
      if (a == -1) result = -1;
      else if (a == 0) result = sl_adv[l][s] >= release_at(l, s) ? S_SWEEP : S_FREE;
    end else if (sl_state[l][s] == S_CLOSING) begin
      q = sl_hold_seq[l][s];
      since = markers[l] - q >= RING / 2 ? at - GRACE - 5000
            : offered_seq[l][q % RING] == q ? offered_at[l][q % RING] : at;
      if (at < since + GRACE - 4) result = S_CLOSING;
      else if (at < since + GRACE + release_slack) result = -1;
      else if (f >= 0 && fl_blocked[l][f] && fl_closing[l][f]) result = S_LIVE;
      else result = sl_adv[l][s] >= release_at(l, s) ? S_SWEEP : S_FREE;
    end
    return result;
  endfunction

  // the same for the lookup of the frame whose marker comes next, or for now
  // while that lookup has not been made
  function automatic int slot_status(input int l, input int s);
    return slot_status_at(l, s, lookups[l] > markers[l] ? lookup_at[l][markers[l] % RING] : cycle);
  endfunction

  task automatic release_slot(input int l, input int s);
    int f;
    f = sl_flow[l][s];
    if (f >= 0) begin
      fl_live[l][f] = 0;
      fl_closing[l][f] = 0;
    end
    sl_flow[l][s] = -1;
    sl_state[l][s] = sl_adv[l][s] >= release_at(l, s) ? S_SWEEP : S_FREE;
  endtask

  // apply what slot_status settled
  task automatic settle(input int l, input int s);
    int st, f;
    st = slot_status(l, s);
    f = sl_flow[l][s];
    if (st == S_FREE || st == S_SWEEP) begin
      release_slot(l, s);
      sl_state[l][s] = st;
    end else if (st == S_LIVE && sl_state[l][s] == S_CLOSING) begin
      restored[l] = restored[l] + 1;
      fl_live[l][f] = 1;
      fl_closing[l][f] = 0;
      sl_state[l][s] = S_LIVE;
    end
  endtask

  // slot that the four-way choice must pick, -1 for none and -2 when unknown
  function automatic int predict(input int l, input logic [63:0] h);
    int best, best_count, count, first, st, slot;
    bit unknown;
    best = -1;
    best_count = 0;
    unknown = 0;
    for (int t = 0; t < 4; t++) begin
      count = 0;
      first = -1;
      for (int w = 0; w < 4; w++) begin
        slot = t * 256 + 4 * int'(h[6 * t +: 6]) + w;
        st = slot_status(l, slot);
        if (st == -1) unknown = 1;
        if (st == S_FREE && slot < RESERVED) begin
          count = count + 1;
          if (first < 0) first = w;
        end
      end
      // count the choices that only the reservation turns away from table 3
      if (t == 3 && h[23:19] == 5'b11111 && best_count < 4)
        reserved_choices[l] = reserved_choices[l] + 1;
      if (count > best_count) begin
        best_count = count;
        best = t * 256 + 4 * int'(h[6 * t +: 6]) + first;
      end
    end
    if (unknown) best = -2;
    return best;
  endfunction

  function automatic int find_flow(input int l, input logic [63:0] h);
    int result;
    result = -1;
    for (int f = 0; f < fl_count[l]; f++)
      if (result < 0 && (fl_live[l][f] || fl_closing[l][f]) && fl_hash[l][f] == h) result = f;
    return result;
  endfunction

  function automatic int new_flow_index(input int l);
    int result;
    result = -1;
    for (int f = 0; f < fl_count[l]; f++)
      if (result < 0 && !fl_live[l][f] && !fl_closing[l][f]) result = f;
    if (result < 0) begin
      result = fl_count[l];
      fl_count[l] = fl_count[l] + 1;
    end
    return result;
  endfunction

  // scan stream check

  int data_pos [2];
  bit in_frame [2];
  int scanned_bytes [2];
  int carried_bytes [2];
  int carry_counts [2][32];
  int carry_crossings [2];
  int empty_kept [2];
  logic [7:0] stream_byte [2][MAXLEN + CARRY];
  logic [7:0] seen_byte [2][MAXLEN + CARRY];
  int stream_len [2];
  logic [PAYLOAD_BITS-1:0] stream_marker [2];
  int stream_carry [2];

  // what a frame's marker must carry
  task automatic check_marker(input int l, input frame_marker_t m, input int carry, input longint offset,
                              input int stamp, input int start, input int serial, input bit fresh);
    if (m.carry != 5'(carry) || m.offset != 32'(offset) || m.stamp != 11'(stamp) || m.start_stamp != 11'(start) ||
        m.serial != 3'(serial) || m.fresh != fresh)
      fail(l, $sformatf("slot %0d marker carry %0d offset %0d stamp %0d start %0d serial %0d fresh %0d, expected %0d %0d %0d %0d %0d %0d",
                        m.slot, m.carry, m.offset, m.stamp, m.start_stamp, m.serial, m.fresh,
                        carry, 32'(offset), stamp & 2047, start & 2047, serial & 7, fresh));
  endtask

  task automatic on_marker(input int l, input frame_marker_t m);
    int r, f, s, p, seq, n, c, st;
    bit fresh, rejoin;
    logic [63:0] h;
    longint old;
    logic [7:0] tail [31];
    r = markers[l] % RING;
    seq = markers[l];
    if (in_frame[l]) fail(l, "marker inside a frame");
    // a live sweep due at the last frame's end must have come, unless another
    // sweep was out then or one came or returned since
    if (live_try_slot[l] >= 0) begin
      if (!sl_live_seen[l][live_try_slot[l]] && live_try_quiet[l] && sweep_changes[l] == live_try_changes[l])
        fail(l, "live sweep missing before the next marker");
      live_try_slot[l] = -1;
    end
    in_frame[l] = 1;
    data_pos[l] = 0;
    stream_marker[l] = m;
    stream_carry[l] = m.carry;
    // a dropped frame sends no bytes
    n = ring_dropped[l][r] ? 0 : exp_end[l][r] - exp_start[l][r];
    stream_len[l] = n;
    for (int i = 0; i < n; i++) stream_byte[l][i] = ring_byte[l][r][exp_start[l][r] + i];
    if (trace) $display("%0d lane %0d seq %0d marker slot %0d stamp %0d start %0d offset %0d carry %0d serial %0d fresh %0d chained %0d one %0d hash %h",
                        cycle, l, seq, m.slot, m.stamp, m.start_stamp, m.offset, m.carry, m.serial, m.fresh,
                        m.chained, exp_one[l][r], exp_hash[l][r]);
    if (m.seq != seq[15:0]) fail(l, $sformatf("marker seq %0d, expected %0d", m.seq, seq[15:0]));
    if (m.chained && m.slot >= RESERVED) fail(l, $sformatf("flow given reserved slot %0d", m.slot));
    if (lookup_over_event[l][r] && !(exp_one[l][r] && lookup_held[l][r]))
      fail(l, $sformatf("lookup of frame %0d started with an event waiting", seq));
    else if (lookup_over_event[l][r]) lookups_ahead[l] = lookups_ahead[l] + 1;
    want_slot[l][r] = m.slot;
    want_chained[l][r] = m.chained;
    want_no_slot[l][r] = 0;
    want_blocked[l][r] = 0;
    want_flagged[l][r] = 0;
    h = exp_one[l][r] ? {16'hffff, 14'd0, 2'(2 * PAIR + l), 32'(seq)} : exp_hash[l][r];
    fresh = 0;

    if (!session) begin
      if (m.chained || m.slot != 0 || m.stamp != 0 || m.start_stamp != 0 || m.offset != 0 || m.carry != 0 ||
          m.serial != 0 || m.fresh)
        fail(l, "frame outside a session carries flow state");
    end else if (refuse_want[l][r]) begin
      // a refused frame gets no slot, and a refused five-tuple frame flags
      // the slot that holds its flow
      want_no_slot[l][r] = 1;
      no_slot_count[l] = no_slot_count[l] + 1;
      refused[l] = refused[l] + 1;
      if (exp_one[l][r] && lookup_held[l][r]) refused_held[l] = refused_held[l] + 1;
      if (m.chained || m.slot != 0 || m.stamp != 0 || m.offset != 0 || m.carry != 0 || m.serial != 0 || m.fresh)
        fail(l, $sformatf("frame %0d not refused, slot %0d chained %0d", seq, m.slot, m.chained));
      refusal_slot[l][r] = -1;
      if (!exp_one[l][r]) begin
        refused_tuple[l] = refused_tuple[l] + 1;
        f = find_flow(l, h);
        if (f >= 0) begin
          if (fl_live[l][f]) begin
            st = alive(l, f);
            st = st == 1 ? S_LIVE : st == 0 ? S_FREE : -1;
          end else begin
            st = slot_status(l, fl_slot[l][f]);
          end
          if (st == -1) begin
            fail(l, "refused frame too close to its flow's release");
          end else if (st == S_LIVE || st == S_CLOSING) begin
            fl_flagged[l][f] = 1;
            refusal_flags[l] = refusal_flags[l] + 1;
            refusal_slot[l][r] = fl_slot[l][f];
          end
        end
      end
    end else begin
      f = exp_one[l][r] ? -1 : find_flow(l, h);
      rejoin = 0;
      if (f >= 0) begin
        if (fl_live[l][f] && alive(l, f) == 0) expired[l] = expired[l] + 1;
        if (alive(l, f) == -1) fail(l, "frame too close to its flow's expiry");

        // a frame in the hold joins the closing flow, and close to the end of
        // the hold the marker shows which way it went
        st = fl_closing[l][f] ? slot_status(l, fl_slot[l][f]) : S_LIVE;
        if (st == S_CLOSING) begin
          rejoin = 1;
        end else if (st == -1) begin
          rejoin = fl_blocked[l][f] || (m.chained && m.slot == fl_slot[l][f] && !m.fresh);
          if (!rejoin) release_slot(l, fl_slot[l][f]);
        end else begin
          settle(l, fl_slot[l][f]);
        end
        if (rejoin) joined[l] = joined[l] + 1;
        if (!fl_live[l][f] && !rejoin) f = -1;
      end
      if (f < 0) begin
        // new flow
        p = predict(l, h);
        if (!m.chained) begin
          if (no_slot_count[l] == 0) begin
            n = 0;
            for (int i = 0; i < fl_count[l]; i++) if (fl_live[l][i]) n = n + 1;
            $display("first frame without a slot on lane %0d, with %0d live flows", 2 * PAIR + l, n);
          end
          want_no_slot[l][r] = 1;
          no_slot_count[l] = no_slot_count[l] + 1;
          if (p >= 0) fail(l, $sformatf("frame %0d got no slot, slot %0d was free", seq, p));
          if (m.slot != 0 || m.stamp != 0 || m.offset != 0 || m.carry != 0 || m.serial != 0 || m.fresh)
            fail(l, "frame without a slot carries flow state");
        end else begin
          s = m.slot;
          if (p >= 0 && p != s) fail(l, $sformatf("new flow in slot %0d, expected %0d", s, p));
          if (p == -1) fail(l, "new flow got a slot in full sets");
          if (slot_status(l, s) != -1) begin
            settle(l, s);
            if (sl_state[l][s] != S_FREE) fail(l, $sformatf("slot %0d taken while in state %0d", s, sl_state[l][s]));
          end else if (sl_flow[l][s] >= 0) begin
            fl_live[l][sl_flow[l][s]] = 0;
            fl_closing[l][sl_flow[l][s]] = 0;
          end
          if (sl_stamp[l][s] != 0) reused[l] = reused[l] + 1;
          f = new_flow_index(l);
          fresh = 1;
          fl_hash[l][f] = h;
          fl_live[l][f] = 1;
          fl_closing[l][f] = 0;
          fl_slot[l][f] = s;
          fl_offset[l][f] = 0;
          fl_blocked[l][f] = 0;
          fl_flagged[l][f] = 0;
          sl_state[l][s] = S_LIVE;
          sl_flow[l][s] = f;
          sl_stamp[l][s] = (sl_stamp[l][s] + 1) % 2048;
          sl_start[l][s] = sl_stamp[l][s];
          sl_adv[l][s] = sl_adv[l][s] + 1;
          sl_live_sweep[l][s] = 0;
          fl_first[l][f] = sl_stamp[l][s];
        end
      end else if (!m.chained || m.slot != fl_slot[l][f]) begin
        fail(l, $sformatf("flow in slot %0d continues in slot %0d chained %0d", fl_slot[l][f], m.slot, m.chained));
      end
      if (m.chained && f >= 0) begin
        s = fl_slot[l][f];
        old = fl_offset[l][f];

        // the flow's last bytes, and none for a frame with no bytes of its own
        c = n == 0 ? 0 : old < CARRY ? int'(old) : CARRY;
        check_marker(l, m, c, old - c, sl_stamp[l][s] - ((old % 262144) < c ? 1 : 0), sl_start[l][s],
                     fl_first[l][f], fresh);
        if (c > 0 && (old % 262144) < c) carry_crossings[l] = carry_crossings[l] + 1;
        if (n == 0 && old >= CARRY) empty_kept[l] = empty_kept[l] + 1;
        carry_counts[l][c] = carry_counts[l][c] + 1;
        for (int i = n - 1; i >= 0; i--) stream_byte[l][i + c] = stream_byte[l][i];
        for (int i = 0; i < c; i++) stream_byte[l][i] = fl_tail[l][f][CARRY - c + i];
        stream_len[l] = n + c;
        for (int i = 0; i < CARRY; i++) tail[i] = (n + i < CARRY) ? fl_tail[l][f][n + i] : stream_byte[l][c + n + i - CARRY];
        for (int i = 0; i < CARRY; i++) fl_tail[l][f][i] = tail[i];

        want_blocked[l][r] = fl_blocked[l][f];
        want_flagged[l][r] = fl_flagged[l][f];

        // the frame's own bytes
        fl_offset[l][f] = old + n;
        if ((old >> 18) != (fl_offset[l][f] >> 18)) begin
          sl_stamp[l][s] = (sl_stamp[l][s] + 1) % 2048;
          sl_adv[l][s] = sl_adv[l][s] + 1;
        end
        fl_last[l][f] = tick_now();
        if (!sl_live_sweep[l][s] && ((sl_stamp[l][s] - sl_start[l][s]) & 2047) >= 512) begin
          sl_live_sweep[l][s] = 1;
          sl_live_seen[l][s] = 0;
          live_expected[l] = live_expected[l] + 1;
        end
        if (sl_live_sweep[l][s] && !sl_live_seen[l][s]) begin
          live_try_slot[l] = s;
          live_try_quiet[l] = sweeps_out[l] == 0;
          live_try_changes[l] = sweep_changes[l];
        end
        sl_hold_seq[l][s] = seq;
        if (exp_one[l][r] || (!fl_blocked[l][f] && (exp_fin[l][r] || rejoin))) begin
          end_flow(l, f);
          // a closing tcp flow keeps its entry, since a block may still restore it
          if (exp_one[l][r]) begin
            sl_flow[l][s] = -1;
          end else begin
            fl_closing[l][f] = 1;
            if (!rejoin) closed[l] = closed[l] + 1;
          end
        end else if (rejoin) begin
          // the block that landed in the hold keeps the flow
          fl_live[l][f] = 1;
          fl_closing[l][f] = 0;
          sl_state[l][s] = S_LIVE;
        end
      end
    end
    got_marker[l][r] = 1;
    markers[l] = markers[l] + 1;
    if (got_info[l][r]) check_info(l, r);
  endtask

  // the bytes that the frame sent, for the crosscheck against the reference model
  task automatic dump_stream(input int l);
    frame_marker_t m;
    if (stream_dump != 0) begin
      m = frame_marker_t'(stream_marker[l]);
      $fwrite(stream_dump, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d ", 2 * PAIR + l, ends[l], m.chained, m.fresh,
              m.slot, m.offset, m.carry, m.stamp, m.start_stamp, m.serial, ring_dropped[l][ends[l] % RING]);
      for (int i = 0; i < data_pos[l]; i++) $fwrite(stream_dump, "%h", seen_byte[l][i]);
      $fwrite(stream_dump, "\n");
    end
  endtask

  task automatic on_scan(input int l, input scan_beat_t b);
    int k;
    k = data_pos[l];
    if (b.cand != 0 || b.cand_first0 != 0 || b.cand_first1 != 0) fail(l, "candidate fields set");
    case (b.kind)
      BEAT_MARKER: on_marker(l, frame_marker_t'(b.payload));
      BEAT_DATA: begin
        if (!in_frame[l]) fail(l, "data outside a frame");
        if (k >= stream_len[l]) fail(l, $sformatf("data beyond the scanned bytes, frame %0d", ends[l]));
        seen_byte[l][k] = b.data[7:0];
        if (b.data[7:0] !== stream_byte[l][k])
          fail(l, $sformatf("frame %0d stream byte %0d of %0d is %h, expected %h", ends[l], k, stream_len[l],
                            b.data[7:0], stream_byte[l][k]));
        if (k + 1 < stream_len[l]) begin
          if (b.keep != 2'b11) fail(l, "partial data beat before the end");
          seen_byte[l][k + 1] = b.data[15:8];
          if (b.data[15:8] !== stream_byte[l][k + 1])
            fail(l, $sformatf("frame %0d stream byte %0d of %0d is %h, expected %h", ends[l], k + 1, stream_len[l],
                              b.data[15:8], stream_byte[l][k + 1]));
          data_pos[l] += 2;
        end else begin
          if (b.keep != 2'b01 || b.data[15:8] != 0) fail(l, "last odd byte without keep 01");
          data_pos[l] += 1;
        end
        for (int i = k; i < data_pos[l]; i++)
          if (i < stream_carry[l]) carried_bytes[l]++;
          else scanned_bytes[l]++;
      end
      BEAT_END: begin
        frame_end_t e;
        e = frame_end_t'(b.payload[$bits(frame_end_t)-1:0]);
        if (!in_frame[l]) fail(l, "end outside a frame");
        if (data_pos[l] != stream_len[l])
          fail(l, $sformatf("frame %0d ended at stream byte %0d, expected %0d", ends[l], data_pos[l], stream_len[l]));
        if (e.seq != 16'(ends[l]) || e.lost) fail(l, "end beat seq or lost wrong");
        if (b.payload[PAYLOAD_BITS-1:$bits(frame_end_t)] != 0) fail(l, "end payload has stray bits");
        dump_stream(l);
        in_frame[l] = 0;
        ends[l] = ends[l] + 1;
      end
      default: on_sweep(l, sweep_marker_t'(b.payload[$bits(sweep_marker_t)-1:0]));
    endcase
  endtask

  // sweeps and their return

  task automatic on_sweep(input int l, input sweep_marker_t w);
    int s;
    s = w.slot;
    if (in_frame[l]) fail(l, "sweep inside a frame");
    if (sweeps_out[l] != 0) fail(l, $sformatf("sweep of slot %0d while another is out", s));
    sweeps_out[l] = sweeps_out[l] + 1;
    sweep_changes[l] = sweep_changes[l] + 1;
    if (w.live) begin
      // the sweep leaves at the frame end that found the lane free, so S0 is
      // the flow's stamp after that frame
      if (!sl_live_sweep[l][s] || sl_live_seen[l][s]) fail(l, $sformatf("unexpected live sweep of slot %0d", s));
      if (w.stamp != 11'(sl_stamp[l][s]) || w.start_stamp != 11'(sl_start[l][s]))
        fail(l, $sformatf("live sweep stamp %0d start %0d, expected %0d %0d", w.stamp, w.start_stamp,
                          sl_stamp[l][s] & 2047, sl_start[l][s] & 2047));
      sl_sweep_stamp[l][s] = w.stamp;
      sl_sweep_start[l][s] = w.start_stamp;
      sl_live_seen[l][s] = 1;
      live_seen[l] = live_seen[l] + 1;
      live_total[l] = live_total[l] + 1;
    end else begin
      if (!(sl_state[l][s] == S_SWEEP || (sl_state[l][s] != S_FREE && sl_adv[l][s] >= release_at(l, s))))
        fail(l, $sformatf("release sweep of slot %0d in state %0d", s, sl_state[l][s]));
      if (sl_flow[l][s] >= 0) begin
        fl_live[l][sl_flow[l][s]] = 0;
        fl_closing[l][sl_flow[l][s]] = 0;
      end
      sl_flow[l][s] = -1;
      sl_state[l][s] = S_SWEEP;
      if (w.stamp != sl_stamp[l][s]) fail(l, "release sweep stamp");
      release_seen[l] = release_seen[l] + 1;
      if (trace) $display("%0d lane %0d release sweep slot %0d stamp %0d", cycle, l, s, w.stamp);
      if (done_count[l] == 16) fail(l, "more release sweeps out than the testbench holds");
      else if (sweep_delay > 0) begin
        done_due[l][done_count[l]] = cycle + sweep_delay;
        done_slot_q[l][done_count[l]] = s;
        done_count[l] = done_count[l] + 1;
      end
    end
  endtask

  bit manual_done [2];
  int manual_slot [2];

  for (genvar g = 0; g < 2; g++) begin : responder
    always @(negedge clk) begin
      done_valid[g] = 1'b0;
      if (manual_done[g]) begin
        done_valid[g] = 1'b1;
        done_slot[g] = manual_slot[g];
        manual_done[g] = 0;
      end else if (done_count[g] > 0 && cycle >= done_due[g][0]) begin
        done_valid[g] = 1'b1;
        done_slot[g] = done_slot_q[g][0];
        sweeps_out[g] = sweeps_out[g] - 1;
        sweep_changes[g] = sweep_changes[g] + 1;
        sl_state[g][done_slot_q[g][0]] = S_FREE;
        sl_adv[g][done_slot_q[g][0]] = 0;
        for (int i = 1; i < 16; i++) begin
          done_due[g][i - 1] = done_due[g][i];
          done_slot_q[g][i - 1] = done_slot_q[g][i];
        end
        done_count[g] = done_count[g] - 1;
      end
    end
  end

  task automatic live_done(input int l, input int s);
    @(posedge clk);
    manual_slot[l] = s;
    manual_done[l] = 1;
    sweeps_out[l] = sweeps_out[l] - 1;
    sweep_changes[l] = sweep_changes[l] + 1;
    sl_start[l][s] = (sl_sweep_start[l][s] + 509) & 2047;
    sl_adv[l][s] = (sl_stamp[l][s] - sl_start[l][s]) & 2047;
    sl_live_sweep[l][s] = 0;
    wait_cycles(3);
  endtask

  // where the frame end and its info stand in the cycle of a pulse
  localparam int AT_BEFORE_END = 0;
  localparam int AT_END = 1;
  localparam int AT_INFO_WAITING = 2;
  localparam int AT_INFO_TAKEN = 3;
  localparam int AT_AFTER = 4;

  bit end_open [2];
  logic [1:0] end_start;
  int pulse_moments [2][5];

  for (genvar g = 0; g < 2; g++) begin : end_watch
    assign end_start[g] = dut.lane[g].unit.engine.start_end;

    always @(posedge clk)
      if (rst || dut.lane[g].unit.engine.info_valid) end_open[g] <= 0;
      else if (dut.lane[g].unit.engine.start_end) end_open[g] <= 1;
  end

  // pulse a block or flag for slot s; frame, when given, is the frame whose
  // info is checked against the pulse
  task automatic set_state(input int l, input int s, input bit blocked_event, input int frame = -1);
    int f, moment;
    f = sl_flow[l][s];
    @(negedge clk);
    if (blocked_event) begin
      block_valid[l] = 1'b1;
      block_slot[l] = s;
    end else begin
      flag_valid[l] = 1'b1;
      flag_slot[l] = s;
    end
    if (f >= 0 && (fl_live[l][f] || fl_closing[l][f])) begin
      if (blocked_event) fl_blocked[l][f] = 1;
      else fl_flagged[l][f] = 1;
    end
    if (frame >= 0) begin
      if (blocked_event) block_at[l][frame % RING] = cycle;
      else flag_at[l][frame % RING] = cycle;
    end
    @(posedge clk);
    if (frame >= 0) begin
      if (end_start[l] || end_open[l]) moment = AT_END;
      else if (info_valid[l] && info_ready[l]) moment = AT_INFO_TAKEN;
      else if (info_valid[l]) moment = AT_INFO_WAITING;
      else if (infos[l] > frame) moment = AT_AFTER;
      else moment = AT_BEFORE_END;
      pulse_moments[l][moment]++;
    end
    @(negedge clk);
    block_valid[l] = 1'b0;
    flag_valid[l] = 1'b0;
  endtask

  // frame info and copy checks

  task automatic check_info(input int l, input int r);
    frame_info_t i;
    int seq;
    logic [63:0] h;
    i = seen_info[l][r];
    seq = i.seq;
    h = exp_one[l][r] ? {16'hffff, 14'd0, 2'(2 * PAIR + l), 32'(seq)} : exp_hash[l][r];
    if (i.flow_hash != h) fail(l, $sformatf("frame %0d hash %h, expected %h", seq, i.flow_hash, h));
    if (i.length != (ring_dropped[l][r] ? 11'd0 : 11'(ring_len[l][r]))) fail(l, $sformatf("frame %0d length %0d", seq, i.length));
    if (i.one_frame != exp_one[l][r]) fail(l, $sformatf("frame %0d one_frame %0d", seq, i.one_frame));
    if (i.slot != want_slot[l][r] || i.chained != want_chained[l][r] || i.no_slot != want_no_slot[l][r])
      fail(l, $sformatf("frame %0d info slot %0d chained %0d no_slot %0d, expected %0d %0d %0d", seq, i.slot,
                        i.chained, i.no_slot, want_slot[l][r], want_chained[l][r], want_no_slot[l][r]));
    if (block_at[l][r] >= 0) want_blocked[l][r] = block_at[l][r] < info_at[l][r];
    if (flag_at[l][r] >= 0) want_flagged[l][r] = flag_at[l][r] < info_at[l][r];
    if (i.blocked != want_blocked[l][r] || i.flagged != want_flagged[l][r])
      fail(l, $sformatf("frame %0d blocked %0d flagged %0d, expected %0d %0d", seq, i.blocked, i.flagged,
                        want_blocked[l][r], want_flagged[l][r]));
    if ({i.fcs_bad, i.runt, i.oversize, i.truncated} != (ring_dropped[l][r] ? 4'b0000 : ring_status[l][r]))
      fail(l, $sformatf("frame %0d status bits", seq));
    if (i.dropped != ring_dropped[l][r]) fail(l, $sformatf("frame %0d dropped %0d", seq, i.dropped));
    if (end_over_event[l][r] && i.chained)
      fail(l, $sformatf("end of frame %0d in slot %0d started with an event waiting", seq, i.slot));
    else if (end_over_event[l][r]) ends_ahead[l] = ends_ahead[l] + 1;
  endtask

  task automatic on_info(input int l, input frame_info_t i);
    int r;
    r = infos[l] % RING;
    if (i.seq != 32'(infos[l])) fail(l, $sformatf("info seq %0d, expected %0d", i.seq, infos[l]));
    if (copies[l] <= infos[l]) fail(l, "frame info before the last copied byte");
    seen_info[l][r] = i;
    got_info[l][r] = 1;
    info_at[l][r] = cycle;
    infos[l] = infos[l] + 1;
    if (got_marker[l][r]) check_info(l, r);
  endtask

  int copy_beat_index [2];

  task automatic on_copy(input int l, input rx_beat_t b);
    int r;
    r = copies[l] % RING;

    // a dropped frame leaves one beat of any data once it has been read
    if (ring_dropped[l][r]) begin
      if (!b.first || !b.last || b.keep != 2'b11 || {b.fcs_bad, b.runt, b.oversize, b.truncated} != 0)
        fail(l, $sformatf("dropped frame %0d copy beat first %0d last %0d keep %b data %h status %b", copies[l],
                          b.first, b.last, b.keep, b.data, {b.fcs_bad, b.runt, b.oversize, b.truncated}));
      if (stub_frame[l] != copies[l] || !stub_waits(l))
        fail(l, $sformatf("stub of frame %0d left before the frame was read", copies[l]));
      stub_left_at[l] = cycle;
      copies[l] = copies[l] + 1;
    end else begin
      on_frame_copy(l, b);
    end
  endtask

  task automatic on_frame_copy(input int l, input rx_beat_t b);
    int r, k, beats;
    r = copies[l] % RING;
    k = copy_beat_index[l];
    beats = (ring_len[l][r] + 1) / 2 + (ring_empty_last[l][r] ? 1 : 0);
    if (b.first != (k == 0) || b.last != (k == beats - 1)) fail(l, "copy first or last");
    if (b.keep != {2 * k + 1 < ring_len[l][r], 2 * k < ring_len[l][r]}) fail(l, "copy keep");
    if (b.keep[0] && b.data[7:0] != ring_byte[l][r][2 * k]) fail(l, "copy data");
    if (b.keep[1] && b.data[15:8] != ring_byte[l][r][2 * k + 1]) fail(l, "copy data");
    if (b.last && {b.fcs_bad, b.runt, b.oversize, b.truncated} != ring_status[l][r]) fail(l, "copy status");
    if (b.last) begin
      copy_beat_index[l] = 0;
      copies[l] = copies[l] + 1;
    end else begin
      copy_beat_index[l] = k + 1;
    end
  endtask

  // An event that reached the engine's queue before a frame end started is
  // in the table when the end reads its slot, so the end of a frame with a
  // slot never starts with an event waiting, except while the clear drops
  // them. Only a refused one-frame lookup and the end of a frame without a
  // slot go ahead of waiting events. The front counts as holding the next
  // frame once its first beat has waited 16 clocks in a row for a full lookup
  // register that is not taken, or while a stub waits for that register, and
  // the engine sees this a clock later. A one-frame lookup is refused then or
  // when fewer than two closing places are free, and a five-tuple lookup
  // when none is.
  task automatic watch_engine(input int l);
    int r;
    if (probe_lookup[l]) begin
      r = lookups[l] % RING;
      lookup_at[l][r] = cycle;
      lookup_held[l][r] = held_before[l];
      refuse_want[l][r] = session && (exp_one[l][r] ? held_before[l] || probe_closing[l] >= 15 : probe_closing[l] >= 16);
      lookup_over_event[l][r] = probe_event[l];
      lookups[l] = lookups[l] + 1;
    end
    if (probe_end[l]) begin
      end_over_event[l][engine_ends[l] % RING] = probe_event[l];
      engine_ends[l] = engine_ends[l] + 1;
    end
    if (info_valid[l] && offered_seq[l][info[l].seq % RING] != int'(info[l].seq)) begin
      offered_seq[l][info[l].seq % RING] = info[l].seq;
      offered_at[l][info[l].seq % RING] = cycle;
    end
  endtask

  // rx_drop names the frame whose first beat the front read a clock before.
  // Its stub waits from the clock after its last beat until its copy beat
  // leaves, and no frame starts meanwhile.
  function automatic bit stub_waits(input int l);
    return stub_frame[l] >= 0 && stub_ready_at[l] < cycle && (stub_left_at[l] < 0 || stub_left_at[l] >= cycle);
  endfunction

  task automatic watch_receive(input int l);
    int k, r;
    bit stub;
    if (rx_drop[l]) begin
      k = front_frames[l] - 1;
      r = k % RING;
      if (first_read_at[l] != cycle - 1) begin
        fail(l, "rx_drop without a first beat in the clock before");
      end else begin
        ring_dropped[l][r] = 1;
        drops[l] = drops[l] + 1;
        if (!exp_one[l][r]) tuple_drops[l] = tuple_drops[l] + 1;
        if (trace) $display("%0d lane %0d frame %0d dropped", cycle, l, k);
        if (!first_read_backlog[l]) fail(l, $sformatf("frame %0d dropped with no receive backlog", k));
        if (copies[l] != k || copy_beat_index[l] != 0) fail(l, $sformatf("a beat of dropped frame %0d was copied", k));
      end
    end
    stub = stub_waits(l);
    if (probe_lookup_waiting[l] && probe_first[l]) held_clocks[l] = held_clocks[l] + 1;
    else held_clocks[l] = 0;
    held_before[l] = probe_lookup_waiting[l] && (stub || held_clocks[l] >= HOLD_CLOCKS);
    if (probe_read[l]) begin
      if (probe_first_beat[l]) begin
        if (stub) fail(l, $sformatf("frame %0d started while the stub of frame %0d waits", front_frames[l], stub_frame[l]));
        first_read_at[l] = cycle;
        first_read_backlog[l] = backlog_before[l];
        front_frames[l] = front_frames[l] + 1;
      end
      if (probe_last_beat[l] && ring_dropped[l][(front_frames[l] - 1) % RING]) begin
        stub_frame[l] = front_frames[l] - 1;
        stub_ready_at[l] = cycle;
        stub_left_at[l] = -1;
      end
    end
    backlog_before[l] = rx_backlog[l];
  endtask

  for (genvar g = 0; g < 2; g++) begin : monitor
    always @(posedge clk) begin
      if (!rst) begin
        probe_lookup[g] = dut.lane[g].unit.lookup_valid && dut.lane[g].unit.lookup_ready;
        probe_lookup_waiting[g] = dut.lane[g].unit.lookup_valid && !dut.lane[g].unit.lookup_ready;
        probe_end[g] = dut.lane[g].unit.engine.start_end;
        probe_event[g] = dut.lane[g].unit.engine.event_valid && !dut.lane[g].unit.engine.clearing;
        probe_closing[g] = dut.lane[g].unit.engine.closing_used;
        probe_read[g] = dut.lane[g].unit.in_valid && dut.lane[g].unit.in_ready;
        probe_first[g] = dut.lane[g].unit.in_valid && dut.lane[g].unit.in_beat.first;
        probe_first_beat[g] = dut.lane[g].unit.in_beat.first;
        probe_last_beat[g] = dut.lane[g].unit.in_beat.last;
        watch_engine(g);
        watch_receive(g);
        if (copy_valid[g] && copy_ready[g]) on_copy(g, copy_beat[g]);
        if (scan_valid[g] && scan_ready[g]) on_scan(g, scan_beat[g]);
        if (info_valid[g] && info_ready[g]) on_info(g, info[g]);
        if (probe_read[g] || (copy_valid[g] && copy_ready[g]) || (scan_valid[g] && scan_ready[g]) ||
            (info_valid[g] && info_ready[g]))
          moved_at = cycle;
      end
    end
  end

  // no port may move during reset, and a lane with frames to finish must
  // move within 100,000 clocks
  always @(posedge clk) begin
    if (rst && (rx_ready != 0 || scan_valid != 0 || copy_valid != 0 || info_valid != 0))
      fail(0, "handshake during reset");
    if (!rst && cycle - moved_at > 100000 && (infos[0] < produced[0] || infos[1] < produced[1] ||
                                              copies[0] < produced[0] || copies[1] < produced[1])) begin
      $display("FAIL no frame moved for 100,000 clocks, %0d and %0d frames of %0d and %0d finished", infos[0],
               infos[1], produced[0], produced[1]);
      $finish;
    end
  end

  // scenario helpers

  task automatic wait_quiet();
    int stable;
    stable = 0;
    while (stable < 200) begin
      @(posedge clk);
      if (driven[0] == produced[0] && driven[1] == produced[1] &&
          ends[0] == produced[0] && ends[1] == produced[1] &&
          infos[0] == produced[0] && infos[1] == produced[1] &&
          copies[0] == produced[0] && copies[1] == produced[1])
        stable++;
      else
        stable = 0;
    end
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // until the frame has sent its marker and offered its info
  task automatic wait_ended(input int l, input int seq);
    while (markers[l] <= seq || offered_seq[l][seq % RING] != seq) @(posedge clk);
  endtask

  // wait for a tick and a phase within it. With no frame in flight the
  // prescaler is moved on to just before its wrap, which skips only idle
  // clocks.
  task automatic wait_tick(input int tick, input int phase);
    while (((tick_now() - tick) & 16'h8000) != 0) begin
      @(negedge clk);
      if (((tick_now() - tick) & 16'h8000) != 0 && driven[0] == ends[0] && driven[1] == ends[1] &&
          since_tick() < 1024 * 1024 - 20000)
        dut.prescale = 20'(1024 * 1024 - 20000);
    end
    while (since_tick() < phase) @(posedge clk);
    if (trace) $display("%0d at tick %0d phase %0d", cycle, tick_now(), since_tick());
  endtask

  task automatic set_session(input bit on);
    wait_quiet();
    @(negedge clk);
    scan_active = on;
    if (!on) begin
      session = 0;
      wait_cycles(1200);
      model_reset();
    end else begin
      session = 1;
      wait_cycles(10);
    end
  endtask

  function automatic logic [63:0] hash_of(input logic [31:0] src, input logic [31:0] dst,
                                          input int sport, input int dport, input int proto);
    key[0] = 8'h04;
    key[1] = proto;
    for (int i = 0; i < 4; i++) begin
      key[2 + i] = src >> (24 - 8 * i);
      key[6 + i] = dst >> (24 - 8 * i);
    end
    key[10] = sport >> 8;
    key[11] = sport;
    key[12] = dport >> 8;
    key[13] = dport;
    return crc64(14);
  endfunction

  task automatic tcp4(input int l, input logic [31:0] src, input int sport, input int flags, input int bytes,
                      input int gap = 0);
    eth(0, 16'h0800, 16'h8100);
    ipv4(5, 16'h4000, 6, src, 32'h0a00_0001);
    tcp(sport, 80, 5, flags);
    payload(bytes);
    ip_close(0);
    pad_fcs(1);
    send(l, 4'b0000, 0, 0, gap);
  endtask

  task automatic udp4(input int l, input logic [31:0] src, input int sport, input int bytes);
    eth(0, 16'h0800, 16'h8100);
    ipv4(5, 16'h0000, 17, src, 32'h0a00_0001);
    udp(sport, 53);
    payload(bytes);
    ip_close(0);
    pad_fcs(1);
    send(l, 4'b0000, 0, 0, 0);
  endtask

  task automatic other(input int l, input logic [15:0] ether_type, input int bytes);
    eth(0, ether_type, 16'h8100);
    payload(bytes);
    pad_fcs(1);
    send(l, 4'b0000, 0, 0, 0);
  endtask

  function automatic int slot_of(input int l, input logic [63:0] h);
    int f;
    f = find_flow(l, h);
    return f >= 0 ? fl_slot[l][f] : -1;
  endfunction

  // backdoor access to the slot table
  function automatic logic [134:0] peek(input int l, input int s);
    return dut.slots.storage[{l[0], 10'(s)}];
  endfunction

  task automatic poke(input int l, input int s, input logic [134:0] w);
    dut.slots.storage[{l[0], 10'(s)}] = w;
  endtask

  // every class of the scanned-bytes table
  task automatic run_classes();
    $display("classes");
    tcp4(0, 32'h0a01_0001, 1000, 8'h18, 100);
    udp4(1, 32'h0a01_0002, 1001, 33);
    eth(0, 16'h0800, 16'h8100); ipv4(15, 0, 6, 32'h0a01_0003, 32'h0a00_0002); tcp(1002, 443, 15, 8'h10);
    payload(200); ip_close(0); pad_fcs(1); send(0, 0, 0, 0, 0);
    eth(1, 16'h0800, 16'h8100); ipv4(7, 0, 17, 32'h0a01_0004, 32'h0a00_0002); udp(1003, 53);
    payload(31); ip_close(0); pad_fcs(1); send(1, 0, 0, 0, 0);
    eth(2, 16'h0800, 16'h88a8); ipv4(5, 0, 6, 32'h0a01_0005, 32'h0a00_0002); tcp(1004, 22, 8, 8'h10);
    payload(61); ip_close(0); pad_fcs(1); send(0, 0, 0, 0, 0);
    eth(0, 16'h0800, 0); ipv4(5, 16'h2000, 6, 32'h0a01_0006, 32'h0a00_0002); tcp(1005, 80, 5, 0);
    payload(48); ip_close(0); pad_fcs(1); send(1, 0, 0, 0, 0);
    eth(0, 16'h0800, 0); ipv4(6, 16'h00b9, 17, 32'h0a01_0007, 32'h0a00_0002);
    payload(77); ip_close(0); pad_fcs(1); send(0, 0, 0, 0, 0);
    eth(0, 16'h0800, 0); ipv4(5, 0, 1, 32'h0a01_0008, 32'h0a00_0002);
    payload(40); ip_close(0); pad_fcs(1); send(1, 0, 0, 0, 0);
    eth(1, 16'h86dd, 16'h8100); ipv6(6, 32'h0000_0009, 32'h0000_0001); tcp(1006, 80, 5, 8'h18);
    payload(333); ip_close(0); pad_fcs(1); send(0, 0, 0, 0, 0);
    eth(0, 16'h86dd, 0); ipv6(17, 32'h0000_000a, 32'h0000_0001); udp(1007, 4789);
    payload(5); ip_close(0); pad_fcs(1); send(1, 0, 0, 0, 0);
    eth(0, 16'h86dd, 0); ipv6(58, 32'h0000_000b, 32'h0000_0001);
    payload(64); ip_close(0); pad_fcs(1); send(0, 0, 0, 0, 0);
    eth(0, 16'h86dd, 0); ipv6(0, 32'h0000_000c, 32'h0000_0001);
    payload(9); ip_close(0); pad_fcs(1); send(1, 0, 0, 0, 0);
    other(0, 16'h0806, 28);
    other(1, 16'h88cc, 301);
    eth(2, 16'h8100, 16'h8100); payload(50); pad_fcs(1); send(0, 0, 0, 0, 0);
    eth(1, 16'h8847, 16'h88a8); payload(45); pad_fcs(1); send(1, 0, 0, 0, 0);
  endtask

  // padding, lengths and truncated headers
  task automatic run_lengths();
    $display("lengths and truncation");
    udp4(0, 32'h0a02_0001, 2000, 1);
    udp4(1, 32'h0a02_0002, 2001, 0);
    eth(0, 16'h0800, 0); ipv4(5, 0, 6, 32'h0a02_0003, 32'h0a00_0003); tcp(2002, 80, 5, 0);
    payload(10); ip_close(-7); pad_fcs(1); send(0, 0, 0, 0, 0);
    eth(0, 16'h0800, 0); ipv4(5, 0, 6, 32'h0a02_0004, 32'h0a00_0003); tcp(2003, 80, 5, 0);
    payload(10); ip_close(300); pad_fcs(1); send(1, 0, 0, 0, 0);
    eth(0, 16'h0800, 0); ipv4(5, 0, 6, 32'h0a02_0005, 32'h0a00_0003); tcp(2004, 80, 5, 0);
    payload(20); ip_close(-30); pad_fcs(1); send(0, 0, 0, 0, 0);
    eth(0, 16'h0800, 0); ipv4(5, 0, 6, 32'h0a02_0006, 32'h0a00_0003); tcp(2005, 80, 5, 0);
    payload(300); ip_close(0); pad_fcs(1); send(1, 4'b0001, 100, 0, 0);
    eth(0, 16'h0800, 0); ipv4(5, 0, 6, 32'h0a02_0007, 32'h0a00_0003); tcp(2006, 80, 5, 0);
    payload(300); ip_close(0); pad_fcs(1); send(0, 4'b0001, 50, 1, 0);
    for (int cut = 13; cut < 62; cut += 3) begin
      eth(0, 16'h0800, 0); ipv4(5, 0, 6, 32'h0a02_0100 + cut, 32'h0a00_0003); tcp(2100 + cut, 80, 5, 8'h01);
      payload(30); ip_close(0); pad_fcs(1); send(cut % 2, 4'b0101, cut, cut % 2 == 0, 0);
    end
    for (int cut = 50; cut < 80; cut += 5) begin
      eth(1, 16'h86dd, 16'h8100); ipv6(17, 32'h100 + cut, 32'h1); udp(2200 + cut, 53);
      payload(30); ip_close(0); pad_fcs(1); send(cut % 2, 4'b0001, cut, 0, 0);
    end
    eth(0, 16'h0800, 0); ipv4(4, 0, 6, 32'h0a02_0008, 32'h0a00_0003); payload(40); ip_close(0); pad_fcs(1);
    send(0, 0, 0, 0, 0);
    eth(0, 16'h0800, 0); ipv4(5, 0, 6, 32'h0a02_0009, 32'h0a00_0003); tcp(2007, 80, 3, 0);
    payload(40); ip_close(0); pad_fcs(1); send(1, 0, 0, 0, 0);
    eth(0, 16'h0800, 0); ipv4(5, 0, 6, 32'h0a02_000a, 32'h0a00_0003); tcp(2008, 80, 5, 0);
    payload(1452); ip_close(0); pad_fcs(1); send(0, 4'b1010, 0, 0, 0);
    eth(0, 16'h0800, 0); ipv4(5, 0, 17, 32'h0a02_000b, 32'h0a00_0003); udp(2009, 53);
    payload(1600 - 46); ip_close(0); pad_fcs(1); send(1, 4'b0010, 1536, 0, 0);
    wait_quiet();
  endtask

  // stalls on every stream
  task automatic run_stalls();
    $display("stalls");
    ready_pct = 60;
    valid_pct[0] = 70;
    valid_pct[1] = 85;
    for (int i = 0; i < 60; i++) begin
      tcp4(i % 2, 32'h0a03_0000 + i % 7, 3000 + i % 7, 8'h18, (i * 37) % 400);
      udp4((i + 1) % 2, 32'h0a03_0100 + i % 5, 3100, (i * 53) % 300);
      other(i % 2, 16'h0806, 46);
    end
    wait_quiet();
    ready_pct = 100;
    valid_pct[0] = 100;
    valid_pct[1] = 100;
  endtask

  // fin and rst end a flow, and a new one starts at offset zero
  task automatic run_fin_rst();
    $display("fin and rst");
    for (int i = 0; i < 3; i++) tcp4(0, 32'h0a04_0001, 4000, 8'h18, 100);
    tcp4(0, 32'h0a04_0001, 4000, 8'h11, 50);
    for (int i = 0; i < 2; i++) tcp4(1, 32'h0a04_0002, 4001, 8'h18, 100);
    tcp4(1, 32'h0a04_0002, 4001, 8'h04, 0);
    wait_quiet();
    wait_cycles(GRACE + 4000);
    tcp4(0, 32'h0a04_0001, 4000, 8'h18, 100);
    tcp4(1, 32'h0a04_0002, 4001, 8'h18, 100);
    wait_quiet();
  endtask

  // carried bytes at every cut point, across empty and cut frames, and the
  // carry of a new flow in the slot that a finished one left
  task automatic run_carry();
    logic [63:0] h;
    int s;
    $display("carried bytes");
    h = hash_of(32'h0a0b_4000, 32'h0a00_0001, 10004, 80, 6);
    for (int i = 0; i < 3; i++) tcp4(1, 32'h0a0b_4000, 10004, 8'h18, 40);
    tcp4(1, 32'h0a0b_4000, 10004, 8'h11, 20);
    wait_quiet();
    s = slot_of(1, h);
    wait_cycles(GRACE + 4000);
    tcp4(1, 32'h0a0b_4000, 10004, 8'h18, 5);
    tcp4(1, 32'h0a0b_4000, 10004, 8'h18, 9);
    tcp4(1, 32'h0a0b_4000, 10004, 8'h18, 40);
    wait_quiet();
    if (slot_of(1, h) != s) fail(1, "the flow after the fin did not take the slot that it left");

    // payloads of 1 to 33 bytes take the carry through every count, with the
    // frame's own bytes at both alignments
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        ready_pct = 60;
        valid_pct[0] = 70;
        valid_pct[1] = 85;
      end
      for (int n = 1; n <= 33; n++)
        for (int i = 0; i * n < 2 * CARRY + 4; i++) begin
          tcp4(0, 32'h0a0b_0000 + 256 * pass + n, 10000, 8'h18, n);
          tcp4(0, 32'h0a0b_1000 + 256 * pass + n, 10001, 8'h18, 34 - n);
          tcp4(1, 32'h0a0b_2000 + 256 * pass + n, 10002, 8'h18, n);
        end
      wait_quiet();
    end
    ready_pct = 100;
    valid_pct[0] = 100;
    valid_pct[1] = 100;

    // frames with no scanned bytes send no carry and keep the flow's, also
    // when another flow's bytes went through the lane just before
    tcp4(0, 32'h0a0b_3000, 10003, 8'h02, 0);
    tcp4(0, 32'h0a0b_3000, 10003, 8'h18, 5);
    tcp4(0, 32'h0a0b_3002, 10006, 8'h18, 40);
    tcp4(0, 32'h0a0b_3000, 10003, 8'h10, 0);
    tcp4(0, 32'h0a0b_3000, 10003, 8'h18, 7);
    tcp4(0, 32'h0a0b_3000, 10003, 8'h18, 40);
    tcp4(0, 32'h0a0b_3002, 10006, 8'h18, 40);
    tcp4(0, 32'h0a0b_3000, 10003, 8'h10, 0);
    tcp4(0, 32'h0a0b_3000, 10003, 8'h10, 0);
    tcp4(0, 32'h0a0b_3000, 10003, 8'h18, 1);
    tcp4(0, 32'h0a0b_3000, 10003, 8'h18, 2);

    // a frame cut by the link counts towards its flow like any other
    tcp4(1, 32'h0a0b_3001, 10005, 8'h18, 100);
    eth(0, 16'h0800, 16'h8100); ipv4(5, 16'h4000, 6, 32'h0a0b_3001, 32'h0a00_0001); tcp(10005, 80, 5, 8'h18);
    payload(300); ip_close(0); pad_fcs(1); send(1, 4'b0001, 151, 0, 0);
    tcp4(1, 32'h0a0b_3001, 10005, 8'h18, 100);
    wait_quiet();
  endtask

  // a blocked flow keeps its slot through fin and rst
  task automatic run_blocked();
    int s;
    $display("blocked flow");
    for (int i = 0; i < 2; i++) tcp4(0, 32'h0a05_0001, 5000, 8'h18, 200);
    wait_quiet();
    s = slot_of(0, hash_of(32'h0a05_0001, 32'h0a00_0001, 5000, 80, 6));
    set_state(0, s, 1);
    set_state(0, s, 0);
    wait_cycles(50);
    tcp4(0, 32'h0a05_0001, 5000, 8'h11, 100);
    tcp4(0, 32'h0a05_0001, 5000, 8'h18, 100);
    tcp4(0, 32'h0a05_0001, 5000, 8'h04, 100);
    wait_quiet();
    wait_cycles(GRACE + 4000);
    tcp4(0, 32'h0a05_0001, 5000, 8'h18, 100);
    wait_quiet();
    if (slot_of(0, hash_of(32'h0a05_0001, 32'h0a00_0001, 5000, 80, 6)) != s) fail(0, "blocked flow lost its slot");
  endtask

  // a fin whose frame turns out to block the flow
  task automatic run_blocked_fin();
    int s;
    tcp4(1, 32'h0a05_0002, 5001, 8'h18, 200);
    tcp4(1, 32'h0a05_0002, 5001, 8'h11, 200);
    wait_quiet();
    s = fl_slot[1][find_flow(1, hash_of(32'h0a05_0002, 32'h0a00_0001, 5001, 80, 6))];
    set_state(1, s, 1);
    wait_cycles(GRACE + 4000);
    tcp4(1, 32'h0a05_0002, 5001, 8'h18, 200);
    wait_quiet();
  endtask

  // Frames in the hold of a fin or rst belong to its flow, and the hold
  // counts from the flow's last frame. On lane 0 a retransmitted fin follows
  // the fin at once and the block for the fin lands after it, so the frame
  // after it is dropped. Lane 1 has no block and ends with a new flow.
  task automatic run_fin_hold();
    logic [63:0] h;
    int s, seq;
    frame_info_t last;
    $display("frames in the hold");
    h = hash_of(32'h0a05_0003, 32'h0a00_0001, 5002, 80, 6);
    tcp4(0, 32'h0a05_0003, 5002, 8'h10, 100);
    tcp4(0, 32'h0a05_0003, 5002, 8'h11, 80);
    seq = produced[0];
    tcp4(0, 32'h0a05_0003, 5002, 8'h11, 80);
    wait_ended(0, seq);
    s = slot_of(0, h);
    set_state(0, s, 1);
    tcp4(0, 32'h0a05_0003, 5002, 8'h10, 60);
    seq = produced[0];
    wait_quiet();
    last = seen_info[0][(seq - 1) % RING];
    if (!last.blocked) fail(0, "frame after the block in the hold not blocked");
    wait_cycles(GRACE + 4000);
    tcp4(0, 32'h0a05_0003, 5002, 8'h10, 60);
    wait_quiet();
    if (slot_of(0, h) != s) fail(0, "flow blocked in the hold lost its slot");

    h = hash_of(32'h0a05_0004, 32'h0a00_0001, 5003, 80, 6);
    tcp4(1, 32'h0a05_0004, 5003, 8'h10, 100);
    tcp4(1, 32'h0a05_0004, 5003, 8'h14, 40);
    tcp4(1, 32'h0a05_0004, 5003, 8'h10, 60);
    for (int i = 0; i < 4; i++) tcp4(1, 32'h0a05_0004, 5003, 8'h10, 20, 300);
    // the hold of the frame before runs out while this long one is in flight
    tcp4(1, 32'h0a05_0004, 5003, 8'h10, 1400, 400);
    tcp4(1, 32'h0a05_0004, 5003, 8'h10, 20, 200);
    wait_quiet();
    wait_cycles(GRACE + 4000);
    tcp4(1, 32'h0a05_0004, 5003, 8'h10, 60);
    wait_quiet();
    if (fl_offset[1][find_flow(1, h)] != 60) fail(1, "frame after the hold did not start a new flow");
  endtask

  // A block or flag pulse at every point of a flow's second frame, from before
  // its end to after its info, with the info taken at once or held back. The
  // info must carry the pulse exactly when the pulse came before its handshake.
  task automatic run_handover();
    logic [31:0] src;
    logic [63:0] h;
    int n, r, s, port, misses;
    $display("block and flag handover");
    set_session(0);
    set_session(1);
    for (int l = 0; l < 2; l++)
      for (int m = 0; m < 5; m++) pulse_moments[l][m] = 0;
    n = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int stall = 0; stall < 3; stall++)
        for (int l = 0; l < 2; l++)
          for (int delay = 0; delay < 40; delay++) begin
            src = 32'h0a0c_0000 + n;
            port = 12000 + n;
            if (l == 0) tcp4(0, src, port, 8'h18, 10);
            else udp4(1, src, port, 18);
            wait_quiet();
            h = l == 0 ? hash_of(src, 32'h0a00_0001, port, 80, 6) : hash_of(src, 32'h0a00_0001, port, 53, 17);
            s = slot_of(l, h);
            info_stall[l] = stall == 2 ? 12 : stall;
            r = produced[l];
            if (l == 0) tcp4(0, src, port, 8'h18, 10);
            else udp4(1, src, port, 18);
            while (driven[l] <= r) @(posedge clk);
            repeat (delay) @(posedge clk);
            set_state(l, s, kind == 0, r);
            wait_quiet();
            info_stall[l] = 0;
            n++;
          end
    misses = 0;
    for (int l = 0; l < 2; l++) begin
      $display("handover lane %0d: pulses before the end %0d, during it %0d, with the info waiting %0d, in its handshake %0d, after it %0d",
               2 * PAIR + l, pulse_moments[l][AT_BEFORE_END], pulse_moments[l][AT_END],
               pulse_moments[l][AT_INFO_WAITING], pulse_moments[l][AT_INFO_TAKEN], pulse_moments[l][AT_AFTER]);
      for (int m = 0; m < 5; m++) if (pulse_moments[l][m] == 0) misses++;
    end
    if (misses != 0) fail(0, "the handover test missed a moment of the frame end");
  endtask

  // The same pulses on a frame that joins a flow held after its fin. A block
  // that comes after the frame's end has kept the slot held must still make
  // the flow live in its slot when the hold runs out.
  task automatic run_hold_handover();
    logic [31:0] src;
    logic [63:0] h;
    int n, r, s, port, misses;
    frame_info_t last;
    $display("block and flag handover in the hold");
    set_session(0);
    set_session(1);
    for (int m = 0; m < 5; m++) pulse_moments[0][m] = 0;
    n = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int stall = 0; stall < 2; stall++)
        for (int delay = 0; delay < 40; delay++) begin
          src = 32'h0a0d_0000 + n;
          port = 14000 + n;
          h = hash_of(src, 32'h0a00_0001, port, 80, 6);
          r = produced[0];
          tcp4(0, src, port, 8'h11, 10);
          wait_ended(0, r);
          s = slot_of(0, h);
          info_stall[0] = stall == 1 ? 12 : 0;
          r = produced[0];
          tcp4(0, src, port, 8'h18, 10);
          while (driven[0] <= r) @(posedge clk);
          repeat (delay) @(posedge clk);
          set_state(0, s, kind == 0, r);
          wait_quiet();
          info_stall[0] = 0;
          wait_cycles(GRACE);
          r = produced[0];
          tcp4(0, src, port, 8'h18, 10);
          wait_quiet();
          last = seen_info[0][r % RING];
          if (kind == 0 && (last.slot != s || !last.blocked))
            fail(0, "flow blocked in the hold not live in its slot after the hold");
          n++;
        end
    misses = 0;
    $display("handover in the hold: pulses before the end %0d, during it %0d, with the info waiting %0d, in its handshake %0d, after it %0d",
             pulse_moments[0][AT_BEFORE_END], pulse_moments[0][AT_END], pulse_moments[0][AT_INFO_WAITING],
             pulse_moments[0][AT_INFO_TAKEN], pulse_moments[0][AT_AFTER]);
    for (int m = 0; m < 5; m++) if (pulse_moments[0][m] == 0) misses++;
    if (misses != 0) fail(0, "the handover test in the hold missed a moment of the frame end");
  endtask

  // a new flow in the same set takes the way that the old one left
  task automatic run_reuse();
    logic [63:0] h;
    int n;
    $display("slot reuse");
    set_session(0);
    set_session(1);
    tcp4(0, 32'h0a06_0001, 6000, 8'h18, 100);
    tcp4(0, 32'h0a06_0001, 6000, 8'h01, 100);
    wait_quiet();
    wait_cycles(GRACE + 4000);
    h = hash_of(32'h0a06_0001, 32'h0a00_0001, 6000, 80, 6);
    n = 6001;
    while (hash_of(32'h0a06_0001, 32'h0a00_0001, n, 80, 6) % 64 != h % 64) n++;
    tcp4(0, 32'h0a06_0001, n, 8'h18, 100);
    tcp4(0, 32'h0a06_0001, n, 8'h18, 100);
    wait_quiet();
    if (reused[0] == 0) fail(0, "slot was not reused");
  endtask

  // back-to-back minimum frames on both lanes
  task automatic run_minimum_frames();
    int unsigned start, stop;
    real rate;
    $display("minimum frames");
    wait_quiet();
    start = cycle;
    for (int i = 0; i < 400; i++) begin
      tcp4(0, 32'h0a07_0000 + i % 50, 7000, 8'h18, 6);
      tcp4(1, 32'h0a07_1000 + i % 50, 7001, 8'h18, 6);
    end
    while (driven[0] < produced[0] || driven[1] < produced[1]) @(posedge clk);
    stop = cycle;
    rate = 400.0 * 32.0 / real'(stop - start);
    $display("minimum frames: %0d beats of each lane in %0d cycles (%0.3f beats per cycle)",
             400 * 32, stop - start, rate);
    if (rate < 0.62) fail(0, "minimum frames fall behind line rate");
    wait_quiet();

    // udp has the shortest headers, so these frames send the most scan beats
    start = cycle;
    for (int i = 0; i < 400; i++) begin
      udp4(0, 32'h0a07_4000 + i % 50, 7005, 18);
      udp4(1, 32'h0a07_5000 + i % 50, 7006, 18);
    end
    while (driven[0] < produced[0] || driven[1] < produced[1]) @(posedge clk);
    stop = cycle;
    rate = 400.0 * 32.0 / real'(stop - start);
    $display("minimum udp frames: %0d beats of each lane in %0d cycles (%0.3f beats per cycle)",
             400 * 32, stop - start, rate);
    if (rate < 0.62) fail(0, "minimum udp frames fall behind line rate");
    wait_quiet();
  endtask

  // minimum frames spaced at line rate must never wait
  task automatic run_line_rate();
    int unsigned start, stop;
    int earlier;
    for (int i = 0; i < 200; i++) begin
      eth(0, 16'h0800, 0); ipv4(5, 0, 6, 32'h0a07_2000 + i % 30, 32'h0a00_0001); tcp(7002, 80, 5, 8'h18);
      payload(6); ip_close(0); pad_fcs(1);
      send(0, 0, 0, 0, 22);
      send(1, 0, 0, 0, 22);
    end
    start = cycle;
    while (driven[0] < produced[0] || driven[1] < produced[1]) @(posedge clk);
    stop = cycle;
    $display("line-rate minimum frames: 200 frames in %0d cycles, %0d allowed", stop - start, 200 * 54);
    if (stop - start > 200 * 54 + 100) fail(0, "minimum frames at line rate were held back");
    wait_quiet();

    // one-frame flows at minimum frames and line rate take a slot each
    earlier = refused[0] + refused[1];
    for (int i = 0; i < 200; i++) begin
      eth(0, 16'h0806, 0); payload(46); pad_fcs(1);
      send(0, 0, 0, 0, 22);
      send(1, 0, 0, 0, 22);
    end
    start = cycle;
    while (driven[0] < produced[0] || driven[1] < produced[1]) @(posedge clk);
    stop = cycle;
    $display("line-rate one-frame flows: 200 frames in %0d cycles, %0d allowed", stop - start, 200 * 54);
    if (stop - start > 200 * 54 + 100) fail(0, "one-frame flows at line rate were held back");
    wait_quiet();
    if (refused[0] + refused[1] != earlier) fail(0, "a one-frame lookup at line rate was refused");
  endtask

  // maximum frames back to back
  task automatic run_maximum_frames();
    int unsigned start, stop;
    real rate;
    start = cycle;
    for (int i = 0; i < 40; i++) begin
      tcp4(0, 32'h0a07_3000, 7003, 8'h18, 1460);
      tcp4(1, 32'h0a07_3001, 7004, 8'h18, 1460);
    end
    while (driven[0] < produced[0] || driven[1] < produced[1]) @(posedge clk);
    stop = cycle;
    rate = 40.0 * 759.0 / real'(stop - start);
    $display("maximum frames: %0.3f beats per cycle on each lane", rate);
    if (rate < 0.99) fail(0, "maximum frames below two bytes per clock");
    wait_quiet();
  endtask

  // a free slot at 767 advances is taken and then released
  task automatic run_release_sweep();
    logic [63:0] h;
    int s;
    $display("release sweep");
    wait_cycles(GRACE + 4000);
    h = {16'hffff, 14'd0, 2'(2 * PAIR + 1), 32'(produced[1])};
    for (int t = 0; t < 4; t++)
      for (int w = 0; w < 4; w++) begin
        logic [134:0] word;
        s = t * 256 + h[6 * t +: 6] * 4 + w;
        if (slot_status(1, s) != -1) settle(1, s);
        if (sl_state[1][s] == S_FREE) begin
          word = peek(1, s);
          word[W_Y +: 11] = 11'd767;
          poke(1, s, word);
          sl_adv[1][s] = 767;
        end
      end
    other(1, 16'h0806, 46);
    wait_quiet();
    wait_cycles(GRACE + 100);
    other(1, 16'h0806, 46);
    other(1, 16'h0806, 46);
    wait_quiet();
    wait_cycles(2000);
    if (release_seen[1] < 1) fail(1, "release sweep not seen");
  endtask

  // Flips of source bits 23:0 and port bits 15:0 that leave hash bits 23:0,
  // and so the four sets, as they are. The hash is affine in the key, so the
  // flips come from eliminating the set bits over single-bit flips.
  logic [39:0] set_keeping [2][16];

  task automatic find_set_keeping(input int l, input logic [31:0] src, input int port);
    logic [63:0] base, h;
    logic [23:0] pivot_change [24];
    logic [39:0] pivot_flip [24];
    bit          pivot [24];
    logic [23:0] change;
    logic [39:0] flip;
    bit          placed;
    int          n;
    base = hash_of(src, 32'h0a00_0001, port, 80, 6);
    for (int p = 0; p < 24; p++) pivot[p] = 0;
    n = 0;
    for (int b = 0; b < 40 && n < 16; b++) begin
      flip = 40'd1 << b;
      h = hash_of(src ^ {8'd0, flip[39:16]}, 32'h0a00_0001, port ^ int'(flip[15:0]), 80, 6);
      change = h[23:0] ^ base[23:0];
      placed = 0;
      for (int p = 23; p >= 0; p--)
        if (!placed && change[p]) begin
          if (pivot[p]) begin
            change = change ^ pivot_change[p];
            flip = flip ^ pivot_flip[p];
          end else begin
            pivot[p] = 1;
            pivot_change[p] = change;
            pivot_flip[p] = flip;
            placed = 1;
          end
        end
      if (!placed) begin
        set_keeping[l][n] = flip;
        n++;
      end
    end
    if (n < 16) fail(l, "fewer than 16 key flips keep the sets");
  endtask

  // FIN flows at line rate, each of its own five-tuple, whose hashes share
  // four sets, table 0 set 63, table 1 set 0, table 2 set 32 and table 3 set
  // 61. They take the sixteen ways in turn, which start at 530 advances, past
  // the first release points. A sweep returns 2,500 clocks after it leaves,
  // about as long as a chaining unit takes for a release sweep. A flow of one
  // five-tuple would not do, because its FIN frames join the held flow.
  task automatic run_release_churn();
    logic [31:0] source [2], src;
    int port [2], frames, earlier [2], released [2], sport;
    int unsigned start, stop;
    logic [63:0] h;
    logic [39:0] flip;
    $display("release churn");
    wait_cycles(GRACE + 4000);
    source = '{32'h0a0c_b536, 32'h0a0c_3881};
    port = '{2666, 2687};
    for (int l = 0; l < 2; l++) begin
      h = hash_of(source[l], 32'h0a00_0001, port[l], 80, 6);
      if (h[23:0] != 24'hf6003f) fail(l, "churn hash does not name the chosen sets");
      find_set_keeping(l, source[l], port[l]);
      for (int t = 0; t < 4; t++)
        for (int w = 0; w < 4; w++) begin
          logic [134:0] word;
          int s;
          s = t * 256 + h[6 * t +: 6] * 4 + w;
          if (slot_status(l, s) != -1) settle(l, s);
          if (sl_state[l][s] == S_FREE) begin
            word = peek(l, s);
            word[W_Y +: 11] = 11'd530;
            poke(l, s, word);
            sl_adv[l][s] = 530;
          end
        end
      earlier[l] = no_slot_count[l];
      released[l] = release_seen[l];
    end
    sweep_delay = 2500;
    frames = 600;
    start = cycle;
    for (int i = 0; i < frames; i++)
      for (int l = 0; l < 2; l++) begin
        flip = '0;
        for (int k = 0; k < 16; k++) if (i[k]) flip = flip ^ set_keeping[l][k];
        src = source[l] ^ {8'd0, flip[39:16]};
        sport = port[l] ^ int'(flip[15:0]);
        h = hash_of(src, 32'h0a00_0001, sport, 80, 6);
        if (h[23:0] != 24'hf6003f) fail(l, "churn hash does not name the chosen sets");
        eth(0, 16'h0800, 0); ipv4(5, 16'h4000, 6, src, 32'h0a00_0001); tcp(sport, 80, 5, 8'h11);
        payload(6); ip_close(0); pad_fcs(1);
        send(l, 0, 0, 0, 22);
      end
    while (driven[0] < produced[0] || driven[1] < produced[1]) @(posedge clk);
    stop = cycle;
    wait_quiet();
    $display("release churn: %0d frames a lane in %0d cycles, %0d allowed, %0d and %0d release sweeps",
             frames, stop - start, frames * 54, release_seen[0] - released[0], release_seen[1] - released[1]);
    if (stop - start > frames * 54 + 100) fail(0, "frames at line rate were held back by release sweeps");
    for (int l = 0; l < 2; l++) begin
      if (no_slot_count[l] != earlier[l]) fail(l, "a churn frame found no slot");
      if (release_seen[l] - released[l] < 2) fail(l, "churn reached fewer than two release sweeps");
    end
    wait_cycles(3 * 2500);
    sweep_delay = 300;
  endtask

  // 18-byte runts back to back at line rate, with a 76-byte udp frame of one
  // of two flows in every thirtieth place. The runts outrun the engine, which
  // refuses lookups, and the lanes keep the line rate. In the second pass a
  // flag event for a reserved slot every 48 clocks takes about a seventh of the
  // engine, so that the closing queue alone no longer limits its work.
  bit event_load;
  int event_period;
  localparam int EVENT_LOAD_PERIOD = 8;

  for (genvar g = 0; g < 2; g++) begin : event_source
    always @(negedge clk)
      if (event_load && cycle % event_period == event_period / 2 * g) begin
        flag_valid[g] = 1'b1;
        flag_slot[g] = 10'd1023;
        @(negedge clk);
        flag_valid[g] = 1'b0;
      end
  end

  task automatic run_runts();
    int frames, nominal, earlier [2], held [2], no_slot [2], lookups_before [2], ends_before [2];
    int unsigned start, stop;
    frames = 900;
    for (int pass = 0; pass < 2; pass++) begin
      $display("runts%s", pass ? " with flag events" : "");
      wait_cycles(GRACE + 4000);
      nominal = 0;
      for (int l = 0; l < 2; l++) begin
        earlier[l] = refused[l];
        held[l] = refused_held[l];
        no_slot[l] = no_slot_count[l];
        lookups_before[l] = lookups_ahead[l];
        ends_before[l] = ends_ahead[l];
      end
      event_load = pass == 1;
      start = cycle;
      for (int i = 0; i < frames; i++) begin
        for (int l = 0; l < 2; l++)
          if (i % 30 == 29) begin
            eth(0, 16'h0800, 0); ipv4(5, 0, 17, 32'h0a0d_0000 + 2 * l + (i / 30) % 2, 32'h0a00_0001); udp(5300, 53);
            payload(30); ip_close(0); pad_fcs(1);
            send(l, 0, 0, 0, 23);
          end else begin
            eth(0, 16'h88b5, 0); pad_fcs(0);
            send(l, 4'b0100, 0, 0, 15);
          end
        nominal += i % 30 == 29 ? 38 + 23 : 9 + 15;
      end
      while (driven[0] < produced[0] || driven[1] < produced[1]) @(posedge clk);
      stop = cycle;
      event_load = 0;
      wait_quiet();
      $display("runts: %0d frames a lane in %0d cycles, %0d at line rate, %0d and %0d frames without a slot",
               frames, stop - start, nominal, no_slot_count[0] - no_slot[0], no_slot_count[1] - no_slot[1]);
      // a check named in tests/listed_misses.txt as parser_unit.<name> must
      // still fail, and is then reported without counting as an error
      if (pass == 1 && $test$plusargs("listed_miss=runts_flag_events")) begin
        if (stop - start > nominal + 200) $display("listed miss runts_flag_events: runts at line rate were held back");
        else fail(0, "runts_flag_events passes but is listed as a miss");
      end else if (stop - start > nominal + 200) fail(0, "runts at line rate were held back");
      for (int l = 0; l < 2; l++) begin
        if (refused[l] == earlier[l]) fail(l, "no lookup was refused");
        $display("runts: lane %0d refused %0d lookups, %0d of them for a frame held at its first beat", 2 * PAIR + l,
                 refused[l] - earlier[l], refused_held[l] - held[l]);
        if (pass == 1) begin
          $display("runts: lane %0d had %0d refused lookups and %0d ends without a slot go ahead of events",
                   2 * PAIR + l, lookups_ahead[l] - lookups_before[l], ends_ahead[l] - ends_before[l]);
        end
      end
    end
  endtask

  // the frame info of a frame in a directed case
  task automatic expect_frame(input int l, input int seq, input bit dropped, input bit slot);
    frame_info_t i;
    i = seen_info[l][seq % RING];
    if (!got_info[l][seq % RING] || i.seq != seq)
      fail(l, $sformatf("frame %0d has no info", seq));
    else if (i.dropped != dropped || i.chained != slot || i.no_slot == slot)
      fail(l, $sformatf("frame %0d dropped %0d chained %0d no_slot %0d, the case wants dropped %0d and %0s", seq,
                        i.dropped, i.chained, i.no_slot, dropped, slot ? "a slot" : "no slot"));
  endtask

  // until the lane's engine has stopped at a held frame info and the
  // frames behind it have reached the front
  task automatic expect_waiting(input int l, input int read, input int drops_now, input int copied);
    wait_cycles(400);
    if (front_frames[l] != read || drops[l] != drops_now || copies[l] != copied)
      fail(l, $sformatf("behind a held info %0d frames read, %0d dropped, %0d copied, the case wants %0d %0d %0d",
                        front_frames[l], drops[l], copies[l], read, drops_now, copied));
  endtask

  // The lane's engine is stopped by holding a frame info. The first frame
  // ends and its info waits, the second takes its lookup and waits for its
  // end, the third waits in the lookup register and the fourth at its first
  // beat, so the third is refused once the info is taken. With the backlog
  // raised the fourth is dropped instead, and the fifth waits behind its
  // stub without being dropped.
  task automatic run_dropped();
    frame_info_t stub_info, next_info;
    int base, earlier;
    logic [31:0] source;
    logic [63:0] h;
    int s;
    $display("dropped frames");
    wait_cycles(GRACE + 4000);

    // a refusal for the frame held at its first beat
    for (int l = 0; l < 2; l++) begin
      base = produced[l];
      info_hold[l] = 1;
      for (int i = 0; i < 4; i++) other(l, 16'h0806, 46);
      expect_waiting(l, base + 3, drops[l], base + 3);
      @(negedge clk);
      info_hold[l] = 0;
      wait_quiet();
      expect_frame(l, base, 0, 1);
      expect_frame(l, base + 1, 0, 1);
      expect_frame(l, base + 2, 0, 0);
      expect_frame(l, base + 3, 0, 1);
    end

    // one-frame frames with the backlog raised throughout, so the fifth is
    // dropped in turn once the stub before it has left
    for (int l = 0; l < 2; l++) begin
      base = produced[l];
      earlier = drops[l];
      info_hold[l] = 1;
      backlog_high[l] = 1;
      for (int i = 0; i < 5; i++) other(l, 16'h0806, 46);
      expect_waiting(l, base + 4, earlier + 1, base + 3);
      @(negedge clk);
      info_hold[l] = 0;
      wait_quiet();
      backlog_high[l] = 0;
      expect_frame(l, base + 2, 0, 0);
      expect_frame(l, base + 3, 1, !lookup_held[l][(base + 3) % RING]);
      expect_frame(l, base + 4, 1, 1);
    end

    // A five-tuple frame of a flow in its slot is dropped, and the next frame
    // of the flow waits behind the stub with the backlog raised, until the
    // backlog falls. The stub continues the flow in its slot with no bytes.
    // A dropped frame of a new flow takes a slot, which its next frame
    // continues.
    for (int l = 0; l < 2; l++)
      for (int known = 1; known >= 0; known--) begin
        source = 32'h0a0e_0000 + 16 * l + 2 * known;
        h = hash_of(source, 32'h0a00_0001, 15000 + l, 80, 6);
        if (known) begin
          tcp4(l, source, 15000 + l, 8'h18, 100);
          wait_quiet();
        end
        s = slot_of(l, h);
        base = produced[l];
        earlier = drops[l];
        info_hold[l] = 1;
        backlog_high[l] = 1;
        for (int i = 0; i < 3; i++) udp4(l, 32'h0a0e_1000 + 16 * i + 4 * l + known, 15100, 20);
        tcp4(l, source, 15000 + l, 8'h18, 90);
        tcp4(l, source, 15000 + l, 8'h18, 60);
        expect_waiting(l, base + 4, earlier + 1, base + 3);
        @(negedge clk);
        backlog_high[l] = 0;
        wait_cycles(4);
        @(negedge clk);
        info_hold[l] = 0;
        wait_quiet();
        expect_frame(l, base + 3, 1, 1);
        expect_frame(l, base + 4, 0, 1);
        if (drops[l] != earlier + 1) fail(l, "the frame behind the stub was dropped");
        stub_info = seen_info[l][(base + 3) % RING];
        next_info = seen_info[l][(base + 4) % RING];
        if (known && stub_info.slot != s) fail(l, "the dropped frame left its flow's slot");
        if (next_info.slot != stub_info.slot) fail(l, "the frame after the dropped one is not in its slot");
      end
  endtask

  // Frames at line rate while flag events for a reserved slot come every
  // eight clocks, with the backlog raised once a first beat has waited 32
  // clocks. The engine falls behind, and frames are dropped. The events stop
  // after 6,000 clocks, because a load that keeps the engine busy holds the
  // lane for as long as it lasts. It also leaves the engine no idle clock to
  // release closing slots, so the model takes a slot held during the load
  // as unknown until the load is over.
  task automatic run_drop_load();
    int earlier [2], tuples [2];
    $display("dropped frames under event load");
    wait_cycles(GRACE + 4000);
    for (int l = 0; l < 2; l++) begin
      earlier[l] = drops[l];
      tuples[l] = tuple_drops[l];
      backlog_after[l] = 32;
    end
    release_slack = 100000;
    event_period = EVENT_LOAD_PERIOD;
    event_load = 1;
    for (int i = 0; i < 150; i++)
      for (int l = 0; l < 2; l++)
        case (i % 3)
          0: begin
            eth(0, 16'h0806, 0); payload(46); pad_fcs(1); send(l, 0, 0, 0, 22);
          end
          1: begin
            eth(0, 16'h0800, 0); ipv4(5, 0, 17, 32'h0a0f_0000 + 8 * l + i % 4, 32'h0a00_0001); udp(15200, 53);
            payload(10 + i % 40); ip_close(0); pad_fcs(1); send(l, 0, 0, 0, 22);
          end
          default: begin
            eth(0, 16'h0800, 0); ipv4(5, 16'h4000, 6, 32'h0a0f_1000 + 8 * l + i % 5, 32'h0a00_0001);
            tcp(15300, 80, 5, 8'h18); payload(6 + i % 50); ip_close(0); pad_fcs(1); send(l, 0, 0, 0, 22);
          end
        endcase
    wait_cycles(6000);
    event_load = 0;
    event_period = 48;
    wait_quiet();
    wait_cycles(GRACE + 4000);
    release_slack = 4000;
    for (int l = 0; l < 2; l++) begin
      backlog_after[l] = 0;
      $display("event load: lane %0d dropped %0d of 150 frames, %0d of them five-tuple", 2 * PAIR + l,
               drops[l] - earlier[l], tuple_drops[l] - tuples[l]);
      if (tuple_drops[l] == tuples[l] || drops[l] - earlier[l] == tuple_drops[l] - tuples[l])
        fail(l, "the event load did not drop both kinds of frame");
    end
  endtask

  // A refused five-tuple lookup of a flow in its slot flags the slot. The
  // closing queue is filled by 15 one-frame flows and a FIN flow, 28 clocks
  // apart, and a frame of a live flow and one of a new flow follow at once.
  // The live flow's next frame is a flagged frame.
  task automatic run_refused_flow();
    logic [63:0] h;
    logic [134:0] word;
    int s, base;
    frame_info_t i;
    $display("refused five-tuple lookups");
    for (int l = 0; l < 2; l++) begin
      wait_cycles(GRACE + 4000);
      h = hash_of(32'h0a10_0000 + l, 32'h0a00_0001, 16000, 80, 6);
      tcp4(l, 32'h0a10_0000 + l, 16000, 8'h18, 40);
      wait_quiet();
      s = slot_of(l, h);
      word = peek(l, s);
      if (word[61]) fail(l, "flow flagged before its refused frame");
      base = produced[l];
      for (int k = 0; k < 15; k++) begin
        eth(0, 16'h88b5, 0); pad_fcs(0); send(l, 4'b0100, 0, 0, 19);
      end
      tcp4(l, 32'h0a10_0100 + l, 16001, 8'h11, 6, 19);
      tcp4(l, 32'h0a10_0000 + l, 16000, 8'h18, 40);
      eth(0, 16'h0800, 0); ipv4(5, 0, 17, 32'h0a10_0200 + l, 32'h0a00_0001); udp(16002, 53);
      payload(20); ip_close(0); pad_fcs(1); send(l, 0, 0, 0, 0);
      wait_quiet();
      for (int k = 0; k < 16; k++) expect_frame(l, base + k, 0, 1);
      expect_frame(l, base + 16, 0, 0);
      expect_frame(l, base + 17, 0, 0);
      if (refusal_slot[l][(base + 16) % RING] != s) fail(l, "the refused frame did not flag its flow");
      if (refusal_slot[l][(base + 17) % RING] != -1) fail(l, "the refused frame of a new flow flagged a slot");
      word = peek(l, s);
      if (!word[61]) fail(l, "slot of the refused frame's flow not flagged");

      wait_cycles(GRACE + 4000);
      base = produced[l];
      tcp4(l, 32'h0a10_0000 + l, 16000, 8'h18, 40);
      eth(0, 16'h0800, 0); ipv4(5, 0, 17, 32'h0a10_0200 + l, 32'h0a00_0001); udp(16002, 53);
      payload(20); ip_close(0); pad_fcs(1); send(l, 0, 0, 0, 0);
      wait_quiet();
      i = seen_info[l][base % RING];
      if (i.slot != s || !i.chained || !i.flagged) fail(l, "the flow's frame after its refused one is not flagged");
      i = seen_info[l][(base + 1) % RING];
      if (!i.chained || i.flagged) fail(l, "the new flow after its refused frame is flagged or has no slot");
    end
  endtask

  // One-frame frames of 28 to 44 bytes, then 64-byte FIN frames of new
  // five-tuples, 200 a size on lane 0 at line rate (a start every
  // 0.64 (L + 20) clocks) under the flag events of the runts case, one every
  // 48 clocks. Each size prints a refusal_table line.
  int refusal_sizes [5] = '{28, 32, 36, 40, 44};

  int burst_refused, burst_held, burst_cycles, burst_nominal;

  task automatic line_rate_burst(input int length, input bit fin);
    int earlier, held, beats, gap;
    int unsigned start;
    wait_cycles(GRACE + 4000);
    earlier = refused[0];
    held = refused_held[0];
    beats = (length + 1) / 2;
    event_period = 48;
    event_load = 1;
    for (int i = 0; i < 200; i++) begin
      gap = i == 0 ? 0 : (16 * (length + 20) * i) / 25 - (16 * (length + 20) * (i - 1)) / 25 - beats;
      if (fin) begin
        eth(0, 16'h0800, 0); ipv4(5, 16'h4000, 6, 32'h0a11_0000 + i, 32'h0a00_0001);
        tcp(17000, 80, 5, 8'h11); payload(length - 58); ip_close(0); pad_fcs(0);
      end else begin
        eth(0, 16'h88b5, 0); payload(length - 18); pad_fcs(0);
      end
      send(0, length < 64 ? 4'b0100 : 4'b0000, 0, 0, gap);
    end
    start = cycle;
    while (driven[0] < produced[0]) @(posedge clk);
    burst_cycles = cycle - start;
    burst_nominal = (16 * (length + 20) * 199) / 25 + beats;
    event_load = 0;
    wait_quiet();
    burst_refused = refused[0] - earlier;
    burst_held = refused_held[0] - held;
    $display("refusal_table: bytes %0d kind %s frames 200 refused %0d held %0d closing %0d cycles %0d line_rate %0d",
             length, fin ? "fin" : "one_frame", burst_refused, burst_held, burst_refused - burst_held, burst_cycles,
             burst_nominal);
    if (burst_cycles > burst_nominal + 100)
      fail(0, $sformatf("%0d-byte frames at line rate were held back", length));
  endtask

  task automatic run_refusal_table();
    int smallest;
    $display("refused lookups at line rate");
    smallest = -1;
    foreach (refusal_sizes[k]) begin
      line_rate_burst(refusal_sizes[k], 0);
      if (burst_refused != 0) smallest = -1;
      else if (smallest < 0) smallest = refusal_sizes[k];
      if (refusal_sizes[k] >= 40 && burst_refused != 0)
        fail(0, $sformatf("one-frame frames of %0d bytes at line rate were refused", refusal_sizes[k]));
      if (refusal_sizes[k] == 28 && burst_refused == 0) fail(0, "no 28-byte frame was refused");
    end
    $display("refusal_table: smallest one_frame size never refused %0d", smallest);
    line_rate_burst(64, 1);
    if (burst_refused != 0) fail(0, "five-tuple frames at line rate were refused");
  endtask

  // one flow across several epochs, then up to its live sweep
  task automatic run_epochs();
    logic [63:0] h;
    int s, f, n, crossings, first;
    longint planned, target;
    logic [134:0] word;
    $display("epochs");
    h = hash_of(32'h0a08_0001, 32'h0a00_0001, 8000, 80, 6);
    // frames end 10 bytes after the first boundary, on the second and 31
    // bytes after the third, so the carry of the next frame crosses the first
    // two and not the third
    planned = 0;
    crossings = carry_crossings[0];
    for (int b = 1; b <= 3; b++) begin
      target = b * 262144 + (b == 1 ? 10 : b == 2 ? 0 : CARRY);
      while (planned < target) begin
        n = target - planned < 1460 ? target - planned : 1460;
        tcp4(0, 32'h0a08_0001, 8000, 8'h18, n);
        planned += n;
      end
    end
    for (int i = 0; i < 4; i++) tcp4(0, 32'h0a08_0001, 8000, 8'h18, 1460);
    wait_quiet();
    if (carry_crossings[0] - crossings != 2)
      fail(0, $sformatf("%0d carries crossed an epoch boundary, expected 2", carry_crossings[0] - crossings));
    f = find_flow(0, h);
    s = fl_slot[0][f];
    if (sl_stamp[0][s] != sl_start[0][s] + 3) fail(0, "flow did not cross three epochs");
    begin
      longint offset;
      offset = 512 * 262144 - 3000;
      word = peek(0, s);
      word[W_OFFSET +: 32] = 32'(offset);
      word[W_STAMP +: 11] = 11'(sl_start[0][s] + 511);
      poke(0, s, word);
      if (stream_dump != 0) $fwrite(stream_dump, "offset %0d %0d %0d\n", 2 * PAIR, s, offset);
      fl_offset[0][f] = offset;
      sl_stamp[0][s] = (sl_start[0][s] + 511) & 2047;
      sl_adv[0][s] = sl_adv[0][s] + 508;
    end

    while (live_expected[0] == 0) begin
      tcp4(0, 32'h0a08_0001, 8000, 8'h18, 1460);
      while (markers[0] < produced[0]) @(posedge clk);
    end
    wait_quiet();
    if (live_seen[0] != 1) fail(0, "live sweep not seen");
    tcp4(0, 32'h0a08_0001, 8000, 8'h18, 1460);
    wait_quiet();

    // a fin while the sweep is out and a block in the hold, so the slot waits
    // for the sweep and then stays with its blocked flow
    tcp4(0, 32'h0a08_0001, 8000, 8'h11, 100);
    tcp4(0, 32'h0a08_0001, 8000, 8'h10, 100);
    wait_quiet();
    set_state(0, s, 1);
    wait_cycles(2 * GRACE + 4000);
    live_done(0, s);
    wait_cycles(GRACE + 200);
    for (int i = 0; i < 3; i++) tcp4(0, 32'h0a08_0001, 8000, 8'h18, 1460);
    wait_quiet();
    if (sl_start[0][s] != ((sl_sweep_stamp[0][s] - 3) & 2047)) fail(0, "start stamp did not advance");
    word = peek(0, s);
    if (word[W_Y +: 11] != 11'(sl_sweep_stamp[0][s] - 3)) fail(0, "start stamp after the live sweep is not S0 - 3");

    // the flow is brought close to its next live sweep while a release sweep
    // of the lane is out, so the live sweep waits until the flow has crossed
    // one more epoch boundary, and the start stamp then moves to F + 509,
    // older than S0 - 3
    first = sl_start[0][s];
    begin
      longint offset;
      offset = longint'((first + 511 - fl_first[0][f]) & 2047) * 262144 + 262144 - 3000;
      word = peek(0, s);
      word[W_OFFSET +: 32] = 32'(offset);
      word[W_STAMP +: 11] = 11'(first + 511);
      poke(0, s, word);
      if (stream_dump != 0) $fwrite(stream_dump, "offset %0d %0d %0d\n", 2 * PAIR, s, offset);
      fl_offset[0][f] = offset;
      sl_adv[0][s] = sl_adv[0][s] + ((first + 511 - sl_stamp[0][s]) & 2047);
      sl_stamp[0][s] = (first + 511) & 2047;
    end
    release_out(0, 200000);
    n = 0;
    while (((sl_stamp[0][s] - first) & 2047) < 513 && n < 400) begin
      tcp4(0, 32'h0a08_0001, 8000, 8'h18, 1460);
      while (markers[0] < produced[0]) @(posedge clk);
      n++;
    end
    if (live_seen[0] != 1) fail(0, "live sweep left while a release sweep was out");
    n = 0;
    while (live_seen[0] == 1 && n < 400) begin
      tcp4(0, 32'h0a08_0001, 8000, 8'h18, 1460);
      while (markers[0] < produced[0]) @(posedge clk);
      n++;
    end
    wait_quiet();
    if (((sl_sweep_stamp[0][s] - first) & 2047) != 513) fail(0, "live sweep did not wait for the release sweep");
    tcp4(0, 32'h0a08_0001, 8000, 8'h18, 1460);
    wait_quiet();
    live_done(0, s);
    wait_cycles(100);
    for (int i = 0; i < 3; i++) tcp4(0, 32'h0a08_0001, 8000, 8'h18, 1460);
    wait_quiet();
    if (sl_start[0][s] != ((first + 509) & 2047)) fail(0, "start stamp did not advance after the late sweep");
    word = peek(0, s);
    if (word[W_Y +: 11] != 11'(first + 509)) fail(0, "start stamp after the late live sweep is not F + 509");
  endtask

  // a one-frame frame takes a slot at 767 advances, whose release sweep then
  // stays out for the given number of clocks
  task automatic release_out(input int l, input int delay);
    logic [63:0] h;
    int s, seen;
    wait_cycles(GRACE + 4000);
    h = {16'hffff, 14'd0, 2'(2 * PAIR + l), 32'(produced[l])};
    for (int t = 0; t < 4; t++)
      for (int w = 0; w < 4; w++) begin
        logic [134:0] word;
        s = t * 256 + h[6 * t +: 6] * 4 + w;
        if (slot_status(l, s) != -1) settle(l, s);
        if (sl_state[l][s] == S_FREE) begin
          word = peek(l, s);
          word[W_Y +: 11] = 11'd767;
          poke(l, s, word);
          sl_adv[l][s] = 767;
        end
      end
    seen = release_seen[l];
    sweep_delay = delay;
    other(l, 16'h0806, 46);
    repeat (GRACE + 4000) if (release_seen[l] == seen) @(posedge clk);
    if (release_seen[l] == seen) fail(l, "release sweep did not leave");
    sweep_delay = 300;
  endtask

  // full flow table
  task automatic run_full_table();
    int earlier;
    $display("full table");
    set_session(0);
    set_session(1);
    earlier = no_slot_count[1];
    // sources that count up spread evenly over the sets, because the crc is
    // linear, so the sources are scattered to let sets fill unevenly
    for (int i = 0; i < 1100; i++) udp4(1, 32'(i * 32'd2654435761), 9000, 8);
    wait_quiet();
    $display("full table: %0d of 1100 new flows found no slot", no_slot_count[1] - earlier);
    if (no_slot_count[1] - earlier <= 76) fail(1, "table filled without a set running full first");
    for (int i = 0; i < 40; i++) udp4(1, 32'(i * 3 * 32'd2654435761), 9000, 8);
    wait_quiet();
  endtask

  // outside a session
  task automatic run_no_session();
    $display("no session");
    set_session(0);
    tcp4(0, 32'h0a09_0001, 9100, 8'h18, 100);
    other(1, 16'h0806, 46);
    wait_quiet();
  endtask

  // idle expiry and blocked hold
  task automatic run_idle();
    int n;
    $display("idle expiry");
    idle_timeout = 16'd0;
    block_hold = 16'd1;
    set_session(1);
    n = tick_now() + 1;
    wait_tick(n, 300000);
    tcp4(0, 32'h0a0a_0001, 9200, 8'h18, 100);
    tcp4(0, 32'h0a0a_0002, 9201, 8'h18, 100);
    wait_quiet();
    set_state(0, slot_of(0, hash_of(32'h0a0a_0002, 32'h0a00_0001, 9201, 80, 6)), 1);
    wait_tick(n + 1, 300000);
    tcp4(0, 32'h0a0a_0001, 9200, 8'h18, 100);
    tcp4(0, 32'h0a0a_0002, 9201, 8'h18, 100);
    wait_quiet();
    wait_tick(n + 3, 300000);
    tcp4(0, 32'h0a0a_0002, 9201, 8'h18, 100);
    wait_quiet();
  endtask

  // scenario


  initial begin
    string text;

    errors = 0;
    seed = 7;
    ready_pct = 100;
    valid_pct[0] = 100;
    valid_pct[1] = 100;
    sweep_delay = 300;
    sweep_places = 4;
    event_load = 0;
    event_period = 48;
    for (int l = 0; l < 2; l++) begin
      produced[l] = 0;
      driven[l] = 0;
      markers[l] = 0;
      ends[l] = 0;
      infos[l] = 0;
      copies[l] = 0;
      in_frame[l] = 0;
      copy_beat_index[l] = 0;
      info_stall[l] = 0;
      done_count[l] = 0;
      manual_done[l] = 0;
      sweeps_out[l] = 0;
      sweep_changes[l] = 0;
      refused[l] = 0;
      refused_held[l] = 0;
      refused_tuple[l] = 0;
      lookups_ahead[l] = 0;
      ends_ahead[l] = 0;
      refusal_flags[l] = 0;
      info_hold[l] = 0;
      backlog_high[l] = 0;
      backlog_after[l] = 0;
      backlog_before[l] = 0;
      front_frames[l] = 0;
      first_read_at[l] = -10;
      stub_frame[l] = -1;
      stub_left_at[l] = -1;
      drops[l] = 0;
      tuple_drops[l] = 0;
      engine_ends[l] = 0;
      held_before[l] = 0;
      held_clocks[l] = 0;
      release_seen[l] = 0;
      no_slot_count[l] = 0;
      restored[l] = 0;
      joined[l] = 0;
      closed[l] = 0;
      lookups[l] = 0;
      for (int r = 0; r < RING; r++) offered_seq[l][r] = -1;
      expired[l] = 0;
      live_total[l] = 0;
      reused[l] = 0;
      reserved_choices[l] = 0;
      scanned_bytes[l] = 0;
      carried_bytes[l] = 0;
      carry_crossings[l] = 0;
      empty_kept[l] = 0;
      for (int c = 0; c <= CARRY; c++) carry_counts[l][c] = 0;
    end
    moved_at = 0;
    block_valid = '0;
    flag_valid = '0;
    done_valid = '0;
    block_slot = '0;
    flag_slot = '0;
    done_slot = '0;
    scan_active = 1'b0;
    session = 0;
    idle_timeout = 16'd100;
    block_hold = 16'd200;
    model_reset();

    // reference hash against the catalogue check string
    text = "123456789";
    for (int i = 0; i < 9; i++) key[i] = text[i];
    if (crc64(9) != 64'h9d13a61c0e5b0ff5) fail(0, "reference crc64 disagrees with the check value");

    rst = 1'b1;
    wait_cycles(20);
    @(negedge clk);
    rst = 1'b0;
    wait_cycles(1100);
    set_session(1);

    run_classes();
    run_lengths();
    run_stalls();
    run_fin_rst();
    run_carry();
    run_blocked();
    run_blocked_fin();
    run_fin_hold();
    run_handover();
    run_hold_handover();
    run_reuse();
    run_minimum_frames();
    run_line_rate();
    run_maximum_frames();
    run_release_sweep();
    run_release_churn();
    run_runts();
    run_refusal_table();
    run_dropped();
    run_drop_load();
    run_refused_flow();
    run_epochs();
    run_full_table();
    run_no_session();
    run_idle();

    wait_cycles(100);
    for (int l = 0; l < 2; l++)
      $display("lane %0d: %0d frames, %0d scanned bytes, %0d no slot, %0d closed, %0d joined in the hold, %0d restored, %0d expired, %0d live and %0d release sweeps, %0d slots reused",
               2 * PAIR + l, produced[l], scanned_bytes[l], no_slot_count[l], closed[l], joined[l], restored[l],
               expired[l], live_total[l], release_seen[l], reused[l]);
    for (int l = 0; l < 2; l++)
      $display("lane %0d: %0d carried bytes, %0d carries across an epoch boundary, %0d empty frames that kept a full carry, %0d choices turned from reserved slots, %0d lookups refused",
               2 * PAIR + l, carried_bytes[l], carry_crossings[l], empty_kept[l], reserved_choices[l], refused[l]);
    for (int l = 0; l < 2; l++) begin
      $display("lane %0d: %0d frames dropped, %0d of them five-tuple, %0d lookups refused for a held frame, %0d five-tuple lookups refused, %0d flows flagged by a refusal",
               2 * PAIR + l, drops[l], tuple_drops[l], refused_held[l], refused_tuple[l], refusal_flags[l]);
      if (drops[l] == 0 || tuple_drops[l] == 0 || refused_held[l] == 0 || refused_tuple[l] < 2 || refusal_flags[l] == 0)
        fail(l, "a dropped-frame or refusal case did not reach the case it was written for");
    end
    if (live_total[0] != 2 || release_seen[1] == 0 || closed[0] == 0 || closed[1] == 0 ||
        restored[1] != 1 || joined[0] < 3 || joined[1] < 7 || expired[0] < 2 || reused[0] == 0 ||
        carry_crossings[0] != 2 || empty_kept[0] == 0 ||
        reserved_choices[1] == 0)
      fail(0, "a scenario did not reach the case it was written for");
    for (int c = 0; c <= CARRY; c++)
      for (int l = 0; l < 2; l++)
        if (carry_counts[l][c] == 0) fail(l, $sformatf("no frame carried %0d bytes", c));
    if (dump != 0) $fclose(dump);
    if (stream_dump != 0) $fclose(stream_dump);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
