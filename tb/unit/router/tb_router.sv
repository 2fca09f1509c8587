`timescale 1ps / 1ps

module tb_router;

  import gw_pkg::*;

  localparam int HIT_W = $bits(hit_beat_t);
  localparam int RES_W = $bits(result_beat_t);
  localparam int QUEUE = 8192;
  localparam int HIT_TOP = $bits(hit_t) - 1;
  localparam int RESERVE = 4;

  logic scan_clk = 1'b0;
  logic chain_clk = 1'b0;
  logic scan_rst = 1'b0;
  logic chain_rst = 1'b0;
  logic scan_enable = 1'b0;
  logic scan_active;
  logic session_strobe;
  logic [3:0] hit_valid;
  logic [3:0] hit_ready;
  hit_beat_t [3:0] hit_beat;
  logic [1:0][3:0] chain_valid;
  logic [1:0][3:0] chain_ready;
  hit_beat_t [1:0][3:0] chain_beat;
  logic [1:0][3:0] result_valid;
  logic [1:0][3:0] result_ready;
  result_beat_t [1:0][3:0] result_beat;
  logic [1:0][3:0] res_valid;
  logic [1:0][3:0] res_ready;
  result_beat_t [1:0][3:0] res_beat;
  logic [1:0] clear_req;
  logic [1:0] clear_done;
  logic [3:0] overflow_strobe;

  gw_router dut (.*);

  int errors = 0;
  int seed = 1;
  int seed_state;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("%0t ERROR %s", $time, what);
  endtask

  // clocks at 80 and 90 MHz, each half period drawn with up to 4% jitter
  initial forever begin
    #(6250 - 250 + $urandom_range(0, 500));
    scan_clk = ~scan_clk;
  end

  initial forever begin
    #(5556 - 220 + $urandom_range(0, 440));
    chain_clk = ~chain_clk;
  end

  // test phase controls
  logic run = 1'b1;
  logic hold_chain = 1'b0;
  logic stop_chain = 1'b0;
  int   stall_percent = 20;
  int   most_hits = 12;

  // expected chain input per unit and lane, in order
  logic [HIT_W-1:0] expect_beat [8][QUEUE];
  logic             expect_optional [8][QUEUE];
  int               expect_wr [8];
  int               expect_rd [8];
  logic [HIT_W-1:0] received [8][QUEUE];
  int               received_wr [8];
  int               received_rd [8];
  logic             lost_in_frame [8];
  int               skipped [4];
  int               overflows [4];
  int               forwarded_hits = 0;
  int               control_queued [8];
  int               held_control [8];
  int               control_waits = 0;

  // expected results per unit and lane
  logic [RES_W-1:0] result_expect [8][QUEUE];
  int               result_wr [8];
  int               result_rd [8];
  int               results_seen = 0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      expect_wr[k] = 0;
      expect_rd[k] = 0;
      received_wr[k] = 0;
      received_rd[k] = 0;
      lost_in_frame[k] = 1'b0;
      result_wr[k] = 0;
      result_rd[k] = 0;
      control_queued[k] = 0;
      held_control[k] = 0;
    end
    for (int l = 0; l < 4; l++) begin
      skipped[l] = 0;
      overflows[l] = 0;
    end
  end

  // session start resets the expectations of the old session, at the falling
  // edge so that a beat taken at the next rising edge is kept
  always @(negedge scan_clk)
    if (session_strobe) begin
      for (int k = 0; k < 8; k++) begin
        expect_rd[k] = expect_wr[k];
        received_rd[k] = received_wr[k];
        lost_in_frame[k] = 1'b0;
        result_rd[k] = result_wr[k];
        control_queued[k] = 0;
      end
      for (int l = 0; l < 4; l++) begin
        skipped[l] = 0;
        overflows[l] = 0;
      end
    end

  always @(posedge scan_clk)
    for (int l = 0; l < 4; l++)
      if (overflow_strobe[l] === 1'b1) overflows[l]++;

  // hit sources, one per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_source
    logic [9:0]  slot;
    logic [15:0] seq;
    int          hits_left;
    int          state;
    logic        model_open;
    logic        slot_parity;
    logic [15:0] index;
    int          unit_of_hit;
    hit_beat_t     offered;
    frame_marker_t offered_marker;
    hit_t          offered_hit;

    assign offered = hit_beat[lane];
    assign offered_marker = frame_marker_t'(offered.payload);
    assign offered_hit = hit_t'(offered.payload[HIT_TOP:0]);

    function automatic hit_beat_t make_marker(input logic [9:0] s, input logic [15:0] q);
      frame_marker_t m;
      hit_beat_t b;
      m = '0;
      m.slot = s;
      m.stamp = 11'($urandom);
      m.start_stamp = 11'($urandom);
      m.offset = $urandom;
      m.seq = q;
      m.chained = 1'b1;
      b.kind = HIT_MARKER;
      b.payload = m;
      return b;
    endfunction

    function automatic hit_beat_t make_hit(input logic [15:0] i);
      hit_t h;
      hit_beat_t b;
      h = '0;
      h.sig = 11'($urandom);
      h.frag = 4'($urandom);
      h.chain = 12'($urandom);
      h.start = 11'($urandom);
      h.len_m1 = 5'($urandom);
      h.index = i;
      b.kind = HIT_HIT;
      b.payload = '0;
      b.payload[$bits(hit_t)-1:0] = h;
      return b;
    endfunction

    function automatic hit_beat_t make_end(input logic [15:0] q);
      frame_end_t e;
      hit_beat_t b;
      e.seq = q;
      e.lost = ($urandom_range(0, 9) == 0);
      b.kind = HIT_END;
      b.payload = '0;
      b.payload[$bits(frame_end_t)-1:0] = e;
      return b;
    endfunction

    function automatic hit_beat_t make_sweep();
      sweep_marker_t w;
      hit_beat_t b;
      w.slot = 10'($urandom);
      w.stamp = 11'($urandom);
      w.start_stamp = 11'($urandom);
      w.live = 1'($urandom);
      b.kind = HIT_SWEEP;
      b.payload = '0;
      b.payload[$bits(sweep_marker_t)-1:0] = w;
      return b;
    endfunction

    logic need;
    logic consumed;

    // the source keeps a beat offered at all times, including through resets
    initial begin
      seq = 16'(lane * 1000);
      state = 0;
      index = '0;
      slot = '0;
      hits_left = 0;
      need = 1'b0;
      hit_beat[lane] = make_sweep();
      hit_valid[lane] = 1'b1;
    end

    always @(posedge scan_clk) begin
      consumed = hit_valid[lane] && hit_ready[lane];
      if (consumed) begin
        if (scan_active !== 1'b1) begin
          model_open = 1'b0;
        end else begin
          case (offered.kind)
            HIT_MARKER: begin
              model_open = 1'b1;
              slot_parity = ^offered_marker.slot;
              for (int u = 0; u < 2; u++) push_expect(u * 4 + lane, offered, 1'b0);
            end
            HIT_HIT:
              if (model_open) begin
                unit_of_hit = slot_parity ^ (^offered_hit.sig[10:2]);
                push_expect(unit_of_hit * 4 + lane, offered, 1'b1);
              end
            HIT_END:
              if (model_open) begin
                model_open = 1'b0;
                for (int u = 0; u < 2; u++) push_expect(u * 4 + lane, offered, 1'b0);
              end
            default:
              for (int u = 0; u < 2; u++) push_expect(u * 4 + lane, offered, 1'b0);
          endcase
        end
        need = 1'b1;
      end

      // sources stop only at a frame boundary
      if (need && (run || state != 0)) begin
        need = 1'b0;
        if (state == 0) begin
          if ($urandom_range(0, 5) == 0) begin
            hit_beat[lane] <= make_sweep();
          end else begin
            seq = seq + 1'b1;
            slot = 10'($urandom_range(0, 1023));
            hits_left = $urandom_range(0, most_hits);
            index = '0;
            hit_beat[lane] <= make_marker(slot, seq);
            state = 1;
          end
        end else if (hits_left > 0) begin
          hit_beat[lane] <= make_hit(index);
          index = index + 1'b1;
          hits_left--;
        end else begin
          hit_beat[lane] <= make_end(seq);
          state = 0;
        end
      end

      if (need) hit_valid[lane] <= 1'b0;
      else if (consumed || !hit_valid[lane])
        hit_valid[lane] <= scan_rst || $urandom_range(0, 99) >= stall_percent;
      if (scan_rst) model_open = 1'b0;
    end
  end

  task automatic push_expect(input int k, input hit_beat_t beat, input logic optional);
    expect_beat[k][expect_wr[k] % QUEUE] = beat;
    expect_optional[k][expect_wr[k] % QUEUE] = optional;
    expect_wr[k]++;
    match_chain(k);
  endtask

  // A beat can reach one unit before the lane has handed it to the other, so
  // received beats are matched against the expectations whenever both exist.
  // A missing HIT counts as a drop and must show as lost in its END.
  task automatic match_chain(input int k);
    hit_beat_t got;
    hit_beat_t want;
    while (received_rd[k] != received_wr[k] && expect_rd[k] != expect_wr[k]) begin
      got = received[k][received_rd[k] % QUEUE];
      want = expect_beat[k][expect_rd[k] % QUEUE];
      expect_rd[k]++;
      if (want.kind == HIT_END && got.kind == HIT_END) begin
        if (got.payload !== (want.payload | PAYLOAD_BITS'(lost_in_frame[k])))
          fail($sformatf("unit %0d lane %0d: END %h, expected %h lost %0d",
            k / 4, k % 4, got.payload, want.payload, lost_in_frame[k]));
        lost_in_frame[k] = 1'b0;
        received_rd[k]++;
      end else if (got === want) begin
        if (got.kind == HIT_MARKER) lost_in_frame[k] = 1'b0;
        if (got.kind == HIT_HIT) forwarded_hits++;
        received_rd[k]++;
      end else if (expect_optional[k][(expect_rd[k] - 1) % QUEUE]) begin
        skipped[k % 4]++;
        lost_in_frame[k] = 1'b1;
      end else begin
        fail($sformatf("unit %0d lane %0d: beat %h, expected %h", k / 4, k % 4, got, want));
        received_rd[k]++;
      end
    end
  endtask

  // chain side: sinks with stalls, and the order check
  for (genvar unit = 0; unit < 2; unit++) begin : g_sink
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      localparam int K = unit * 4 + lane;

      initial chain_ready[unit][lane] = 1'b0;

      always @(posedge chain_clk) begin
        if (chain_valid[unit][lane] === 1'b1 && chain_ready[unit][lane] === 1'b1) begin
          received[K][received_wr[K] % QUEUE] = chain_beat[unit][lane];
          received_wr[K]++;
          if (chain_beat[unit][lane].kind != HIT_HIT) control_queued[K]--;
          match_chain(K);
        end
        // a slow unit fills its queues, so its hits are dropped
        if (stop_chain && unit == 1) chain_ready[unit][lane] <= 1'b0;
        else if (hold_chain && unit == 1) chain_ready[unit][lane] <= $urandom_range(0, 99) < 4;
        else chain_ready[unit][lane] <= $urandom_range(0, 99) >= stall_percent;
      end
    end
  end

  // A HIT is never held while its FIFO's far side runs, but taken or
  // dropped. A MARKER, END or SWEEP is held only once its FIFO is full, and
  // then the reserve holds at least RESERVE of them. The FIFO level lags the
  // reads by a few clocks, so a hold is judged after eight clocks.
  for (genvar lane = 0; lane < 4; lane++) begin : g_split_check
    for (genvar unit = 0; unit < 2; unit++) begin : g_unit
      localparam int K = unit * 4 + lane;

      always @(posedge scan_clk) begin
        if (scan_active === 1'b1 && dut.g_lane[lane].push_valid[unit] === 1'b1
            && dut.g_lane[lane].push_ready[unit] === 1'b1
            && dut.g_lane[lane].push_beat[unit].kind != HIT_HIT)
          control_queued[K]++;

        if (scan_active === 1'b1 && dut.g_lane[lane].push_valid[unit] === 1'b1
            && dut.g_lane[lane].push_ready[unit] !== 1'b1
            && dut.g_lane[lane].push_beat[unit].kind != HIT_HIT
            && int'(dut.g_lane[lane].g_unit[unit].hit_level) == 16)
          held_control[K]++;
        else
          held_control[K] = 0;
        if (held_control[K] == 1) control_waits++;
        if (held_control[K] == 8 && control_queued[K] < RESERVE)
          fail($sformatf("unit %0d lane %0d: control beat held with %0d control beats queued",
            unit, lane, control_queued[K]));

        if (scan_active === 1'b1 && dut.g_lane[lane].split.hit_valid === 1'b1
            && dut.g_lane[lane].split.hit_ready !== 1'b1 && dut.g_lane[lane].split.in_frame
            && dut.g_lane[lane].split.hit_beat.kind == HIT_HIT
            && dut.g_lane[lane].split.sel == 1'(unit)
            && dut.g_lane[lane].g_unit[unit].hits.rd_rst_at_wr === 1'b0)
          fail($sformatf("unit %0d lane %0d: HIT held instead of dropped", unit, lane));
      end
    end
  end

  // result sources in chain_clk, and their checks in scan_clk
  for (genvar unit = 0; unit < 2; unit++) begin : g_result
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      localparam int K = unit * 4 + lane;
      logic [31:0] tag = '0;

      function automatic result_beat_t make_result(input logic [31:0] t);
        result_beat_t r;
        r.kind = result_kind_e'($urandom_range(0, 2));
        r.payload = {43'($urandom), t};
        return r;
      endfunction

      initial begin
        result_beat[unit][lane] = make_result('0);
        result_valid[unit][lane] = 1'b1;
        res_ready[unit][lane] = 1'b0;
      end

      always @(posedge chain_clk) begin
        if (result_valid[unit][lane] && result_ready[unit][lane]) begin
          if (dut.chain_session === 1'b1) begin
            result_expect[K][result_wr[K] % QUEUE] = result_beat[unit][lane];
            result_wr[K]++;
          end
          tag = tag + 1'b1;
          result_beat[unit][lane] <= make_result(tag);
          result_valid[unit][lane] <= run && $urandom_range(0, 99) >= 50;
        end else if (!result_valid[unit][lane]) begin
          result_valid[unit][lane] <= run && (chain_rst || $urandom_range(0, 99) >= 50);
        end
      end

      always @(posedge scan_clk) begin
        if (res_valid[unit][lane] === 1'b1 && res_ready[unit][lane] === 1'b1) begin
          if (result_rd[K] == result_wr[K]) begin
            fail($sformatf("unit %0d lane %0d: unexpected result %h", unit, lane, res_beat[unit][lane]));
          end else begin
            if (res_beat[unit][lane] !== result_expect[K][result_rd[K] % QUEUE])
              fail($sformatf("unit %0d lane %0d: result %h, expected %h", unit, lane,
                res_beat[unit][lane], result_expect[K][result_rd[K] % QUEUE]));
            result_rd[K]++;
            results_seen++;
          end
        end
        res_ready[unit][lane] <= $urandom_range(0, 99) >= stall_percent;
      end
    end
  end

  // clear responders: a pulse or a held level, after a random delay
  logic [1:0] cleared_since = '0;
  int         strobes = 0;
  int         sessions = 0;

  for (genvar unit = 0; unit < 2; unit++) begin : g_clear
    int  wait_cycles = 0;
    logic level_style;

    initial clear_done[unit] = 1'b0;

    always @(posedge chain_clk or posedge chain_rst)
      if (chain_rst) begin
        clear_done[unit] <= 1'b0;
        wait_cycles = 0;
      end else if (clear_req[unit] === 1'b1 && !clear_done[unit]) begin
        if (wait_cycles == 0) begin
          wait_cycles = $urandom_range(5, 60);
          level_style = 1'($urandom);
        end else if (wait_cycles == 1) begin
          clear_done[unit] <= 1'b1;
          cleared_since[unit] = 1'b1;
          wait_cycles = 0;
        end else begin
          wait_cycles--;
        end
      end else if (clear_done[unit]) begin
        if (!level_style || clear_req[unit] !== 1'b1) clear_done[unit] <= 1'b0;
      end
  end

  // session checks
  logic active_before = 1'b0;
  logic enable_before = 1'b0;
  int   enable_low_cycles = 0;

  always @(posedge scan_clk) begin
    if (scan_rst && (scan_active !== 1'b0 || hit_ready !== 4'b0 || res_valid !== '0))
      fail("scan side not quiet in reset");
    if (^{scan_active, session_strobe, hit_ready, overflow_strobe, res_valid} === 1'bx)
      fail("unknown control output in scan_clk");
    if (session_strobe === 1'b1) strobes++;
    if (scan_active === 1'b1 && !active_before) begin
      sessions++;
      if (cleared_since !== 2'b11) fail("session started before both units cleared");
      if (session_strobe !== 1'b1) fail("no session strobe at session start");
      cleared_since = '0;
    end
    if (scan_active === 1'b0 && active_before) cleared_since = '0;
    if (!scan_enable) enable_low_cycles++;
    else enable_low_cycles = 0;
    if (enable_low_cycles > 2 && scan_active !== 1'b0) fail("session outlives SCAN_ENABLE");
    active_before = scan_active;
  end

  // no beat reaches chain_clk outside a session
  int chain_grace = 0;

  always @(posedge chain_clk) begin
    if (chain_rst && (chain_valid !== '0 || result_ready !== '0 || clear_req !== '0))
      fail($sformatf("chain side not quiet in reset: %h %h %b", chain_valid, result_ready, clear_req));
    if (^{chain_valid, result_ready, clear_req} === 1'bx) fail("unknown control output in chain_clk");
    if (scan_active === 1'b1) chain_grace = 6;
    else if (chain_grace > 0) chain_grace--;
    if (chain_grace == 0 && chain_valid !== '0) fail("chain input forwarded outside a session");
  end

  // resets are asserted at any time and released on their own clock
  task automatic pulse_scan_reset(input int cycles);
    #100 scan_rst = 1'b1;
    repeat (cycles) @(posedge scan_clk);
    #1 scan_rst = 1'b0;
  endtask

  task automatic pulse_chain_reset(input int cycles);
    #100 chain_rst = 1'b1;
    repeat (cycles) @(posedge chain_clk);
    #1 chain_rst = 1'b0;
  endtask

  task automatic wait_session();
    int guard = 0;
    while (scan_active !== 1'b1 && guard < 2000) begin
      @(posedge scan_clk);
      guard++;
    end
    if (scan_active !== 1'b1) fail("session did not start");
  endtask

  // sources stop at a frame boundary, then every queue must have emptied
  task automatic drain_and_check(input string phase);
    run = 1'b0;
    hold_chain = 1'b0;
    stop_chain = 1'b0;
    stall_percent = 0;
    repeat (400) @(posedge scan_clk);
    for (int k = 0; k < 8; k++) begin
      if (expect_rd[k] != expect_wr[k] || received_rd[k] != received_wr[k])
        fail($sformatf("%s: %0d chain beats missing and %0d unmatched on unit %0d lane %0d",
          phase, expect_wr[k] - expect_rd[k], received_wr[k] - received_rd[k], k / 4, k % 4));
      if (result_rd[k] != result_wr[k])
        fail($sformatf("%s: %0d results missing on unit %0d lane %0d", phase,
          result_wr[k] - result_rd[k], k / 4, k % 4));
    end
    for (int l = 0; l < 4; l++)
      if (skipped[l] != overflows[l])
        fail($sformatf("%s: lane %0d dropped %0d hits, overflow_strobe %0d", phase, l,
          skipped[l], overflows[l]));
    $display("%0t %s: hits forwarded %0d, results %0d, drops %0d %0d %0d %0d", $time, phase,
      forwarded_hits, results_seen, skipped[0], skipped[1], skipped[2], skipped[3]);
  endtask

  initial begin
    int reset_to_end;
    if ($value$plusargs("seed=%d", seed)) begin
      seed_state = seed;
      void'($urandom(seed_state));
    end

    // both domains come out of reset with beats already offered
    #1;
    scan_rst = 1'b1;
    chain_rst = 1'b1;
    fork
      begin repeat (80) @(posedge scan_clk); #1 scan_rst = 1'b0; end
      begin repeat (90) @(posedge chain_clk); #1 chain_rst = 1'b0; end
    join
    @(posedge scan_clk);
    if (hit_ready !== 4'hf) fail("first beat after scan reset not taken");
    repeat (50) @(posedge scan_clk);
    if (scan_active !== 1'b0) fail("session without SCAN_ENABLE");

    // session with steady traffic
    scan_enable = 1'b1;
    wait_session();
    run = 1'b1;
    stall_percent = 20;
    repeat (3000) @(posedge scan_clk);
    drain_and_check("steady");

    // unit 1 slowed down, so hits are dropped and END carries lost
    run = 1'b1;
    stall_percent = 10;
    hold_chain = 1'b1;
    repeat (1500) @(posedge scan_clk);
    hold_chain = 1'b0;
    drain_and_check("overflow");
    if (skipped[0] + skipped[1] + skipped[2] + skipped[3] == 0) fail("no hit was dropped");

    // unit 1 stops for a while with frames of up to 64 hits: hits are
    // dropped and the control beats fill the reserve before the lanes are held
    run = 1'b1;
    stall_percent = 10;
    most_hits = 64;
    stop_chain = 1'b1;
    repeat (1500) @(posedge scan_clk);
    stop_chain = 1'b0;
    drain_and_check("stall");
    most_hits = 12;
    if (control_waits == 0) fail("no control beat waited for its FIFO");

    // SCAN_ENABLE falls in mid-traffic, then returns
    run = 1'b1;
    stall_percent = 20;
    repeat (700) @(posedge scan_clk);
    scan_enable = 1'b0;
    repeat (300) @(posedge scan_clk);
    scan_enable = 1'b1;
    wait_session();
    repeat (1500) @(posedge scan_clk);
    drain_and_check("enable toggle");

    // chain reset in mid-traffic ends the session within a few scan clocks
    run = 1'b1;
    stall_percent = 20;
    repeat (700) @(posedge scan_clk);
    @(posedge chain_clk);
    #700 chain_rst = 1'b1;
    reset_to_end = 0;
    while (scan_active === 1'b1 && reset_to_end < 50) begin
      @(posedge scan_clk);
      reset_to_end++;
    end
    if (reset_to_end > 4) fail($sformatf("chain reset took %0d scan clocks to end the session", reset_to_end));
    repeat (70) @(posedge chain_clk);
    #1 chain_rst = 1'b0;
    @(posedge chain_clk);
    if (result_ready !== '1) fail("first result after chain reset not taken");
    wait_session();
    repeat (1500) @(posedge scan_clk);
    drain_and_check("chain reset");

    // scan reset in mid-traffic
    run = 1'b1;
    stall_percent = 20;
    repeat (700) @(posedge scan_clk);
    #3000 pulse_scan_reset(70);
    @(posedge scan_clk);
    if (hit_ready !== 4'hf) fail("first beat after scan reset not taken");
    wait_session();
    repeat (1500) @(posedge scan_clk);
    drain_and_check("scan reset");

    // chain reset during the clear handshake
    scan_enable = 1'b0;
    repeat (20) @(posedge scan_clk);
    scan_enable = 1'b1;
    repeat (6) @(posedge chain_clk);
    pulse_chain_reset(70);
    wait_session();
    run = 1'b1;
    repeat (1000) @(posedge scan_clk);
    drain_and_check("reset in clear");

    if (strobes != sessions) fail($sformatf("%0d strobes for %0d sessions", strobes, sessions));
    if (sessions != 5) fail($sformatf("%0d sessions, expected 5", sessions));
    if (forwarded_hits < 1000 || results_seen < 1000) fail("too little traffic");

    if (errors == 0) $display("PASS tb_router seed %0d sessions %0d", seed, sessions);
    else $display("FAIL tb_router: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_router: timeout");
    $finish;
  end

endmodule
