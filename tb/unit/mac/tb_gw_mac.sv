`timescale 1ns / 1fs

module tb_gw_mac;

  localparam int GOOD = 0;
  localparam int BAD_FCS = 1;
  localparam int RX_ERROR = 2;
  localparam int LINK_DROP = 3;
  localparam int CLOCK_STOP = 4;

  localparam int EXACT = 0;
  localparam int MAY_LOSE = 2;
  localparam int MAY_DROP = 3;

  // receive FIFO: the highest level that the writer can see while the parser
  // takes every beat, and the level up to which data beats are written
  localparam int READY_LEVEL = 4;
  localparam int DATA_LIMIT = 60;

  // the level that the writer may see while a parser that waits at first
  // beats drops frames on rx_backlog: 32 waiting, the crossing's lag and the
  // beats in the output registers
  localparam int DROP_LEVEL = 40;

  logic tx_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic tx_rst = 1'b1;
  logic scan_rst = 1'b1;

  always #4.0 tx_clk = !tx_clk;
  always #6.25 scan_clk = !scan_clk;

  mac_lane #(.PORT(0), .SEED(11)) lane0 (
    .tx_clk(tx_clk), .tx_rst(tx_rst), .scan_clk(scan_clk), .scan_rst(scan_rst));
  mac_lane #(.PORT(1), .SEED(23)) lane1 (
    .tx_clk(tx_clk), .tx_rst(tx_rst), .scan_clk(scan_clk), .scan_rst(scan_rst));

  int failures = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      failures++;
      $display("%t check failed: %s", $realtime, message);
    end
  endtask

  task automatic wait_scan(input int cycles);
    repeat (cycles) @(posedge scan_clk);
  endtask

  task automatic wait_link(input logic up, input int limit_us);
    int waited;
    waited = 0;
    while (lane0.link_up !== up && waited < limit_us * 80) begin
      @(posedge scan_clk);
      waited++;
    end
    check(lane0.link_up === up, $sformatf("lane 0 link_up did not reach %b", up));
  endtask

  // every queued symbol played, every frame written and read, then a margin
  task automatic settle;
    int waited;
    waited = 0;
    while ((lane0.phy.line.size() != 0 || lane1.phy.line.size() != 0
            || lane0.tx_source_length.size() != 0 || lane1.tx_source_length.size() != 0)
           && waited < 400000) begin
      @(posedge scan_clk);
      waited++;
    end
    wait_scan(800);
    check(lane0.rx_expected_length.size() == 0,
          $sformatf("lane 0: %0d frames not received", lane0.rx_expected_length.size()));
    check(lane1.rx_expected_length.size() == 0,
          $sformatf("lane 1: %0d frames not received", lane1.rx_expected_length.size()));
    check(lane0.tx_expected_length.size() == 0,
          $sformatf("lane 0: %0d frames not sent", lane0.tx_expected_length.size()));
    check(lane1.tx_expected_length.size() == 0,
          $sformatf("lane 1: %0d frames not sent", lane1.tx_expected_length.size()));
  endtask

  task automatic background(input int frames);
    for (int i = 0; i < frames; i++) begin
      lane1.send_rx(64 + 97 * (i % 15), GOOD, 0, 12, EXACT);
      lane1.send_tx(64 + 89 * (i % 17), EXACT);
    end
  endtask

  int truncated_before, lost_before, drops_before, cut_before, good_before, dropped_before;
  int sent_before, whole_before, whole;
  realtime link_fall, link_return, resume_time;

  // A transmit reset that lands offset ns from the end of a frame at the
  // pins, 3 ns after a tx_clk edge. The frame is on the wire whole and counted
  // sent, or cut and counted lost, never both or neither.
  int cut_steps, whole_steps, latest_cut;

  task automatic reset_near_end(input int length, input logic empty_end, input int offset);
    int good_before, cut_before, sent_before, lost_strobes_before, waited;
    logic whole, cut;
    string ending, seen;
    good_before = lane0.tx_frames_good;
    cut_before = lane0.tx_frames_lost;
    sent_before = lane0.tx_sent_strobes;
    lost_strobes_before = lane0.tx_lost_strobes;
    lane0.send_tx_ending(length, MAY_LOSE, empty_end);
    @(posedge lane0.rgmii_tx_ctl);
    #((8 + length) * 8.0 + offset + 3.0);
    tx_rst = 1'b1;
    repeat (80) @(posedge tx_clk);
    tx_rst <= 1'b0;
    waited = 0;
    while (lane0.tx_expected_length.size() != 0 && waited < 1000) begin
      @(posedge scan_clk);
      waited++;
    end
    wait_scan(100);
    whole = lane0.tx_frames_good == good_before + 1 && lane0.tx_frames_lost == cut_before;
    cut = lane0.tx_frames_lost == cut_before + 1 && lane0.tx_frames_good == good_before;
    check(whole || cut, $sformatf("%0d-byte frame, reset %0d ns from its end: no frame seen on the wire",
                                  length, offset));
    ending = empty_end ? " with an empty last beat" : "";
    seen = whole ? "whole" : "cut";
    check(lane0.tx_sent_strobes - sent_before == (whole ? 1 : 0)
          && lane0.tx_lost_strobes - lost_strobes_before == (cut ? 1 : 0),
          $sformatf("%0d-byte frame%s, reset %0d ns from its end: %s on the wire, %0d sent and %0d lost strobes",
                    length, ending, offset, seen,
                    lane0.tx_sent_strobes - sent_before, lane0.tx_lost_strobes - lost_strobes_before));
    if (cut) begin
      cut_steps++;
      if (offset > latest_cut) latest_cut = offset;
    end else whole_steps++;
  endtask

  task automatic wait_clock_stopped(input int limit_us);
    int waited;
    waited = 0;
    while (!lane0.phy.clock_stopped && waited < limit_us * 80) begin
      @(posedge scan_clk);
      waited++;
    end
    check(lane0.phy.clock_stopped, "lane 0 receive clock never stopped");
  endtask

  task automatic wait_truncated(input int count, input int limit_us);
    int waited;
    waited = 0;
    while (lane0.rx_frames_truncated < count && waited < limit_us * 80) begin
      @(posedge scan_clk);
      waited++;
    end
  endtask

  initial begin : scenario
    lane0.phy.ppm = 200.0;
    lane1.phy.ppm = -200.0;

    repeat (100) @(posedge tx_clk);
    tx_rst <= 1'b0;
    repeat (100) @(posedge scan_clk);
    scan_rst <= 1'b0;
    wait_link(1'b1, 20);
    wait_scan(100);
    check(lane1.link_up === 1'b1, "lane 1 link_up");

    $display("%t minimum gap, 64 and 1,518 bytes, +200 and -200 ppm", $realtime);
    for (int i = 0; i < 40; i++) begin
      lane0.send_rx(64, GOOD, 0, 12, EXACT);
      lane1.send_rx(64, GOOD, 0, 12, EXACT);
      lane0.send_tx(64, EXACT);
      lane1.send_tx(64, EXACT);
    end
    for (int i = 0; i < 6; i++) begin
      lane0.send_rx(1518, GOOD, 0, 12, EXACT);
      lane1.send_rx(1518, GOOD, 0, 12, EXACT);
      lane0.send_tx(1518, EXACT);
      lane1.send_tx(1518, EXACT);
    end
    settle();
    check(lane0.tx_min_gap == 12, $sformatf("lane 0 smallest gap %0d", lane0.tx_min_gap));
    check(lane1.tx_min_gap == 12, $sformatf("lane 1 smallest gap %0d", lane1.tx_min_gap));

    $display("%t odd lengths, FCS errors, RX_ER, runt, oversize, cut", $realtime);
    lane0.phy.ppm = -200.0;
    lane1.phy.ppm = 200.0;
    lane0.send_rx(65, GOOD, 0, 12, EXACT);
    lane0.send_rx(1517, GOOD, 0, 12, EXACT);
    lane0.send_rx(100, BAD_FCS, 0, 12, EXACT);
    lane0.send_rx(200, RX_ERROR, 50, 12, EXACT);
    lane0.send_rx(60, GOOD, 0, 12, EXACT);
    lane0.send_rx(9, BAD_FCS, 0, 12, EXACT);
    lane0.send_rx(1522, GOOD, 0, 12, EXACT);
    lane0.send_rx(1523, GOOD, 0, 12, EXACT);
    lane0.send_rx(1536, GOOD, 0, 12, EXACT);
    lane0.send_rx(1601, GOOD, 0, 12, EXACT);
    lane0.send_rx(64, GOOD, 0, 12, EXACT);
    lane0.send_tx(65, EXACT);
    lane0.send_tx(67, EXACT);
    lane0.send_tx(1517, EXACT);
    background(10);
    settle();

    $display("%t gap shortened while backlog_high", $realtime);
    lane0.backlog_high = 1'b1;
    lane0.tx_gap_floor = 8;
    wait_scan(20);
    lane0.tx_min_gap = 1000;
    for (int i = 0; i < 20; i++) lane0.send_tx(64 + 3 * i, EXACT);
    settle();
    check(lane0.tx_min_gap == 8, $sformatf("lane 0 smallest gap %0d with backlog", lane0.tx_min_gap));
    lane0.backlog_high = 1'b0;
    wait_scan(20);
    lane0.tx_gap_floor = 12;
    lane0.tx_min_gap = 1000;
    for (int i = 0; i < 10; i++) lane0.send_tx(64, EXACT);
    settle();
    check(lane0.tx_min_gap == 12, $sformatf("lane 0 smallest gap %0d after backlog", lane0.tx_min_gap));

    $display("%t link drop inside a frame", $realtime);
    drops_before = lane0.link_drops;
    truncated_before = lane0.rx_frames_truncated;
    background(12);
    lane0.send_rx(300, LINK_DROP, 101, 12, EXACT);
    lane0.phy.push_idle(250);
    wait_link(1'b0, 10);
    lane0.phy.link_up();
    wait_link(1'b1, 20);
    for (int i = 0; i < 4; i++) lane0.send_rx(64 + i, GOOD, 0, 12, EXACT);
    settle();
    check(lane0.link_drops == drops_before + 1, "lane 0 link drop seen once");
    check(lane0.rx_frames_truncated == truncated_before + 1, "lane 0 truncated frame after link drop");

    $display("%t receive clock stops inside a frame", $realtime);
    drops_before = lane0.link_drops;
    truncated_before = lane0.rx_frames_truncated;
    background(12);
    lane0.send_rx(1000, CLOCK_STOP, 300, 12, EXACT);
    wait_link(1'b0, 10);
    wait_link(1'b1, 30);
    for (int i = 0; i < 4; i++) lane0.send_rx(1518, GOOD, 0, 12, EXACT);
    settle();
    check(lane0.link_drops == drops_before + 1, "lane 0 clock loss seen once");
    check(lane0.rx_frames_truncated == truncated_before + 1, "lane 0 truncated frame after clock loss");

    $display("%t receive clock stops inside a frame while the parser stalls", $realtime);
    drops_before = lane0.link_drops;
    truncated_before = lane0.rx_frames_truncated;
    background(12);
    lane0.stall_cycles = 1000000;
    lane0.clock_stop_ns = 0;
    lane0.send_rx(64, GOOD, 0, 12, EXACT);
    lane0.send_rx(36, GOOD, 0, 12, EXACT);
    lane0.send_rx(1000, CLOCK_STOP, 13, 12, EXACT);
    lane0.clock_stop_ns = 3000;
    wait_clock_stopped(20);

    // detection takes 64 scan clocks after the heartbeat bit last toggled,
    // which is up to 24 ns before the stop, plus synchronizer and registers
    while (lane0.link_up === 1'b1 && $realtime - lane0.phy.clock_stop_time < 2000.0)
      @(posedge scan_clk);
    link_fall = $realtime - lane0.phy.clock_stop_time;
    $display("%t link_up fell %0.1f ns after the receive clock stopped", $realtime, link_fall);
    check(lane0.link_up === 1'b0 && link_fall <= 900.0,
          $sformatf("lane 0 link_up took %0.1f ns to fall after the clock stopped", link_fall));
    check(lane0.dut.rx_rd_empty === 1'b0 && lane0.rx_valid === 1'b1,
          "lane 0 receive FIFO already empty when link_up fell");
    check(lane0.rx_frames_truncated == truncated_before, "lane 0 frame closed before the parser resumed");
    wait_scan(160);
    check(lane0.link_up === 1'b0, "lane 0 link_up returned while the clock is stopped");

    lane0.stall_cycles = 0;
    wait_truncated(truncated_before + 1, 30);
    check(lane0.rx_frames_truncated == truncated_before + 1, "lane 0 cut frame not ended truncated");
    check(lane0.rx_expected_length.size() == 0,
          $sformatf("lane 0: %0d frames before the cut not received", lane0.rx_expected_length.size()));
    check(lane0.last_beat.keep == 2'b00 && lane0.last_beat.truncated
          && !lane0.last_beat.fcs_bad && !lane0.last_beat.runt && !lane0.last_beat.oversize,
          $sformatf("lane 0 cut frame ended with keep %b, flags %b", lane0.last_beat.keep,
                    lane0.last_beat[3:0]));
    wait_scan(400);
    check(lane0.link_up === 1'b0, "lane 0 link_up returned while the clock is stopped");
    check(lane0.rx_valid === 1'b0, "lane 0 beat after the cut frame while the clock is stopped");

    lane0.phy.resume_clock();
    resume_time = $realtime;
    wait_link(1'b1, 30);
    link_return = $realtime - resume_time;
    $display("%t link_up returned %0.1f ns after the receive clock", $realtime, link_return);
    check(link_return >= 1024 * 8.0 / (1.0 + lane0.phy.ppm * 1.0e-6),
          $sformatf("lane 0 link_up returned %0.1f ns after the clock, before 1,024 clocks", link_return));
    lane0.send_rx(64, GOOD, 0, 12, EXACT);
    lane0.send_rx(1518, GOOD, 0, 12, EXACT);
    lane0.send_rx(65, GOOD, 0, 12, EXACT);
    settle();
    check(lane0.link_drops == drops_before + 1, "lane 0 clock loss with stalled parser seen once");
    check(lane0.rx_frames_truncated == truncated_before + 1,
          "lane 0 one truncated frame after clock loss with stalled parser");

    $display("%t receive clock returns before the stalled parser has read the FIFO", $realtime);
    drops_before = lane0.link_drops;
    truncated_before = lane0.rx_frames_truncated;
    background(12);
    lane0.stall_cycles = 1000000;
    lane0.clock_stop_ns = 0;
    lane0.send_rx(64, GOOD, 0, 12, EXACT);
    lane0.send_rx(38, GOOD, 0, 12, EXACT);
    lane0.send_rx(900, CLOCK_STOP, 11, 12, EXACT);
    lane0.clock_stop_ns = 3000;
    wait_clock_stopped(20);
    wait_link(1'b0, 2);
    wait_scan(80);
    lane0.phy.resume_clock();
    resume_time = $realtime;
    wait_scan(160);
    check(lane0.link_up === 1'b0, "lane 0 link_up returned at once with the parser stalled");
    check(lane0.rx_frames_truncated == truncated_before, "lane 0 frame closed before the parser resumed");

    lane0.stall_cycles = 0;
    wait_link(1'b1, 30);
    link_return = $realtime - resume_time;
    $display("%t link_up returned %0.1f ns after the receive clock", $realtime, link_return);
    check(link_return >= 1024 * 8.0 / (1.0 + lane0.phy.ppm * 1.0e-6),
          $sformatf("lane 0 link_up returned %0.1f ns after the clock, before 1,024 clocks", link_return));
    check(lane0.rx_frames_truncated == truncated_before + 1, "lane 0 cut frame not ended truncated");
    check(lane0.rx_expected_length.size() == 0,
          $sformatf("lane 0: %0d frames before the cut not received", lane0.rx_expected_length.size()));
    lane0.send_rx(64, GOOD, 0, 12, EXACT);
    lane0.send_rx(1518, GOOD, 0, 12, EXACT);
    settle();
    check(lane0.link_drops == drops_before + 1, "lane 0 clock loss seen once when the clock returns first");

    $display("%t in-band status reports 100 Mb/s", $realtime);
    drops_before = lane0.link_drops;
    lane0.phy.set_speed(2'b01);
    wait_link(1'b0, 10);
    lane0.phy.set_speed(2'b10);
    wait_link(1'b1, 20);
    lane0.send_rx(64, GOOD, 0, 12, EXACT);
    settle();
    check(lane0.link_drops == drops_before + 1, "lane 0 speed change seen once");

    $display("%t back-to-back frames of 1,522 and 1,536 bytes at +200 ppm, parser always ready", $realtime);
    lane0.phy.ppm = 200.0;
    lane0.ready_percent = 100;
    wait_scan(20);
    lane0.fifo_peak = 0;
    for (int i = 0; i < 8; i++) lane0.send_rx(i % 2 == 0 ? 1522 : 1536, GOOD, 0, 12, EXACT);
    settle();
    $display("%t receive FIFO level at most %0d", $realtime, lane0.fifo_peak);
    check(lane0.fifo_peak <= READY_LEVEL,
          $sformatf("lane 0 receive FIFO level reached %0d with the parser always ready", lane0.fifo_peak));

    $display("%t back-to-back frames of 1,522 and 1,536 bytes, parser pausing at every frame", $realtime);
    lane0.ready_percent = 90;
    lane0.frame_pause_max = 32;
    lane0.fifo_peak = 0;
    for (int i = 0; i < 16; i++) lane0.send_rx(i % 2 == 0 ? 1522 : 1536, GOOD, 0, 12, EXACT);
    settle();
    lane0.frame_pause_max = 0;
    $display("%t receive FIFO level at most %0d", $realtime, lane0.fifo_peak);
    check(lane0.fifo_peak > READY_LEVEL && lane0.fifo_peak <= DATA_LIMIT,
          $sformatf("lane 0 receive FIFO level reached %0d with a pausing parser", lane0.fifo_peak));

    $display("%t parser stalls of 0.7 us and 2 us", $realtime);
    lane0.ready_percent = 100;
    for (int i = 0; i < 4; i++) lane0.send_rx(1536, GOOD, 0, 12, EXACT);
    wait_scan(1000);
    lane0.fifo_peak = 0;
    lane0.stall_cycles = 56;
    settle();
    $display("%t receive FIFO level at most %0d", $realtime, lane0.fifo_peak);
    check(lane0.fifo_peak <= DATA_LIMIT, $sformatf("lane 0 receive FIFO level %0d after 0.7 us", lane0.fifo_peak));
    lane0.ready_percent = 90;
    truncated_before = lane0.rx_frames_truncated;
    lost_before = lane0.rx_frames_lost;
    cut_before = lane0.rx_frames_cut;
    lane0.fifo_peak = 0;
    for (int i = 0; i < 30; i++) lane0.send_rx(64 + 37 * i, GOOD, 0, 12, MAY_LOSE);
    wait_scan(200);
    lane0.stall_cycles = 160;
    settle();
    $display("%t receive FIFO level at most %0d, %0d frames cut, %0d lost", $realtime, lane0.fifo_peak,
             lane0.rx_frames_cut - cut_before, lane0.rx_frames_lost - lost_before);
    check(lane0.fifo_peak >= DATA_LIMIT, $sformatf("lane 0 receive FIFO level only %0d after 2 us", lane0.fifo_peak));
    check(lane0.rx_frames_cut + lane0.rx_frames_lost > cut_before + lost_before,
          "lane 0 overflow cut or dropped no frame");
    check(lane0.rx_frames_truncated == truncated_before, "lane 0 overflow ended a frame truncated");
    for (int i = 0; i < 4; i++) lane0.send_rx(1518, GOOD, 0, 12, EXACT);
    settle();

    $display("%t parser waits at first beats and drops frames on rx_backlog", $realtime);
    lane0.ready_percent = 100;
    lane0.first_wait = 100;
    lane0.fifo_peak = 0;
    truncated_before = lane0.rx_frames_truncated;
    cut_before = lane0.rx_frames_cut;
    good_before = lane0.rx_frames_good;
    dropped_before = lane0.rx_frames_dropped;
    background(12);
    for (int i = 0; i < 60; i++) lane0.send_rx(64 + 29 * (i % 23), GOOD, 0, 12, MAY_DROP);
    settle();
    lane0.first_wait = 0;
    $display("%t %0d frames taken, %0d dropped at their first beat, receive FIFO level at most %0d", $realtime,
             lane0.rx_frames_good - good_before, lane0.rx_frames_dropped - dropped_before, lane0.fifo_peak);
    check(lane0.rx_frames_dropped > dropped_before, "lane 0 dropped no frame at its first beat");
    check(lane0.rx_frames_good > good_before, "lane 0 took no frame while dropping");
    check(lane0.rx_frames_good - good_before + lane0.rx_frames_dropped - dropped_before == 60,
          "lane 0 frames taken and dropped do not add up");
    check(lane0.rx_frames_truncated == truncated_before && lane0.rx_frames_cut == cut_before,
          "lane 0 frame cut while the parser dropped at first beats");
    check(lane0.fifo_peak <= DROP_LEVEL,
          $sformatf("lane 0 receive FIFO level reached %0d while the parser dropped", lane0.fifo_peak));
    for (int i = 0; i < 4; i++) lane0.send_rx(1518, GOOD, 0, 12, EXACT);
    settle();

    $display("%t empty closing beats, and a writer pause that underruns", $realtime);
    for (int i = 0; i < 4; i++) lane0.send_tx_ending(64 + 2 * i, EXACT, 1'b1);
    settle();
    lane0.tx_pause_offset = 400;
    lane0.tx_pause_cycles = 200;
    lane0.send_tx(1000, MAY_LOSE);
    lane0.send_tx(1000, EXACT);
    settle();
    check(lane0.tx_frames_lost == 1, "lane 0 underrun lost one frame");
    check(lane0.tx_lost_strobes == 1, "lane 0 underrun counted once");

    $display("%t transmit reset with frames queued", $realtime);
    for (int i = 0; i < 6; i++) lane0.send_tx(1518, MAY_LOSE);
    for (int i = 0; i < 40; i++) lane1.send_tx(64, MAY_LOSE);
    wait_scan(1600);
    tx_rst <= 1'b1;
    repeat (100) @(posedge tx_clk);
    tx_rst <= 1'b0;
    settle();
    for (int i = 0; i < 3; i++) begin
      lane0.send_tx(64, EXACT);
      lane1.send_tx(64, EXACT);
    end
    settle();
    check(lane0.tx_frames_lost > 1, "lane 0 lost frames at the transmit reset");
    check(lane1.tx_frames_lost > 1, "lane 1 lost frames from its FIFO at the transmit reset");
    check(lane0.tx_lost_strobes == lane0.tx_frames_lost,
          $sformatf("lane 0 lost strobes %0d, frames lost %0d", lane0.tx_lost_strobes, lane0.tx_frames_lost));
    check(lane1.tx_lost_strobes == lane1.tx_frames_lost,
          $sformatf("lane 1 lost strobes %0d, frames lost %0d", lane1.tx_lost_strobes, lane1.tx_frames_lost));
    check(lane0.tx_sent_strobes == lane0.tx_frames_good,
          $sformatf("lane 0 sent strobes %0d, frames sent %0d", lane0.tx_sent_strobes, lane0.tx_frames_good));
    check(lane1.tx_sent_strobes == lane1.tx_frames_good,
          $sformatf("lane 1 sent strobes %0d, frames sent %0d", lane1.tx_sent_strobes, lane1.tx_frames_good));

    $display("%t transmit reset at each tx clock around a frame end", $realtime);
    cut_steps = 0;
    whole_steps = 0;
    latest_cut = -1000;
    for (int offset = -240; offset <= 232; offset += 8) reset_near_end(273, 1'b0, offset);
    $display("273 bytes: %0d resets cut the frame, %0d left it whole, latest cut %0d ns from the end",
             cut_steps, whole_steps, latest_cut);
    check(cut_steps > 0 && whole_steps > 0, "the resets did not reach both sides of the frame end");
    for (int offset = -80; offset <= 80; offset += 8) begin
      reset_near_end(274, 1'b0, offset);
      reset_near_end(274, 1'b1, offset);
    end
    settle();

    $display("%t scan reset with frames arriving", $realtime);
    for (int i = 0; i < 8; i++) begin
      lane0.send_rx(700, GOOD, 0, 12, MAY_LOSE);
      lane1.send_rx(500, GOOD, 0, 12, MAY_LOSE);
    end
    wait_scan(1000);
    scan_rst <= 1'b1;
    wait_scan(100);
    scan_rst <= 1'b0;
    settle();
    wait_link(1'b1, 20);
    check(lane1.link_up === 1'b1, "lane 1 link_up after scan reset");
    lane0.send_rx(64, GOOD, 0, 12, EXACT);
    lane1.send_rx(64, GOOD, 0, 12, EXACT);
    lane0.send_tx(64, EXACT);
    lane1.send_tx(64, EXACT);
    settle();

    $display("");
    $display("lane  rx whole  rx truncated  rx cut  rx lost  rx dropped  tx whole  tx lost  sent strobes  lost strobes  link drops");
    $display("   0  %8d  %12d  %6d  %7d  %10d  %8d  %7d  %12d  %12d  %10d", lane0.rx_frames_good,
             lane0.rx_frames_truncated, lane0.rx_frames_cut, lane0.rx_frames_lost, lane0.rx_frames_dropped,
             lane0.tx_frames_good, lane0.tx_frames_lost, lane0.tx_sent_strobes, lane0.tx_lost_strobes,
             lane0.link_drops);
    $display("   1  %8d  %12d  %6d  %7d  %10d  %8d  %7d  %12d  %12d  %10d", lane1.rx_frames_good,
             lane1.rx_frames_truncated, lane1.rx_frames_cut, lane1.rx_frames_lost, lane1.rx_frames_dropped,
             lane1.tx_frames_good, lane1.tx_frames_lost, lane1.tx_sent_strobes, lane1.tx_lost_strobes,
             lane1.link_drops);

    $display("receive latency, last byte at the pins to last beat: lane 0 %0.1f to %0.1f ns, lane 1 %0.1f to %0.1f ns",
             lane0.rx_latency_min, lane0.rx_latency_max, lane1.rx_latency_min, lane1.rx_latency_max);
    $display("transmit latency, first beat taken to first preamble bit: lane 0 %0.1f ns, lane 1 %0.1f ns",
             lane0.tx_latency_min, lane1.tx_latency_min);

    // tx_rst is asserted just after a tx_clk edge, counted from the one at
    // which TX_EN rises at the pins, so the frame ends 281 edges later
    $display("%t transmit reset in 8 ns steps around the end of a 273-byte frame", $realtime);
    for (int offset = -240; offset <= 232; offset += 8) begin
      sent_before = lane0.tx_sent_strobes;
      lost_before = lane0.tx_lost_strobes;
      whole_before = lane0.tx_frames_good;
      lane0.send_tx(273, MAY_LOSE);
      @(posedge lane0.rgmii_tx_ctl);
      repeat (8 + 273 + offset / 8) @(posedge tx_clk);
      tx_rst <= 1'b1;
      repeat (100) @(posedge tx_clk);
      tx_rst <= 1'b0;
      settle();
      whole = lane0.tx_frames_good - whole_before;
      check(lane0.tx_sent_strobes - sent_before == whole && lane0.tx_lost_strobes - lost_before == 1 - whole,
            $sformatf("tx_rst %0d ns from the frame end, %0d of 273 bytes on the wire, %0d sent and %0d lost strobes",
                      offset, lane0.wire_bytes.size(), lane0.tx_sent_strobes - sent_before,
                      lane0.tx_lost_strobes - lost_before));
    end

    check(lane1.link_drops == 0, "lane 1 link never dropped outside a scan reset");
    failures += lane0.errors + lane1.errors;
    if (failures == 0) $display("tb_gw_mac: PASS");
    else $display("tb_gw_mac: FAIL (%0d)", failures);
    $finish;
  end

  initial begin
    #4ms;
    $display("tb_gw_mac: FAIL (timeout)");
    $finish;
  end

endmodule
