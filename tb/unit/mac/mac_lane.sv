// one MAC with its PHY model, a parser model that stalls at random, a transmit
// writer and the checkers for both directions
module mac_lane #(
  parameter int PORT = 0,
  parameter int SEED = 1
) (
  input logic tx_clk,
  input logic tx_rst,
  input logic scan_clk,
  input logic scan_rst
);

  import gw_pkg::*;

  localparam int GOOD = 0;
  localparam int BAD_FCS = 1;
  localparam int RX_ERROR = 2;
  localparam int LINK_DROP = 3;
  localparam int CLOCK_STOP = 4;

  localparam int EXACT = 0;
  localparam int TRUNCATED = 1;
  localparam int MAY_LOSE = 2;
  localparam int MAY_DROP = 3;

  logic       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_rxd, rgmii_txd;
  logic       rx_valid, rx_ready, rx_backlog, tx_valid, tx_ready, link_up;
  rx_beat_t   rx_beat;
  tx_beat_t   tx_beat;
  logic       backlog_high = 1'b0;
  logic [1:0] tx_strobe;

  rgmii_phy_model phy (
    .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
    .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd));

  gw_mac #(.PORT(PORT)) dut (
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .tx_clk(tx_clk), .tx_rst(tx_rst), .scan_clk(scan_clk), .scan_rst(scan_rst),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_beat(rx_beat), .rx_backlog(rx_backlog),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_beat(tx_beat),
    .backlog_high(backlog_high), .link_up(link_up), .tx_strobe(tx_strobe));

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%t lane %0d: %s", $realtime, PORT, message);
  endtask

  // frame building
  logic [7:0] frame[$];

  function automatic logic [31:0] crc_of_frame(input int length);
    logic [31:0] crc;
    logic [7:0]  value;
    crc = '1;
    for (int i = 0; i < length; i++) begin
      value = frame[i];
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ ((crc[0] ^ value[b]) ? 32'hEDB88320 : 32'h0);
    end
    return ~crc;
  endfunction

  task automatic build_frame(input int length, input logic bad_fcs);
    logic [31:0] fcs;
    frame.delete();
    for (int i = 0; i < length - 4; i++) frame.push_back(8'($urandom));
    fcs = crc_of_frame(length - 4);
    if (bad_fcs) fcs = fcs ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
  endtask

  // receive expectations
  logic [7:0] rx_expected[$];
  int         rx_expected_length[$];
  logic [3:0] rx_expected_flags[$];     // fcs_bad, runt, oversize, truncated
  int         rx_expected_mode[$];
  int         rx_frames_good = 0;
  int         rx_frames_truncated = 0;
  int         rx_frames_cut = 0;
  int         rx_frames_lost = 0;
  int         rx_frames_dropped = 0;
  realtime    rx_latency_min = 1.0e9;
  realtime    rx_latency_max = 0.0;

  task automatic expect_rx(input int length, input logic [3:0] flags, input int mode);
    for (int i = 0; i < length; i++) rx_expected.push_back(frame[i]);
    rx_expected_length.push_back(length);
    rx_expected_flags.push_back(flags);
    rx_expected_mode.push_back(mode);
  endtask

  int clock_stop_ns = 3000;

  // kind GOOD, BAD_FCS, RX_ERROR, LINK_DROP or CLOCK_STOP; where is the byte
  // of RX_ER, or the bytes sent before the link drops or the clock stops
  task automatic send_rx(input int length, input int kind, input int where, input int gap,
                         input int mode);
    logic [3:0] flags;
    int sent;
    build_frame(length, kind == BAD_FCS);
    sent = kind == LINK_DROP || kind == CLOCK_STOP ? where : length;
    for (int i = 0; i < 7; i++) phy.line.push_back(phy.cycle_symbol(1'b1, 1'b0, 8'h55));
    phy.line.push_back(phy.cycle_symbol(1'b1, 1'b0, 8'hD5));
    for (int i = 0; i < sent; i++)
      phy.line.push_back(phy.cycle_symbol(1'b1, kind == RX_ERROR && i == where, frame[i]));
    if (kind == LINK_DROP) phy.link_down();
    if (kind == CLOCK_STOP) phy.stop_clock(clock_stop_ns);
    phy.push_idle(gap);

    flags = {kind == BAD_FCS || kind == RX_ERROR, length < 64, length > 1522, 1'b0};
    if (kind == LINK_DROP || kind == CLOCK_STOP) expect_rx(sent, 4'b0001, TRUNCATED);
    else expect_rx(length, flags, mode);
  endtask

  // parser model; frame_pause_max adds a pause of up to that many clocks after
  // the first and the last beat of every frame, where the parser waits for its
  // flow lookup and its frame end to be taken
  int       stall_cycles = 0;
  int       ready_percent = 90;
  int       frame_pause_max = 0;
  int       pause_left = 0;
  logic [7:0] received[$];
  logic     receiving = 1'b0;
  rx_beat_t last_beat;

  // With first_wait set the model follows the parser's rule at a frame's
  // first beat: it waits up to first_wait clocks, as for its flow table, and
  // drops the frame whole if rx_backlog rises meanwhile. Dropped beats are
  // read at one a clock.
  int   first_wait = 0;
  int   wait_left = 0;
  logic between = 1'b1;
  logic dropping = 1'b0;
  logic admitted = 1'b0;

  always @(posedge scan_clk) begin
    logic next_between, next_dropping, next_admitted;
    if (stall_cycles > 0) stall_cycles--;
    if (pause_left > 0) pause_left--;
    else if (frame_pause_max > 0 && rx_valid && rx_ready && (rx_beat.first || rx_beat.last))
      pause_left = 1 + $urandom % frame_pause_max;

    next_between = between;
    next_dropping = dropping;
    next_admitted = admitted;
    if (rx_valid && rx_ready) begin
      next_between = rx_beat.last;
      next_admitted = 1'b0;
      if (rx_beat.last) next_dropping = 1'b0;
    end else if (first_wait > 0 && between && !dropping && !admitted && rx_valid && rx_beat.first) begin
      if (wait_left == 0) begin
        wait_left = $urandom_range(1, first_wait);
      end else if (rx_backlog) begin
        wait_left = 0;
        next_dropping = 1'b1;
      end else begin
        wait_left--;
        if (wait_left == 0) next_admitted = 1'b1;
      end
    end
    if (scan_rst) begin
      wait_left = 0;
      next_between = 1'b1;
      next_dropping = 1'b0;
      next_admitted = 1'b0;
    end
    between <= next_between;
    dropping <= next_dropping;
    admitted <= next_admitted;
    rx_ready <= stall_cycles == 0 && pause_left == 0
                && (first_wait == 0 || !next_between || next_dropping || next_admitted)
                && (next_dropping || ($urandom % 100) < ready_percent);
  end

  // receive FIFO level as the writer sees it, and the words really held, which
  // must never exceed the places
  localparam int FIFO_PLACES = 64;

  int         fifo_peak = 0;
  logic [6:0] fifo_held;

  assign fifo_held = dut.rx_fifo.wr_bin - dut.rx_fifo.rd_bin;

  initial
    if ($bits(dut.rx_wr_level) != $clog2(FIFO_PLACES) + 1)
      $fatal(1, "receive FIFO level of %0d bits, %0d places expected", $bits(dut.rx_wr_level), FIFO_PLACES);

  always @(posedge rgmii_rxc) begin
    if (int'(dut.rx_wr_level) > fifo_peak) fifo_peak = int'(dut.rx_wr_level);
    if (!dut.rx_rst && !scan_rst && !dut.scan_rst_rx && !dut.rx_fifo.rd_down && !dut.rx_fifo.wr_down
        && int'(fifo_held) > FIFO_PLACES)
      fail($sformatf("receive FIFO holds %0d words", fifo_held));
  end

  // rx_backlog follows the words waiting, within the lag of the pointer
  // crossing and its register
  localparam int BACKLOG = 32;

  always @(posedge scan_clk)
    if (!scan_rst && !dut.scan_rst_rx && !dut.rx_rst && !dut.rx_fifo.wr_down && !dut.rx_fifo.rd_down) begin
      if (rx_backlog && int'(fifo_held) < BACKLOG - 1)
        fail($sformatf("rx_backlog high with %0d words waiting", fifo_held));
      if (!rx_backlog && int'(fifo_held) > BACKLOG + 5)
        fail($sformatf("rx_backlog low with %0d words waiting", fifo_held));
    end

  // link_up must fall within a bounded time once the receive clock stops
  logic rxc_seen = 1'b0;
  logic rxc_seen_sync = 1'b0;
  logic rxc_seen_last = 1'b0;
  int   scan_cycles_without_rxc = 0;

  always @(posedge rgmii_rxc) rxc_seen <= !rxc_seen;

  always @(posedge scan_clk) begin
    rxc_seen_sync <= rxc_seen;
    rxc_seen_last <= rxc_seen_sync;
    if (rxc_seen_sync != rxc_seen_last) scan_cycles_without_rxc = 0;
    else scan_cycles_without_rxc++;
    // detection takes 64 scan clocks, and 200 leaves room for the synchronizers
    if (!scan_rst && scan_cycles_without_rxc == 200 && link_up === 1'b1)
      fail("link_up still high 200 scan clocks after the receive clock stopped");
  end

  function automatic logic prefix_matches(input int count);
    for (int i = 0; i < count; i++)
      if (received[i] !== rx_expected[i]) return 1'b0;
    return 1'b1;
  endfunction

  // the time from the end of the frame's last byte at the pins to its last beat
  task automatic drop_expected;
    if (phy.frame_ends.size() != 0) void'(phy.frame_ends.pop_front());
    for (int i = 0; i < rx_expected_length[0]; i++) void'(rx_expected.pop_front());
    void'(rx_expected_length.pop_front());
    void'(rx_expected_flags.pop_front());
    void'(rx_expected_mode.pop_front());
  endtask

  task automatic check_rx_frame;
    logic [3:0] flags;
    int         expected_length, kept;
    logic       whole, cut, space_cut;
    flags = {last_beat.fcs_bad, last_beat.runt, last_beat.oversize, last_beat.truncated};
    forever begin
      if (rx_expected_length.size() == 0) begin
        fail($sformatf("unexpected frame of %0d bytes, flags %b", received.size(), flags));
        return;
      end
      expected_length = rx_expected_length[0];
      kept = expected_length > MAX_FRAME ? MAX_FRAME : expected_length;
      whole = received.size() == kept && flags == rx_expected_flags[0] && prefix_matches(kept);
      cut = flags[0] && received.size() <= expected_length && prefix_matches(received.size());
      space_cut = last_beat.keep == 2'b00 && flags == 4'b1000 && received.size() < expected_length
                  && prefix_matches(received.size());
      if (rx_expected_mode[0] == EXACT && !whole)
        fail($sformatf("frame of %0d bytes with flags %b, expected %0d bytes with flags %b",
                       received.size(), flags, kept, rx_expected_flags[0]));
      if (rx_expected_mode[0] == TRUNCATED && !cut)
        fail($sformatf("frame of %0d bytes with flags %b, expected a truncated prefix of %0d",
                       received.size(), flags, expected_length));
      if (rx_expected_mode[0] == MAY_DROP && !whole)
        fail($sformatf("frame of %0d bytes with flags %b, expected %0d bytes whole or dropped",
                       received.size(), flags, kept));
      if (rx_expected_mode[0] == MAY_LOSE && space_cut) begin
        rx_frames_cut++;
        drop_expected();
        return;
      end
      if (rx_expected_mode[0] != MAY_LOSE || whole || cut) begin
        if (cut) rx_frames_truncated++;
        else rx_frames_good++;
        if (whole && rx_expected_mode[0] == EXACT && phy.frame_ends.size() != 0) begin
          if ($realtime - phy.frame_ends[0] < rx_latency_min) rx_latency_min = $realtime - phy.frame_ends[0];
          if ($realtime - phy.frame_ends[0] > rx_latency_max) rx_latency_max = $realtime - phy.frame_ends[0];
        end
        drop_expected();
        return;
      end
      rx_frames_lost++;
      drop_expected();
    end
  endtask

  always @(posedge scan_rst) begin
    receiving = 1'b0;
    received.delete();
  end

  // a frame that the model drops at its first beat leaves its expectation
  always @(posedge scan_clk)
    if (rx_valid && rx_ready && dropping) begin
      if (rx_expected_length.size() == 0 || rx_expected_mode[0] != MAY_DROP)
        fail("frame dropped that must arrive");
      if (rx_beat.last) begin
        rx_frames_dropped++;
        if (rx_expected_length.size() != 0) drop_expected();
      end
    end else if (rx_valid && rx_ready) begin
      if (rx_beat.first) begin
        if (receiving) fail("first beat inside a frame");
        receiving = 1'b1;
        received.delete();
      end else if (!receiving) fail("beat outside a frame");
      if (!rx_beat.last && rx_beat.keep != 2'b11) fail("partial beat before the last");
      if (rx_beat.keep[0]) received.push_back(rx_beat.data[7:0]);
      if (rx_beat.keep[1]) received.push_back(rx_beat.data[15:8]);
      if (rx_beat.keep == 2'b10) fail("keep 2'b10");
      if (rx_beat.keep == 2'b00 && !rx_beat.truncated && !(rx_beat.last && rx_beat.fcs_bad))
        fail("empty beat in a whole frame");
      if (rx_beat.last) begin
        receiving = 1'b0;
        last_beat = rx_beat;
        check_rx_frame();
      end
    end

  // transmit writer, one beat a scan clock once a frame is queued; a frame can
  // end with an empty beat, and the writer can pause once inside a frame
  logic [7:0] tx_source[$];
  int         tx_source_length[$];
  logic       tx_source_empty_end[$];
  int         tx_offset = 0;
  int         tx_started = 0;
  int         tx_pause_offset = -1;
  int         tx_pause_cycles = 0;
  int         tx_pause_left = 0;
  realtime    tx_accepted[$];
  realtime    tx_latency_min = 1.0e9;
  logic [7:0] tx_expected[$];
  int         tx_expected_length[$];
  int         tx_expected_mode[$];

  task automatic send_tx(input int length, input int mode);
    send_tx_ending(length, mode, 1'b0);
  endtask

  task automatic send_tx_ending(input int length, input int mode, input logic empty_end);
    build_frame(length, 1'b0);
    for (int i = 0; i < length; i++) begin
      tx_source.push_back(frame[i]);
      tx_expected.push_back(frame[i]);
    end
    tx_source_length.push_back(length);
    tx_source_empty_end.push_back(empty_end && length % 2 == 0);
    tx_expected_length.push_back(length);
    tx_expected_mode.push_back(mode);
  endtask

  always @(posedge scan_clk) begin
    if (tx_valid && tx_ready) begin
      if (tx_offset == 0) begin
        tx_started++;
        tx_accepted.push_back($realtime);
      end
      tx_offset += 2;
      if (tx_beat.keep[0]) void'(tx_source.pop_front());
      if (tx_beat.keep[1]) void'(tx_source.pop_front());
      if (tx_beat.last) begin
        tx_offset = 0;
        void'(tx_source_length.pop_front());
        void'(tx_source_empty_end.pop_front());
      end else if (tx_offset == tx_pause_offset) begin
        tx_pause_left = tx_pause_cycles;
        tx_pause_offset = -1;
      end
    end
    tx_valid <= 1'b0;
    tx_beat <= '0;
    if (tx_pause_left > 0) tx_pause_left--;
    else if (tx_source_length.size() != 0) begin : next_beat
      int left;
      left = tx_source_length[0] - tx_offset;
      tx_valid <= 1'b1;
      tx_beat.data <= {left > 1 ? tx_source[1] : 8'h00, left > 0 ? tx_source[0] : 8'h00};
      tx_beat.keep <= left > 1 ? 2'b11 : left == 1 ? 2'b01 : 2'b00;
      tx_beat.last <= left <= 0 || left == 1 || (left == 2 && !tx_source_empty_end[0]);
    end
  end

  // transmit checker
  int tx_frames_good = 0;
  int tx_frames_lost = 0;
  int tx_min_gap = 1000;
  int tx_gap_floor = 12;
  int tx_sent_strobes = 0;
  int tx_lost_strobes = 0;
  logic [7:0] wire_bytes[$];

  always @(posedge tx_clk) begin
    if (tx_strobe[0]) tx_sent_strobes++;
    if (tx_strobe[1]) tx_lost_strobes++;
  end

  always @(posedge scan_clk)
    if (phy.tx_lengths.size() != 0) begin : wire_frame
      int   length, gap, expected_length;
      logic [1:0] flags;
      logic whole, cut, done;
      length = phy.tx_lengths.pop_front();
      // first beat taken to first preamble bit at the pins, for frames that
      // found the line idle
      if (tx_accepted.size() != 0 && phy.tx_starts.size() != 0
          && phy.tx_starts[0] - tx_accepted[0] < tx_latency_min)
        tx_latency_min = phy.tx_starts[0] - tx_accepted[0];
      if (tx_accepted.size() != 0) void'(tx_accepted.pop_front());
      if (phy.tx_starts.size() != 0) void'(phy.tx_starts.pop_front());
      gap = phy.tx_gaps.pop_front();
      flags = phy.tx_flags.pop_front();
      wire_bytes.delete();
      for (int i = 0; i < length; i++) wire_bytes.push_back(phy.tx_bytes.pop_front());
      if (gap < tx_gap_floor) fail($sformatf("inter-frame gap of %0d bytes", gap));
      if (gap < tx_min_gap) tx_min_gap = gap;
      forever begin
        if (tx_expected_length.size() == 0) begin
          fail($sformatf("unexpected transmit frame of %0d bytes", length));
          disable wire_frame;
        end
        expected_length = tx_expected_length[0];
        whole = flags == 2'b00 && length == expected_length;
        cut = length <= expected_length;
        for (int i = 0; i < length && i < expected_length; i++)
          if (wire_bytes[i] !== tx_expected[i]) begin
            whole = 1'b0;
            cut = 1'b0;
          end
        if (tx_expected_mode[0] == EXACT && !whole)
          fail($sformatf("transmit frame of %0d bytes, flags %b, expected %0d bytes",
                         length, flags, expected_length));
        if (whole) tx_frames_good++;
        else tx_frames_lost++;
        done = tx_expected_mode[0] == EXACT || whole || cut;
        for (int i = 0; i < expected_length; i++) void'(tx_expected.pop_front());
        void'(tx_expected_length.pop_front());
        void'(tx_expected_mode.pop_front());
        if (done) disable wire_frame;
      end
    end

  // link
  int link_drops = 0;

  always @(negedge link_up) if (!scan_rst) link_drops++;

endmodule
