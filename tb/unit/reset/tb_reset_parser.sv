`timescale 1ns / 1ps

module tb_reset_parser;

  import gw_pkg::*;

  `include "reset_check.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = !clk;

  logic              scan_active = 1'b0;
  logic [1:0]        rx_valid = '0;
  logic [1:0]        rx_ready;
  rx_beat_t [1:0]    rx_beat = '0;
  logic [1:0]        scan_valid;
  logic [1:0]        scan_ready = 2'b11;
  scan_beat_t [1:0]  scan_beat;
  logic [1:0]        copy_valid;
  logic [1:0]        copy_ready = 2'b11;
  rx_beat_t [1:0]    copy_beat;
  logic [1:0]        info_valid;
  logic [1:0]        info_ready = 2'b11;
  frame_info_t [1:0] info;
  logic [1:0]        rx_drop;

  gw_parser #(.PAIR(0)) dut (
    .clk(clk), .rst(rst),
    .scan_active(scan_active), .idle_timeout(16'd2289), .block_hold(16'd9155),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_beat(rx_beat),
    .rx_backlog(2'b00), .rx_drop(rx_drop),
    .scan_valid(scan_valid), .scan_ready(scan_ready), .scan_beat(scan_beat),
    .copy_valid(copy_valid), .copy_ready(copy_ready), .copy_beat(copy_beat),
    .info_valid(info_valid), .info_ready(info_ready), .info(info),
    .block_valid(2'b00), .block_slot('0),
    .flag_valid(2'b00), .flag_slot('0),
    .sweep_done_valid(2'b00), .sweep_done_slot('0));

  // frames of 64 bytes with a local EtherType, so each is a one-frame flow
  // whose scanned bytes run from 14 to the byte before the FCS
  localparam int FRAME_BYTES = 64;
  localparam int SCAN_FIRST = 14;
  localparam int SCAN_LAST = FRAME_BYTES - 5;

  function automatic logic [7:0] frame_byte(input int frame, input int position);
    if (position == 12) return 8'h88;
    if (position == 13) return 8'hb5;
    return 8'((frame * 13 + position * 3) % 256);
  endfunction

  function automatic rx_beat_t rx_word(input int frame, input int word);
    rx_beat_t beat;
    beat = '0;
    beat.data = {frame_byte(frame, 2 * word + 1), frame_byte(frame, 2 * word)};
    beat.keep = 2'b11;
    beat.first = word == 0;
    beat.last = word == FRAME_BYTES / 2 - 1;
    return beat;
  endfunction

  // monitors
  int          taken_in_reset [2] = '{0, 0};
  int          valid_in_reset [2] = '{0, 0};
  bit          recording = 1'b0;
  rx_beat_t    copies [2][$];
  frame_info_t infos [2][$];
  scan_beat_t  scans [2][$];

  always @(posedge clk)
    for (int lane = 0; lane < 2; lane++) begin
      if (rst && rx_valid[lane] && rx_ready[lane]) taken_in_reset[lane]++;
      if (rst && (scan_valid[lane] || copy_valid[lane] || info_valid[lane])) valid_in_reset[lane]++;
      if (!rst && recording) begin
        if (copy_valid[lane] && copy_ready[lane]) copies[lane].push_back(copy_beat[lane]);
        if (info_valid[lane] && info_ready[lane]) infos[lane].push_back(info[lane]);
        if (scan_valid[lane] && scan_ready[lane]) scans[lane].push_back(scan_beat[lane]);
      end
    end

  task automatic send(input int lane, input rx_beat_t beat);
    #1;
    rx_beat[lane] = beat;
    rx_valid[lane] = 1'b1;
    do @(posedge clk); while (!(rx_ready[lane] && !rst));
    #1;
  endtask

  task automatic send_frame(input int lane, input int frame, input int words);
    for (int w = 0; w < words; w++) send(lane, rx_word(frame, w));
  endtask

  // the frame copy carries every beat unchanged
  function automatic string copy_error(input rx_beat_t got [$], input int frames [$]);
    int position;
    position = 0;
    foreach (frames[f])
      for (int w = 0; w < FRAME_BYTES / 2; w++) begin
        if (position >= got.size()) return $sformatf("copy ends after %0d beats", got.size());
        if (got[position] !== rx_word(frames[f], w))
          return $sformatf("copy beat %0d is %h, expected %h of frame %0d", position, got[position],
                           rx_word(frames[f], w), frames[f]);
        position++;
      end
    if (position != got.size()) return $sformatf("%0d copy beats, %0d expected", got.size(), position);
    return "";
  endfunction

  // MARKER, the scanned bytes in DATA beats, END, for each frame in turn
  function automatic string scan_error(input scan_beat_t got [$], input int frames [$], input int first_seq);
    int            position, scanned;
    frame_marker_t marker;
    frame_end_t    ending;
    logic [7:0]    bytes [$];
    position = 0;
    foreach (frames[f]) begin
      if (position >= got.size()) return $sformatf("scan stream ends before frame %0d", frames[f]);
      marker = frame_marker_t'(got[position].payload);
      if (got[position].kind != BEAT_MARKER || marker.seq != 16'(first_seq + f))
        return $sformatf("beat %0d is %h, expected the MARKER of seq %0d", position, got[position], first_seq + f);
      position++;
      bytes.delete();
      while (position < got.size() && got[position].kind == BEAT_DATA) begin
        if (got[position].keep[0]) bytes.push_back(got[position].data[7:0]);
        if (got[position].keep[1]) bytes.push_back(got[position].data[15:8]);
        position++;
      end
      scanned = SCAN_LAST - SCAN_FIRST + 1;
      if (bytes.size() != scanned)
        return $sformatf("frame %0d has %0d scanned bytes, expected %0d", frames[f], bytes.size(), scanned);
      foreach (bytes[i])
        if (bytes[i] != frame_byte(frames[f], SCAN_FIRST + i))
          return $sformatf("frame %0d scanned byte %0d is %h", frames[f], i, bytes[i]);
      if (position >= got.size()) return $sformatf("frame %0d has no END", frames[f]);
      ending = frame_end_t'(got[position].payload[$bits(frame_end_t)-1:0]);
      if (got[position].kind != BEAT_END || ending.seq != 16'(first_seq + f))
        return $sformatf("beat %0d is %h, expected the END of seq %0d", position, got[position], first_seq + f);
      position++;
      while (position < got.size() && got[position].kind == BEAT_SWEEP) position++;
    end
    if (position != got.size()) return $sformatf("%0d scan beats, %0d expected", got.size(), position);
    return "";
  endfunction

  function automatic string info_error(input frame_info_t got [$], input int frames [$], input int first_seq);
    if (got.size() != frames.size()) return $sformatf("%0d frame infos, %0d expected", got.size(), frames.size());
    foreach (got[i])
      if (got[i].seq != 32'(first_seq + i) || got[i].length != 11'(FRAME_BYTES) || !got[i].one_frame)
        return $sformatf("info %0d has seq %0d, length %0d, one_frame %b", i, got[i].seq, got[i].length,
                         got[i].one_frame);
    return "";
  endfunction

  task automatic traffic();
    fork
      for (int frame = 0; frame < 3; frame++) send_frame(0, frame, FRAME_BYTES / 2);
      for (int frame = 0; frame < 3; frame++) send_frame(1, 10 + frame, FRAME_BYTES / 2);
    join
  endtask

  task automatic cut_frames();
    fork
      send_frame(0, 3, 11);
      send_frame(1, 13, FRAME_BYTES / 2);
    join
  endtask

  task automatic finish_frame(input int lane, input int frame);
    for (int w = 1; w < FRAME_BYTES / 2; w++) send(lane, rx_word(frame, w));
    send_frame(lane, frame + 2, FRAME_BYTES / 2);
    rx_valid[lane] = 1'b0;
  endtask

  task automatic traffic_after();
    fork
      finish_frame(0, 20);
      finish_frame(1, 21);
    join
  endtask

  always @(plant_window)
    if (plant_window && planted("ready")) force rx_ready = 2'b11;
    else release rx_ready;

  initial begin : watchdog
    #2ms;
    $display("FAIL parser.watchdog: the testbench did not reach its end");
    finish_bench("tb_reset_parser");
  end

  int       frames [2][$];
  string    detail;
  int       edges [2];
  bit [1:0] out_first;
  bit [1:0] taken;

  initial begin : scenario
    repeat (70) @(posedge clk);
    #1 rst = 1'b0;

    // session after the flow table clear
    repeat (1100) @(posedge clk);
    #1 scan_active = 1'b1;
    repeat (10) @(posedge clk);
    #1;

    // traffic before the reset, then lane 0 in mid-frame and lane 1 between frames
    recording = 1'b1;
    traffic();
    frames[0] = '{0, 1, 2};
    frames[1] = '{10, 11, 12};
    rx_valid = 2'b00;
    repeat (200) @(posedge clk);
    for (int lane = 0; lane < 2; lane++) begin
      detail = copy_error(copies[lane], frames[lane]);
      check($sformatf("parser.copy%0d.before", lane), detail == "", detail);
      detail = info_error(infos[lane], frames[lane], 0);
      check($sformatf("parser.info%0d.before", lane), detail == "", detail);
    end
    #1;
    cut_frames();
    rx_beat[0] = rx_word(3, 11);
    rx_valid = 2'b01;
    scan_ready = 2'b00;
    repeat (2) @(posedge clk);

    // reset, with the session ended by it, and the first beat of a new frame held
    #2 rst = 1'b1;
    scan_active = 1'b0;
    plant_window = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      copies[lane].delete();
      infos[lane].delete();
      scans[lane].delete();
      frames[lane].delete();
      rx_beat[lane] = rx_word(20 + lane, 0);
      rx_valid[lane] = 1'b1;
    end
    repeat (30) @(posedge clk);
    #1 scan_ready = 2'b11;
    repeat (30) @(posedge clk);
    #1 plant_window = 1'b0;
    repeat (10) @(posedge clk);

    // release, with both held beats waiting through the first clock
    #1 rst = 1'b0;
    edges = '{0, 0};
    taken = 2'b00;
    while (taken != 2'b11) begin
      @(posedge clk);
      if (edges[0] == 0) out_first = scan_valid | copy_valid | info_valid;
      for (int lane = 0; lane < 2; lane++)
        if (!taken[lane]) begin
          edges[lane]++;
          taken[lane] = rx_ready[lane] || edges[lane] > 50;
        end
      #1 rx_valid = rx_valid & ~taken;
    end

    for (int lane = 0; lane < 2; lane++) begin
      check($sformatf("parser.rx%0d.scan_rst.during", lane), taken_in_reset[lane] == 0,
            $sformatf("rx_ready was high with rx_valid on %0d edges in reset", taken_in_reset[lane]));
      check($sformatf("parser.out%0d.scan_rst.during", lane), valid_in_reset[lane] == 0,
            $sformatf("scan, copy or info valid on %0d edges in reset", valid_in_reset[lane]));
      check($sformatf("parser.rx%0d.scan_rst.first", lane), edges[lane] == 2,
            $sformatf("held beat taken on edge %0d after the release, expected the second", edges[lane]));
      check($sformatf("parser.out%0d.scan_rst.first", lane), out_first[lane] == 1'b0,
            "scan, copy or info valid in the first clock");
    end

    // the rest of the held frames and one more each
    traffic_after();
    frames[0] = '{20, 22};
    frames[1] = '{21, 23};
    repeat (300) @(posedge clk);

    // the sequence numbers start again from zero after the reset
    for (int lane = 0; lane < 2; lane++) begin
      detail = copy_error(copies[lane], frames[lane]);
      check($sformatf("parser.copy%0d.scan_rst.after", lane), detail == "", detail);
      detail = info_error(infos[lane], frames[lane], 0);
      check($sformatf("parser.info%0d.scan_rst.after", lane), detail == "", detail);
      detail = scan_error(scans[lane], frames[lane], 0);
      check($sformatf("parser.scan%0d.scan_rst.after", lane), detail == "", detail);
    end

    finish_bench("tb_reset_parser");
  end

endmodule
