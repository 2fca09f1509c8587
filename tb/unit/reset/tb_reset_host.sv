`timescale 1ns / 1ps

module tb_reset_host;

  import gw_pkg::*;

  `include "reset_check.svh"

  logic host_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic chain_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic host_rst = 1'b1;
  logic scan_rst = 1'b1;
  logic chain_rst = 1'b1;
  logic tx_rst = 1'b1;
  always #10 host_clk = !host_clk;
  always #6.25 scan_clk = !scan_clk;
  always #5.555 chain_clk = !chain_clk;
  always #4 tx_clk = !tx_clk;

  logic          spi_sclk = 1'b0;
  logic          spi_cs_n = 1'b1;
  logic          spi_mosi = 1'b0;
  logic          spi_miso;
  logic          tw_scan_valid, tw_chain_valid;
  table_write_t  tw_scan, tw_chain;
  logic          scan_enable;
  logic [3:0]    flag_policy;
  logic [7:0]    deadline;
  logic [1:0]    report_valid = '0;
  logic [1:0]    report_ready;
  report_t [1:0] report = '0;
  logic          report_drop;
  logic [44:0]   scan_strobe = '0;
  logic [7:0]    tx_strobe = '0;
  logic [31:0]   chain_strobe = '0;

  gw_host dut (
    .host_clk(host_clk), .host_rst(host_rst), .scan_clk(scan_clk), .scan_rst(scan_rst),
    .chain_clk(chain_clk), .chain_rst(chain_rst), .tx_clk(tx_clk), .tx_rst(tx_rst),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .irq_n(),
    .tw_scan_valid(tw_scan_valid), .tw_scan(tw_scan),
    .tw_chain_valid(tw_chain_valid), .tw_chain(tw_chain),
    .scan_enable(scan_enable), .flag_policy(flag_policy), .idle_timeout(), .block_hold(),
    .deadline(deadline), .reset_request(),
    .report_valid(report_valid), .report_ready(report_ready), .report(report),
    .report_drop(report_drop),
    .scan_strobe(scan_strobe), .tx_strobe(tx_strobe), .chain_strobe(chain_strobe),
    .link_up(4'd0), .scan_active(1'b0));

  // registers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] FLAG_POLICY = 16'h0008;
  localparam logic [15:0] DEADLINE = 16'h000B;
  localparam logic [15:0] TABLE_SELECT = 16'h0010;
  localparam logic [15:0] TABLE_ADDRESS = 16'h0011;
  localparam logic [15:0] TABLE_STATUS = 16'h0013;
  localparam logic [15:0] COUNT = 16'h0200;
  localparam logic [15:0] TABLE_DATA = 16'h8000;
  localparam int LOST = 10;

  // spi master, mode 0 at 12.5 MHz
  task automatic spi_bit(input logic value, output logic seen);
    spi_mosi = value;
    #40;
    seen = spi_miso;
    spi_sclk = 1'b1;
    #40;
    spi_sclk = 1'b0;
  endtask

  task automatic spi_header(input logic [7:0] opcode, input logic [15:0] address);
    logic unused;
    spi_cs_n = 1'b0;
    #50;
    for (int i = 7; i >= 0; i--) spi_bit(opcode[i], unused);
    for (int i = 15; i >= 0; i--) spi_bit(address[i], unused);
  endtask

  task automatic spi_end();
    #50;
    spi_cs_n = 1'b1;
    #200;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic unused;
    spi_header(8'h02, address);
    for (int i = 31; i >= 0; i--) spi_bit(data[i], unused);
    spi_end();
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic unused;
    spi_header(8'h0b, address);
    for (int i = 7; i >= 0; i--) spi_bit(1'b0, unused);
    for (int i = 31; i >= 0; i--) spi_bit(1'b0, data[i]);
    spi_end();
  endtask

  // report sources, one per verdict unit
  report_t reports [2][$];
  int      reports_taken = 0;
  int      taken_late_in_scan_reset = 0;
  int      taken_in_host_reset = 0;
  longint  scan_cycle = 0;
  longint  scan_reset_edge = -1;

  always @(posedge scan_clk) begin
    scan_cycle++;
    if (scan_rst && scan_reset_edge < 0) scan_reset_edge = scan_cycle;
    if (!scan_rst) scan_reset_edge = -1;
    for (int unit = 0; unit < 2; unit++)
      if (report_valid[unit] && report_ready[unit]) begin
        reports_taken++;
        if (scan_rst && scan_cycle - scan_reset_edge >= 2) taken_late_in_scan_reset++;
        if (host_rst) taken_in_host_reset++;
        void'(reports[unit].pop_front());
      end
    #1;
    for (int unit = 0; unit < 2; unit++) begin
      report_valid[unit] = reports[unit].size() != 0;
      if (report_valid[unit]) report[unit] = reports[unit][0];
    end
  end

  // flag reports with QUEUE_OVERFLOW, lane 0 from unit 0 and lane 2 from unit 1
  task automatic queue_reports(input int count);
    report_t value;
    for (int i = 0; i < count; i++)
      for (int unit = 0; unit < 2; unit++) begin
        value = '0;
        value.lane = 2'(2 * unit);
        value.slot = 10'(i % 64);
        value.causes = 8'h01;
        reports[unit].push_back(value);
      end
  endtask

  // table beats seen by their holders
  table_write_t scan_beats [$];
  table_write_t chain_beats [$];
  int           tw_in_reset = 0;

  realtime      scan_beat_time;

  always @(posedge scan_clk) begin
    if (tw_scan_valid && (scan_rst || host_rst)) tw_in_reset++;
    if (tw_scan_valid && !scan_rst) begin
      if (scan_beats.size() == 0) scan_beat_time = $realtime;
      scan_beats.push_back(tw_scan);
    end
  end

  always @(posedge chain_clk) begin
    if (tw_chain_valid && (chain_rst || host_rst)) tw_in_reset++;
    if (tw_chain_valid && !chain_rst) chain_beats.push_back(tw_chain);
  end

  // settings seen in scan_clk while the scan or the host domain is in reset
  int settings_in_reset = 0;
  int drop_in_scan_reset = 0;

  always @(posedge scan_clk) begin
    if ((scan_rst || host_rst) && (deadline != 8'd100 || scan_enable || flag_policy != 4'd0)) settings_in_reset++;
    if (scan_rst && report_drop) drop_in_scan_reset++;
  end

  task automatic counter(input int index, output logic [31:0] value);
    spi_read(COUNT + 16'(index), value);
  endtask

  // one table word whose last bit lands about when the far domain leaves reset,
  // which must either reach its holder or set LOST
  task automatic timed_write(input bit to_chain, input int release_before, output bit arrived,
                             output bit lost, output bit correct);
    logic [31:0] status, data;
    logic        unused;
    table_write_t beat;
    data = 32'h5a000000 + 32'(release_before);
    spi_write(TABLE_STATUS, 32'(1) << LOST);
    spi_write(TABLE_SELECT, to_chain ? 32'd5 : 32'd1);
    spi_write(TABLE_ADDRESS, 32'd100);
    scan_beats.delete();
    chain_beats.delete();
    @(posedge host_clk);
    #5;
    fork
      begin
        spi_header(8'h02, TABLE_DATA);
        for (int i = 31; i >= 0; i--) spi_bit(data[i], unused);
        spi_end();
      end
      begin
        // the word arrives about write_arrival after the header starts
        if (to_chain) chain_rst = 1'b1;
        else scan_rst = 1'b1;
        #(write_arrival - 12.5 * release_before);
        if (to_chain) chain_rst = 1'b0;
        else scan_rst = 1'b0;
      end
    join
    #400;
    spi_read(TABLE_STATUS, status);
    lost = status[LOST];
    arrived = to_chain ? chain_beats.size() != 0 : scan_beats.size() != 0;
    beat = to_chain ? (arrived ? chain_beats[0] : '0) : (arrived ? scan_beats[0] : '0);
    correct = !arrived || ((to_chain ? chain_beats.size() : scan_beats.size()) == 1
                           && beat.table_id == (to_chain ? TABLE_GAP : TABLE_BITMAP)
                           && beat.addr == 15'd100 && beat.data == data);
  endtask

  initial begin : watchdog
    #3ms;
    $display("FAIL host.watchdog: the testbench did not reach its end");
    finish_bench("tb_reset_host");
  end

  realtime      write_arrival;
  logic [31:0]  value, previous, lane0_before, lane2_before, lane0_after, lane2_after;
  int           taken_before;
  bit           arrived, lost, correct, sweep_ok, late_ok;
  string        outcomes, domain;
  int           edges, quiet_edges, drop_low, drop_edges;
  bit           first_ready;
  realtime      header_start;

  initial begin : scenario
    repeat (10) @(posedge host_clk);
    #1 host_rst = 1'b0;
    scan_rst = 1'b0;
    chain_rst = 1'b0;
    tx_rst = 1'b0;
    repeat (10) @(posedge host_clk);

    spi_read(ID, value);
    check("host.spi.start", value == 32'h5341_5244, $sformatf("ID reads %h", value));
    spi_write(DEADLINE, 32'd90);
    spi_write(FLAG_POLICY, 32'd5);
    #500;
    check("host.settings.before", deadline == 8'd90 && flag_policy == 4'd5,
          $sformatf("deadline %0d, flag_policy %0d in scan_clk", deadline, flag_policy));

    // when a one-word table write reaches its holder, from the start of its header
    spi_write(TABLE_SELECT, 32'd1);
    spi_write(TABLE_ADDRESS, 32'd0);
    scan_beats.delete();
    @(posedge host_clk);
    #5 header_start = $realtime;
    spi_write(TABLE_DATA, 32'h1234);
    #500;
    write_arrival = scan_beat_time - header_start;
    check("host.tw_scan.before", scan_beats.size() == 1 && scan_beats[0].data == 32'h1234,
          $sformatf("%0d beats after a one-word write", scan_beats.size()));

    // scan reset in mid-traffic, reports flowing, held long enough for a
    // status read and a table burst inside it
    counter(61, lane0_before);
    counter(77, lane2_before);
    taken_before = reports_taken;
    queue_reports(400);
    repeat (20) @(posedge scan_clk);
    #3 scan_rst = 1'b1;
    plant_window = 1'b1;
    spi_read(STATUS, value);
    check("host.status.scan_rst", value[12], $sformatf("STATUS %h in a scan reset", value));
    spi_write(TABLE_STATUS, 32'(1) << LOST);
    scan_beats.delete();
    spi_write(TABLE_SELECT, 32'd1);
    spi_write(TABLE_DATA, 32'h0bad);
    plant_window = 1'b0;
    counter(1, value);
    @(posedge scan_clk);
    #1 scan_strobe[1] = 1'b1;
    @(posedge scan_clk);
    #1 scan_strobe[1] = 1'b0;
    #1000;
    counter(1, previous);
    check("host.strobe.scan_rst.during", previous == value + 1,
          $sformatf("counter moved by %0d for one strobe in the scan reset", previous - value));
    spi_read(TABLE_STATUS, value);
    check("host.tw_scan.scan_rst.during", tw_in_reset == 0 && scan_beats.size() == 0 && value[LOST],
          $sformatf("%0d beats in reset, %0d delivered, TABLE_STATUS %h", tw_in_reset, scan_beats.size(), value));
    check("host.report.scan_rst.during", taken_late_in_scan_reset == 0,
          $sformatf("%0d reports taken two or more scan clocks into the reset", taken_late_in_scan_reset));
    check("host.settings.scan_rst.during", settings_in_reset == 0,
          $sformatf("settings not at their reset values on %0d edges", settings_in_reset));
    check("host.report_drop.scan_rst.during", drop_in_scan_reset == 0,
          $sformatf("report_drop high on %0d edges in the scan reset", drop_in_scan_reset));

    // release, with a frame strobe in the first scan clock
    counter(0, value);
    @(posedge scan_clk);
    #1 scan_rst = 1'b0;
    scan_strobe[0] = 1'b1;
    @(posedge scan_clk);
    first_ready = report_ready != '0;
    check("host.settings.scan_rst.first", deadline == 8'd100 && !scan_enable,
          $sformatf("deadline %0d in the first clock, expected the reset value", deadline));
    #1 scan_strobe[0] = 1'b0;
    edges = 1;
    while (deadline != 8'd90 && edges < 200) begin
      @(posedge scan_clk);
      edges++;
    end
    $display("INFO the settings return %0d scan clocks after the scan reset", edges);
    check("host.report.scan_rst.first", !first_ready, "report_ready high in the first clock");
    check("host.settings.scan_rst.after", deadline == 8'd90 && flag_policy == 4'd5 && edges <= 12,
          $sformatf("settings back after %0d scan clocks, deadline %0d", edges, deadline));
    previous = value;
    while (reports[0].size() != 0 || reports[1].size() != 0) @(posedge scan_clk);
    #1000;
    counter(0, value);
    check("host.strobe.scan_rst.first", value == previous + 1,
          $sformatf("frame counter moved by %0d for one strobe in the first clock", value - previous));
    counter(61, lane0_after);
    counter(77, lane2_after);
    check("host.report.scan_rst.after",
          (lane0_after - lane0_before) + (lane2_after - lane2_before) == 32'(reports_taken - taken_before),
          $sformatf("%0d reports taken, the cause counters moved by %0d", reports_taken - taken_before,
                    (lane0_after - lane0_before) + (lane2_after - lane2_before)));

    // every write either reaches its holder or sets LOST, around the end of a
    // scan reset and of a chain reset
    for (int chain = 0; chain < 2; chain++) begin
      if (chain) domain = "chain";
      else domain = "scan";
      sweep_ok = 1'b1;
      late_ok = 1'b1;
      outcomes = "";
      for (int release_before = -4; release_before <= 24; release_before += 2) begin
        timed_write(chain == 1, release_before, arrived, lost, correct);
        if (arrived && lost) outcomes = {outcomes, $sformatf(" %0d:arrived+lost", release_before)};
        else if (arrived) outcomes = {outcomes, $sformatf(" %0d:arrived", release_before)};
        else if (lost) outcomes = {outcomes, $sformatf(" %0d:lost", release_before)};
        else outcomes = {outcomes, $sformatf(" %0d:missing", release_before)};
        if (!(arrived || lost) || !correct) sweep_ok = 1'b0;
        if (release_before >= 12 && (!arrived || lost)) late_ok = 1'b0;
      end
      $display("INFO %s writes by scan clocks from the release to the arrival:%s", domain, outcomes);
      check({"host.tw_", domain, ".", domain, "_rst.first"}, sweep_ok,
            {"a write neither arrived nor set LOST, or arrived changed:", outcomes});
      check({"host.tw_", domain, ".", domain, "_rst.after"}, late_ok,
            {"a write well after the release was lost:", outcomes});
    end
    check("host.tw.in_reset", tw_in_reset == 0, $sformatf("%0d table beats offered in reset", tw_in_reset));

    // chain reset alone, with a strobe in the first chain clock
    counter(45, previous);
    @(posedge chain_clk);
    #2 chain_rst = 1'b1;
    spi_read(STATUS, value);
    check("host.status.chain_rst", value[13], $sformatf("STATUS %h in a chain reset", value));
    @(posedge chain_clk);
    #1 chain_rst = 1'b0;
    chain_strobe[0] = 1'b1;
    @(posedge chain_clk);
    #1 chain_strobe[0] = 1'b0;
    #2000;
    counter(45, value);
    check("host.strobe.chain_rst.first", value == previous + 1,
          $sformatf("hit counter moved by %0d for one strobe in the first clock", value - previous));

    // tx reset alone
    counter(37, previous);
    @(posedge tx_clk);
    #2 tx_rst = 1'b1;
    spi_read(STATUS, value);
    check("host.status.tx_rst", value[14], $sformatf("STATUS %h in a tx reset", value));
    @(posedge tx_clk);
    #1 tx_rst = 1'b0;
    tx_strobe[0] = 1'b1;
    @(posedge tx_clk);
    #1 tx_strobe[0] = 1'b0;
    #2000;
    counter(37, value);
    check("host.strobe.tx_rst.first", value == previous + 1,
          $sformatf("sent counter moved by %0d for one strobe in the first clock", value - previous));

    // host reset, with reports held and a transaction in the first host clock
    // after it
    queue_reports(4);
    @(posedge host_clk);
    #2 host_rst = 1'b1;
    tw_in_reset = 0;
    settings_in_reset = 0;
    repeat (3) @(posedge scan_clk);
    drop_low = 0;
    repeat (100) begin
      @(posedge scan_clk);
      if (!report_drop) drop_low++;
    end
    @(posedge host_clk);
    #1 host_rst = 1'b0;
    fork
      spi_read(ID, value);
      begin
        quiet_edges = 0;
        drop_edges = 0;
        while (report_ready == '0 && quiet_edges < 50) begin
          @(posedge scan_clk);
          quiet_edges++;
          if (report_drop) drop_edges = quiet_edges;
        end
      end
    join
    check("host.report.host_rst.during", taken_in_host_reset == 0,
          $sformatf("%0d reports taken in the host reset", taken_in_host_reset));
    check("host.report_drop.host_rst.during", drop_low == 0,
          $sformatf("report_drop low on %0d scan edges in the host reset", drop_low));
    $display("INFO report_ready rises %0d scan clocks after the host reset", quiet_edges);
    check("host.report_drop.host_rst.first", drop_edges >= 1 && drop_edges <= 3,
          $sformatf("report_drop last high on scan edge %0d after the host reset, expected the first to the third",
                    drop_edges));
    check("host.report.host_rst.first", quiet_edges >= 5 && quiet_edges < 50,
          $sformatf("report_ready rose %0d scan clocks after the host reset, expected five or more", quiet_edges));
    check("host.tw.host_rst.during", tw_in_reset == 0, "table beats offered in the host reset");
    check("host.spi.host_rst.first", value == 32'h5341_5244, $sformatf("ID reads %h after the host reset", value));
    spi_read(DEADLINE, value);
    check("host.settings.host_rst.during", settings_in_reset == 0,
          $sformatf("settings not at their reset values on %0d edges of the host reset", settings_in_reset));
    check("host.settings.host_rst.after", value == 32'd100 && deadline == 8'd100,
          $sformatf("DEADLINE %0d, %0d in scan_clk after the host reset", value, deadline));
    counter(0, value);
    check("host.strobe.host_rst.after", value == 32'd0, $sformatf("frame counter %0d after the host reset", value));

    finish_bench("tb_reset_host");
  end

  always @(plant_window)
    if (plant_window && planted("ready")) force report_ready = 2'b11;
    else release report_ready;

endmodule
