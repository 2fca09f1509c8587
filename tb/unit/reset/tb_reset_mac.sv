`timescale 1ns / 1ps

module tb_reset_mac;

  import gw_pkg::*;

  `include "reset_check.svh"

  logic scan_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rxc;
  logic scan_rst = 1'b1;
  logic tx_rst = 1'b1;
  always #6.25 scan_clk = !scan_clk;
  always #4 tx_clk = !tx_clk;
  // the receive clock keeps its phase while it is stopped
  bit rx_clock_on = 1'b1;
  bit rx_phase = 1'b0;

  initial begin
    #1.5;
    forever #4 rx_phase = !rx_phase;
  end

  assign rxc = rx_phase && rx_clock_on;

  logic       rx_ctl = 1'b0;
  logic [3:0] rxd = 4'd0;
  logic       txc, tx_ctl;
  logic [3:0] txd;
  logic       rx_valid;
  logic       rx_ready = 1'b1;
  rx_beat_t   rx_beat;
  logic       tx_valid = 1'b0;
  logic       tx_ready;
  tx_beat_t   tx_beat = '0;
  logic       link_up, rx_backlog;
  logic [1:0] tx_strobe;

  gw_mac #(.PORT(0)) dut (
    .rgmii_rxc(rxc), .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd),
    .rgmii_txc(txc), .rgmii_tx_ctl(tx_ctl), .rgmii_txd(txd),
    .tx_clk(tx_clk), .tx_rst(tx_rst), .scan_clk(scan_clk), .scan_rst(scan_rst),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_beat(rx_beat), .rx_backlog(rx_backlog),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_beat(tx_beat),
    .backlog_high(1'b0), .link_up(link_up), .tx_strobe(tx_strobe));

  localparam int FRAME_BYTES = 64;

  function automatic logic [7:0] frame_byte(input int frame, input int position);
    return 8'((frame * 29 + position * 5 + 1) % 256);
  endfunction

  // a PHY that sends link up at 1000 Mb/s between frames and changes its data
  // 2 ns before each edge of RXC
  localparam logic [7:0] STATUS = 8'hdd;
  logic [8:0] line [$];

  initial begin
    logic [8:0] symbol;
    @(posedge rxc);
    #6;
    forever begin
      symbol = line.size() != 0 ? line.pop_front() : {1'b0, STATUS};
      rx_ctl = symbol[8];
      rxd = symbol[3:0];
      #4;
      rxd = symbol[7:4];
      #4;
    end
  end

  task automatic send_rx(input int frame);
    logic [31:0] crc;
    logic [7:0]  value;
    crc = '1;
    for (int i = 0; i < 7; i++) line.push_back({1'b1, 8'h55});
    line.push_back({1'b1, 8'hd5});
    for (int i = 0; i < FRAME_BYTES - 4; i++) begin
      value = frame_byte(frame, i);
      line.push_back({1'b1, value});
      crc = crc ^ {24'd0, value};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) line.push_back({1'b1, crc[8 * i +: 8]});
    for (int i = 0; i < 12; i++) line.push_back({1'b0, STATUS});
  endtask

  // receive stream, split into frames
  rx_beat_t received [$];
  int       rx_valid_in_reset = 0;

  always @(posedge scan_clk) begin
    if (scan_rst && rx_valid) rx_valid_in_reset++;
    if (!scan_rst && rx_valid && rx_ready) received.push_back(rx_beat);
  end

  // the frames received since the queue was emptied, each whole and good and
  // starting with first
  function automatic string rx_error(input int frames [$]);
    int position, frame;
    frame = 0;
    position = 0;
    foreach (received[i]) begin
      if (frame >= frames.size()) return $sformatf("beat %0d after the last expected frame", i);
      if (received[i].first != (position == 0) || received[i].keep != 2'b11
          || received[i].data != {frame_byte(frames[frame], 2 * position + 1), frame_byte(frames[frame], 2 * position)}
             && position < FRAME_BYTES / 2 - 2)
        return $sformatf("beat %0d is %h, expected word %0d of frame %0d", i, received[i], position, frames[frame]);
      if (position == FRAME_BYTES / 2 - 1) begin
        if (!received[i].last || received[i].fcs_bad || received[i].runt || received[i].truncated)
          return $sformatf("frame %0d ends with %h", frames[frame], received[i]);
        position = 0;
        frame++;
      end else if (received[i].last) return $sformatf("frame %0d ends early at beat %0d", frames[frame], i);
      else position++;
    end
    if (frame != frames.size() || position != 0)
      return $sformatf("%0d of %0d frames received", frame, frames.size());
    return "";
  endfunction

  // frames on the wire, decoded from both edges of tx_clk
  logic [7:0] wire_bytes [$];
  int         wire_frames [$];
  int         aborted_on_wire = 0;
  int         sent_strobes = 0;
  int         lost_strobes = 0;

  initial begin
    logic       enable, error, open;
    logic [3:0] low;
    open = 1'b0;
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
        if (error) aborted_on_wire++;
        open = 1'b1;
      end else if (open) begin
        wire_frames.push_back(wire_bytes.size());
        open = 1'b0;
      end
    end
  end

  always @(posedge tx_clk) begin
    if (tx_strobe[0]) sent_strobes++;
    if (tx_strobe[1]) lost_strobes++;
  end

  // the frames on the wire since the queues were emptied, each whole
  function automatic string wire_error(input int frames [$]);
    int start;
    start = 0;
    if (wire_frames.size() != frames.size())
      return $sformatf("%0d frames on the wire, expected %0d", wire_frames.size(), frames.size());
    foreach (frames[f]) begin
      if (wire_frames[f] - start != FRAME_BYTES + 8)
        return $sformatf("frame %0d has %0d bytes on the wire", frames[f], wire_frames[f] - start);
      for (int i = 0; i < FRAME_BYTES; i++)
        if (wire_bytes[start + 8 + i] != frame_byte(frames[f], i))
          return $sformatf("frame %0d byte %0d is %h", frames[f], i, wire_bytes[start + 8 + i]);
      start = wire_frames[f];
    end
    return "";
  endfunction

  task automatic clear_wire();
    wire_bytes.delete();
    wire_frames.delete();
  endtask

  // transmit source
  int tx_taken_in_scan_reset = 0;
  int held_taken_in_tx_reset = 0;
  int tx_starts = 0;
  bit holding = 1'b0;

  always @(posedge scan_clk) begin
    if (scan_rst && tx_valid && tx_ready) tx_taken_in_scan_reset++;
    if (holding && tx_rst && tx_valid && tx_ready) held_taken_in_tx_reset++;
    if (tx_valid && tx_ready && !scan_rst && word_index == 0) tx_starts++;
  end

  int word_index = 0;

  task automatic send_word(input int frame, input int word);
    #1;
    tx_beat.data = {frame_byte(frame, 2 * word + 1), frame_byte(frame, 2 * word)};
    tx_beat.keep = 2'b11;
    tx_beat.last = word == FRAME_BYTES / 2 - 1;
    tx_valid = 1'b1;
    word_index = word;
    do @(posedge scan_clk); while (!(tx_ready && !scan_rst));
    #1;
  endtask

  task automatic send_tx(input int frame, input int words);
    for (int w = 0; w < words; w++) send_word(frame, w);
  endtask

  task automatic traffic(input int first, input int count);
    fork
      for (int f = 0; f < count; f++) send_rx(first + f);
      for (int f = 0; f < count; f++) send_tx(first + 50 + f, FRAME_BYTES / 2);
    join
    tx_valid = 1'b0;
  endtask

  task automatic wait_link(input int limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (!link_up && $realtime < limit) @(posedge scan_clk);
  endtask

  initial begin : watchdog
    #3ms;
    $display("FAIL mac.watchdog: the testbench did not reach its end");
    finish_bench("tb_reset_mac");
  end

  int     rx_frames [$];
  int     tx_frames [$];
  string  detail;
  int     edges, sent_before, lost_before, starts_before;
  bit     taken, rx_first;

  initial begin : scenario
    repeat (20) @(posedge tx_clk);
    #1 tx_rst = 1'b0;
    repeat (70) @(posedge scan_clk);
    #1 scan_rst = 1'b0;
    wait_link(20);
    check("mac.link.start", link_up, "no link after the start");

    // traffic both ways
    traffic(0, 4);
    repeat (800) @(posedge scan_clk);
    rx_frames = '{0, 1, 2, 3};
    detail = rx_error(rx_frames);
    check("mac.rx.before", detail == "", detail);
    tx_frames = '{50, 51, 52, 53};
    detail = wire_error(tx_frames);
    check("mac.tx.before", detail == "", detail);

    // scan reset with a frame arriving and one being written
    received.delete();
    clear_wire();
    send_rx(10);
    send_rx(11);
    send_tx(60, FRAME_BYTES / 2);
    send_tx(61, 9);
    while (!tx_ctl) @(posedge tx_clk);
    repeat (10) @(posedge tx_clk);
    sent_before = sent_strobes;
    lost_before = lost_strobes;
    #1 scan_rst = 1'b1;
    aborted_on_wire = 0;
    plant_window = 1'b1;
    tx_beat.data = {frame_byte(62, 1), frame_byte(62, 0)};
    tx_beat.last = 1'b0;
    tx_valid = 1'b1;
    word_index = 0;
    repeat (60) @(posedge scan_clk);
    #1 plant_window = 1'b0;
    repeat (10) @(posedge scan_clk);
    #1 scan_rst = 1'b0;
    received.delete();
    edges = 0;
    do begin
      @(posedge scan_clk);
      edges++;
      taken = tx_ready;
      if (edges == 1) rx_first = rx_valid;
    end while (!taken && edges < 50);
    #1;
    check("mac.tx.scan_rst.during", tx_taken_in_scan_reset == 0,
          $sformatf("tx_ready high with tx_valid on %0d edges in reset", tx_taken_in_scan_reset));
    check("mac.rx.scan_rst.during", rx_valid_in_reset == 0,
          $sformatf("rx_valid high on %0d edges in reset", rx_valid_in_reset));
    $display("INFO held transmit beat taken on scan edge %0d after the scan reset", edges);
    check("mac.tx.scan_rst.first", edges > 1 && edges <= 4,
          $sformatf("held beat taken on edge %0d after the release, expected the second to the fourth", edges));
    check("mac.rx.scan_rst.first", !rx_first, "rx_valid high in the first clock");
    for (int w = 1; w < FRAME_BYTES / 2; w++) send_word(62, w);
    tx_valid = 1'b0;

    // the receive domain requalifies, then frames arrive whole from the next preamble
    wait_link(20);
    check("mac.link.scan_rst.after", link_up, "no link after the scan reset");
    check("mac.tx.scan_rst.abort", aborted_on_wire != 0, "the frame on the wire at the reset did not end with TX_ER");
    check("mac.tx.scan_rst.count", lost_strobes > lost_before,
          $sformatf("the frame on the wire at the reset was counted lost %0d times", lost_strobes - lost_before));
    send_rx(12);
    send_rx(13);
    repeat (800) @(posedge scan_clk);
    detail = rx_error('{12, 13});
    check("mac.rx.scan_rst.after", detail == "", detail);
    detail = wire_frames.size() == 0 ? "nothing sent" : "";
    for (int f = 0; f < wire_frames.size() && detail == ""; f++) begin
      int start;
      start = f == 0 ? 0 : wire_frames[f - 1];
      if (wire_frames[f] - start == FRAME_BYTES + 8 && wire_bytes[start + 8] == frame_byte(62, 0)) begin
        clear_wire();
        detail = "found";
      end
    end
    check("mac.tx.scan_rst.after", detail == "found", "the frame offered after the scan reset was not sent whole");

    // Transmit reset with a frame being written. The rest of it is taken and
    // dropped during the reset, the next one waits, and every frame accepted
    // is either sent or counted lost.
    repeat (200) @(posedge scan_clk);
    clear_wire();
    sent_before = sent_strobes;
    lost_before = lost_strobes;
    starts_before = tx_starts;
    send_tx(70, FRAME_BYTES / 2);
    send_tx(71, FRAME_BYTES / 2);
    send_tx(72, 5);
    @(posedge tx_clk);
    #1 tx_rst = 1'b1;
    received.delete();
    send_rx(14);
    for (int w = 5; w < FRAME_BYTES / 2; w++) send_word(72, w);
    check("mac.tx.tx_rst.cut", tx_rst, "the rest of the cut frame was not taken while the reset lasted");
    tx_beat.data = {frame_byte(73, 1), frame_byte(73, 0)};
    tx_beat.last = 1'b0;
    tx_valid = 1'b1;
    word_index = 0;
    holding = 1'b1;
    plant_window = 1'b1;
    repeat (60) @(posedge scan_clk);
    #1 plant_window = 1'b0;
    repeat (20) @(posedge tx_clk);
    @(posedge tx_clk);
    #1 tx_rst = 1'b0;
    edges = 0;
    do begin
      @(posedge scan_clk);
      edges++;
      taken = tx_ready;
    end while (!taken && edges < 50);
    #1;
    holding = 1'b0;
    check("mac.tx.tx_rst.during", held_taken_in_tx_reset == 0,
          $sformatf("the held beat was taken on %0d edges in the transmit reset", held_taken_in_tx_reset));
    $display("INFO held transmit beat taken on scan edge %0d after the transmit reset", edges);
    check("mac.tx.tx_rst.first", edges > 1 && edges <= 6,
          $sformatf("held beat taken on scan edge %0d after the release, expected the second to the sixth", edges));
    for (int w = 1; w < FRAME_BYTES / 2; w++) send_word(73, w);
    tx_valid = 1'b0;
    repeat (600) @(posedge scan_clk);
    check("mac.tx.tx_rst.count", tx_starts - starts_before == (sent_strobes - sent_before) + (lost_strobes - lost_before),
          $sformatf("%0d frames accepted, %0d sent and %0d counted lost", tx_starts - starts_before,
                    sent_strobes - sent_before, lost_strobes - lost_before));
    detail = wire_frames.size() != 0 && wire_bytes.size() >= FRAME_BYTES + 8 ? "" : "nothing sent";
    if (detail == "") begin
      int start;
      start = wire_frames.size() == 1 ? 0 : wire_frames[wire_frames.size() - 2];
      if (wire_frames[wire_frames.size() - 1] - start != FRAME_BYTES + 8 || wire_bytes[start + 8] != frame_byte(73, 0))
        detail = "the last frame on the wire is not the held one, whole";
    end
    check("mac.tx.tx_rst.after", detail == "", detail);
    send_rx(15);
    repeat (400) @(posedge scan_clk);
    detail = rx_error('{14, 15});
    check("mac.rx.tx_rst.after", detail == "", detail);

    // The receive clock stops inside a frame. The receive domain is reset, the
    // scan side closes the open frame truncated, and the next frame after the
    // link returns arrives whole.
    received.delete();
    send_rx(16);
    while (received.size() < 8) @(posedge scan_clk);
    @(negedge rx_phase);
    rx_clock_on = 1'b0;
    repeat (400) @(posedge scan_clk);
    check("mac.link.rx_rst.during", !link_up, "link_up high with the receive clock stopped");
    check("mac.rx.rx_rst.cut", received.size() > 8 && received[received.size() - 1].last
          && received[received.size() - 1].truncated,
          "the frame cut by the receive reset was not closed with a truncated last beat");
    @(negedge rx_phase);
    received.delete();
    line.delete();
    rx_clock_on = 1'b1;
    wait_link(30);
    check("mac.link.rx_rst.after", link_up, "no link after the receive clock returned");
    send_rx(17);
    repeat (400) @(posedge scan_clk);
    detail = rx_error('{17});
    check("mac.rx.rx_rst.after", detail == "", detail);

    finish_bench("tb_reset_mac");
  end

  always @(plant_window)
    if (plant_window && planted("ready")) force tx_ready = 1'b1;
    else release tx_ready;

endmodule
