`timescale 1ns / 1ps

module tb_reset_transmit;

  import gw_pkg::*;

  `include "reset_check.svh"

  logic clk25 = 1'b0;
  logic tx_clk = 1'b0;
  logic scan_clk = 1'b0;
  always #20 clk25 = !clk25;

  initial begin
    #1.3;
    forever #4 tx_clk = !tx_clk;
  end

  initial begin
    #2.9;
    forever #6.25 scan_clk = !scan_clk;
  end

  // reset controller and the synchronizers and copies of the top level
  logic       rst_n = 1'b0;
  logic [3:0] request = '0;
  logic [3:0] domain_reset;
  logic       tx_domain_reset;
  logic       long_hold = 1'b0;
  logic       scan_root, tx_root;
  logic [0:0] scan_rst, tx_rst;

  gw_reset_ctrl reset_ctrl (
    .clk25(clk25), .rst_n(rst_n), .locked(1'b1), .request(request), .domain_reset(domain_reset));

  assign tx_domain_reset = domain_reset[2] || long_hold;

  gw_reset_sync scan_reset_sync (.clk(scan_clk), .rst_in(domain_reset[0]), .rst_out(scan_root));
  gw_reset_sync tx_reset_sync (.clk(tx_clk), .rst_in(tx_domain_reset), .rst_out(tx_root));
  gw_reset_fanout #(.COPIES(1)) scan_copy (
    .clk(scan_clk), .rst_async(domain_reset[0]), .rst_root(scan_root), .rst(scan_rst));
  gw_reset_fanout #(.COPIES(1)) tx_copy (
    .clk(tx_clk), .rst_async(tx_domain_reset), .rst_root(tx_root), .rst(tx_rst));

  // the planted fault holds the transmit reset for 128 clk25 cycles
  always @(posedge domain_reset[2])
    if (planted("long_reset") && rst_n) begin
      long_hold = 1'b1;
      #5120;
      long_hold = 1'b0;
    end

  // verdict unit of pair A, lane 0 sent on port 1
  logic                    scan_active = 1'b0;
  logic [1:0]              copy_valid = '0;
  logic [1:0]              copy_ready;
  rx_beat_t [1:0]          copy_beat = '0;
  logic [1:0]              info_valid = '0;
  logic [1:0]              info_ready;
  frame_info_t [1:0]       info = '0;
  logic [1:0][1:0]         res_valid = '0;
  logic [1:0][1:0]         res_ready;
  result_beat_t [1:0][1:0] res_beat = '0;
  logic [1:0]              tx_valid;
  logic                    mac_ready;
  tx_beat_t [1:0]          tx_beat;
  logic [1:0]              backlog_high;
  logic [1:0]              block_valid, flag_valid;
  logic                    report_valid;
  logic [17:0]             count_strobe;

  gw_verdict #(.PAIR(0)) verdict (
    .clk(scan_clk), .rst(scan_rst[0]), .scan_active(scan_active),
    .flag_policy(2'b01), .deadline(8'd100),
    .copy_valid(copy_valid), .copy_ready(copy_ready), .copy_beat(copy_beat),
    .info_valid(info_valid), .info_ready(info_ready), .info(info),
    .res_valid(res_valid), .res_ready(res_ready), .res_beat(res_beat),
    .tx_valid(tx_valid), .tx_ready({1'b1, mac_ready}), .tx_beat(tx_beat),
    .backlog_high(backlog_high),
    .block_valid(block_valid), .block_slot(),
    .flag_valid(flag_valid), .flag_slot(),
    .sweep_done_valid(), .sweep_done_slot(),
    .report_valid(report_valid), .report_ready(1'b1),
    .report_drop(1'b0), .report(),
    .count_strobe(count_strobe), .late_strobe());

  logic       txc, tx_ctl;
  logic [3:0] txd;
  logic [1:0] tx_strobe;

  gw_mac #(.PORT(1)) mac (
    .rgmii_rxc(1'b0), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'd0),
    .rgmii_txc(txc), .rgmii_tx_ctl(tx_ctl), .rgmii_txd(txd),
    .tx_clk(tx_clk), .tx_rst(tx_rst[0]), .scan_clk(scan_clk), .scan_rst(scan_rst[0]),
    .rx_valid(), .rx_ready(1'b1), .rx_beat(),
    .tx_valid(tx_valid[0]), .tx_ready(mac_ready), .tx_beat(tx_beat[0]),
    .backlog_high(backlog_high[0]), .link_up(), .tx_strobe(tx_strobe));

  // frames: bytes 0 and 1 carry the frame number
  function automatic logic [7:0] frame_byte(input int frame, input int position);
    if (position == 0) return 8'(frame);
    if (position == 1) return 8'(frame >> 8);
    return 8'((frame * 13 + position * 7 + 3) % 256);
  endfunction

  // Copy beats are offered at line rate, one word per 16 ns from the frame's
  // start, and both DONE beats come 90 scan clocks after the last one, inside
  // the deadline of 100.
  localparam int DONE_CLOCKS = 90;

  rx_beat_t     copies [$];
  realtime      copy_due [$];
  int           copy_frame [$];
  frame_info_t  infos [$];
  result_beat_t results [2][$];
  longint       result_due [2][$];
  int           lengths [int];
  longint       cycle = 0;
  int           next_seq = 0;

  task automatic queue_frame(input int frame, input int length, input realtime start);
    rx_beat_t beat;
    lengths[frame] = length;
    for (int w = 0; 2 * w < length; w++) begin
      beat = '0;
      beat.data = {frame_byte(frame, 2 * w + 1), frame_byte(frame, 2 * w)};
      beat.keep = 2 * w + 1 < length ? 2'b11 : 2'b01;
      beat.first = w == 0;
      beat.last = 2 * w + 2 >= length;
      copies.push_back(beat);
      copy_due.push_back(start + 16.0 * (w + 1));
      copy_frame.push_back(frame);
    end
  endtask

  function automatic frame_info_t info_of(input int frame, input int seq);
    frame_info_t value;
    value = '0;
    value.slot = 10'd5;
    value.seq = 32'(seq);
    value.flow_hash = 64'h0123_4567_89ab_cdef;
    value.length = 11'(lengths[frame]);
    value.chained = 1'b1;
    return value;
  endfunction

  function automatic result_beat_t done_beat(input int seq);
    result_beat_t beat;
    done_result_t done;
    done = '0;
    done.seq = 16'(seq);
    beat = '0;
    beat.kind = RESULT_DONE;
    beat.payload = RESULT_BITS'(done);
    return beat;
  endfunction

  always @(posedge scan_clk) begin
    cycle++;
    if (copy_valid[0] && copy_ready[0]) begin
      if (copies[0].last) begin
        infos.push_back(info_of(copy_frame[0], next_seq));
        for (int unit = 0; unit < 2; unit++) begin
          results[unit].push_back(done_beat(next_seq));
          result_due[unit].push_back(cycle + DONE_CLOCKS);
        end
        next_seq++;
      end
      void'(copies.pop_front());
      void'(copy_due.pop_front());
      void'(copy_frame.pop_front());
    end
    if (info_valid[0] && info_ready[0]) void'(infos.pop_front());
    for (int unit = 0; unit < 2; unit++)
      if (res_valid[unit][0] && res_ready[unit][0]) begin
        void'(results[unit].pop_front());
        void'(result_due[unit].pop_front());
      end
    #1;
    copy_valid[0] = copies.size() != 0 && copy_due[0] <= $realtime;
    if (copies.size() != 0) copy_beat[0] = copies[0];
    info_valid[0] = infos.size() != 0;
    if (info_valid[0]) info[0] = infos[0];
    for (int unit = 0; unit < 2; unit++) begin
      res_valid[unit][0] = results[unit].size() != 0 && result_due[unit][0] <= cycle;
      if (results[unit].size() != 0) res_beat[unit][0] = results[unit][0];
    end
  end

  // first beat of each frame taken by the MAC, transmit resets, and frames
  // offered to the MAC when a transmit reset ends
  realtime first_taken [int];
  realtime reset_starts [$];
  bit      taking_start = 1'b1;
  int      held_at_release = 0;
  int      short_resets = 0;
  int      reset_clocks = 0;
  int      flag_pulses = 0;
  int      reports = 0;
  int      dropped_flagged = 0;
  int      peak_words = 0;
  realtime peak_time = 0.0;

  always @(posedge scan_clk)
    if (!scan_rst[0]) begin
      if (tx_valid[0] && mac_ready) begin
        if (taking_start) first_taken[{tx_beat[0].data[15:8], tx_beat[0].data[7:0]}] = $realtime;
        taking_start = tx_beat[0].last;
      end
      if (flag_valid[0] || block_valid[0]) flag_pulses++;
      if (report_valid) reports++;
      if (count_strobe[6] || count_strobe[7]) dropped_flagged++;
      if (int'(verdict.g_lane[0].verdict.used) > peak_words) begin
        peak_words = int'(verdict.g_lane[0].verdict.used);
        peak_time = $realtime;
      end
    end

  always @(posedge tx_rst[0])
    if (rst_n && scan_active) reset_starts.push_back($realtime);

  always @(posedge tx_clk)
    if (tx_rst[0]) reset_clocks++;

  always @(negedge tx_rst[0]) begin
    if (rst_n && scan_active && reset_clocks < 64) short_resets++;
    reset_clocks = 0;
    if (rst_n && scan_active) begin
      @(posedge scan_clk);
      if (tx_valid[0]) held_at_release++;
    end
  end

  // frames on the wire, decoded on both edges of tx_clk
  logic [7:0] wire_bytes [$];
  int         wire_whole [int];
  int         wire_cut = 0;
  int         wire_strange = 0;
  int         sent_strobes = 0;
  int         lost_strobes = 0;

  task automatic close_wire_frame(input bit error);
    int frame, length;
    bit whole, preamble;

    // a burst cut before the frame number is a cut frame if what came is
    // preamble and SFD
    preamble = 1'b1;
    for (int i = 0; i < 8 && i < wire_bytes.size(); i++)
      if (wire_bytes[i] != (i == 7 ? 8'hd5 : 8'h55)) preamble = 1'b0;
    if (!preamble) begin
      wire_strange++;
      return;
    end
    if (wire_bytes.size() < 10) begin
      wire_cut++;
      return;
    end
    for (int i = 0; i < 8; i++) void'(wire_bytes.pop_front());
    frame = {wire_bytes[1], wire_bytes[0]};
    length = lengths.exists(frame) ? lengths[frame] : -1;
    whole = !error && wire_bytes.size() == length;
    for (int i = 0; i < wire_bytes.size() && whole; i++)
      if (wire_bytes[i] != frame_byte(frame, i)) whole = 1'b0;
    if (whole) wire_whole[frame] = wire_whole.exists(frame) ? wire_whole[frame] + 1 : 1;
    else wire_cut++;
  endtask

  initial begin
    logic       enable, error, open, frame_error;
    logic [3:0] low;
    open = 1'b0;
    frame_error = 1'b0;
    forever begin
      @(posedge tx_clk);
      #2;
      enable = tx_ctl;
      low = txd;
      @(negedge tx_clk);
      #2;
      error = enable ^ tx_ctl;
      if (enable) begin
        wire_bytes.push_back({txd, low});
        if (error) frame_error = 1'b1;
        open = 1'b1;
      end else if (open) begin
        close_wire_frame(frame_error);
        wire_bytes.delete();
        frame_error = 1'b0;
        open = 1'b0;
      end
    end
  end

  always @(posedge tx_clk) begin
    if (tx_strobe[0]) sent_strobes++;
    if (tx_strobe[1]) lost_strobes++;
  end

  // Four frames back to back at line rate with 12-byte gaps, and a transmit
  // reset requested so that it starts offset ns from the last byte of the
  // third. The host holds the request for 128 host clocks, and the reset
  // controller's synchronizer and register add about 100 ns.
  int next_frame = 1;

  task automatic burst(input int length, input int offset);
    realtime start, third_end, request_at;
    start = $realtime + 200.0;
    for (int k = 0; k < 4; k++) queue_frame(next_frame + k, length, start + k * (length + 20) * 8.0);
    next_frame += 4;
    third_end = start + 2 * (length + 20) * 8.0 + length * 8.0;
    request_at = third_end + offset - 100.0;
    #(request_at - $realtime);
    request[2] = 1'b1;
    #2560;
    request[2] = 1'b0;
    while (copies.size() != 0) @(posedge scan_clk);
    #20000;
  endtask

  initial begin : watchdog
    #4ms;
    $display("FAIL transmit.watchdog: the testbench did not reach its end");
    finish_bench("tb_reset_transmit");
  end

  int missing, unexplained, duplicated, taken_not_whole, whole_frames;
  bit explained;

  initial begin : scenario
    #100 rst_n = 1'b1;
    wait (!scan_rst[0] && !tx_rst[0]);
    repeat (4) @(posedge scan_clk);
    #1 scan_active = 1'b1;
    repeat (20) @(posedge scan_clk);

    for (int offset = -1000; offset <= 1600; offset += 200) burst(1518, offset);
    for (int offset = -600; offset <= 1200; offset += 600) burst(1200, offset);
    for (int offset = -400; offset <= 1200; offset += 800) burst(594, offset);
    for (int offset = 0; offset <= 1200; offset += 600) burst(64, offset);

    // A frame may be missing only when the MAC took its first beat before a
    // reset reached the writer side, two or three scan clocks after it started.
    missing = 0;
    unexplained = 0;
    duplicated = 0;
    taken_not_whole = 0;
    whole_frames = 0;
    foreach (lengths[frame]) begin
      if (wire_whole.exists(frame)) begin
        whole_frames += wire_whole[frame];
        if (wire_whole[frame] > 1) duplicated++;
        continue;
      end
      missing++;
      if (first_taken.exists(frame)) taken_not_whole++;
      explained = 1'b0;
      foreach (reset_starts[r])
        if (first_taken.exists(frame) && first_taken[frame] <= reset_starts[r] + 40.0
            && first_taken[frame] >= reset_starts[r] - 20000.0) explained = 1'b1;
      if (!explained) begin
        unexplained++;
        $display("INFO frame %0d of %0d bytes never left whole, first beat %s", frame, lengths[frame],
                 first_taken.exists(frame) ? $sformatf("taken at %0.1f ns", first_taken[frame]) : "never taken");
      end
    end

    $display("INFO %0d frames, %0d resets, %0d whole on the wire, %0d cut, %0d missing, %0d held at a release",
             lengths.size(), reset_starts.size(), whole_frames, wire_cut, missing, held_at_release);
    $display("INFO frame buffer peak %0d words (%0d bytes) at %0.1f ns", peak_words, 2 * peak_words, peak_time);
    check("transmit.tx_rst.kept", unexplained == 0 && duplicated == 0 && wire_strange == 0,
          $sformatf("%0d frames lost that the MAC had not taken before a reset, %0d sent twice, %0d unreadable",
                    unexplained, duplicated, wire_strange));
    check("transmit.tx_rst.flags", flag_pulses == 0 && reports == 0 && dropped_flagged == 0,
          $sformatf("%0d block or flag pulses, %0d reports, %0d flagged frames", flag_pulses, reports,
                    dropped_flagged));
    check("transmit.tx_rst.count", sent_strobes == whole_frames && lost_strobes == taken_not_whole,
          $sformatf("%0d sent strobes for %0d whole frames, %0d lost strobes for %0d frames taken and not sent",
                    sent_strobes, whole_frames, lost_strobes, taken_not_whole));
    check("transmit.tx_rst.length", reset_starts.size() == 24 && short_resets == 0,
          $sformatf("%0d transmit resets, %0d shorter than 64 tx clocks", reset_starts.size(), short_resets));
    check("transmit.tx_rst.held", held_at_release > 0, "no frame waited for the end of a reset");
    finish_bench("tb_reset_transmit");
  end

endmodule
