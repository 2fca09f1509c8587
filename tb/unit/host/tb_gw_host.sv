`timescale 1ns/1ps

module tb_gw_host;

  import gw_pkg::*;

  // register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] VERSION = 16'h0001;
  localparam logic [15:0] CONTROL = 16'h0002;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] RESET = 16'h0004;
  localparam logic [15:0] IRQ_ENABLE = 16'h0005;
  localparam logic [15:0] IRQ_STATUS = 16'h0006;
  localparam logic [15:0] FLAG_POLICY = 16'h0008;
  localparam logic [15:0] IDLE_TIMEOUT = 16'h0009;
  localparam logic [15:0] BLOCK_HOLD = 16'h000a;
  localparam logic [15:0] DEADLINE = 16'h000b;
  localparam logic [15:0] TABLE_SELECT = 16'h0010;
  localparam logic [15:0] TABLE_ADDRESS = 16'h0011;
  localparam logic [15:0] TABLE_DATA = 16'h8000;
  localparam logic [15:0] TABLE_STATUS = 16'h0013;
  localparam logic [15:0] EVENT_COUNT = 16'h0018;
  localparam logic [15:0] FLAG_WORDS = 16'h0019;
  localparam logic [15:0] FLAGS = 16'h0100;
  localparam logic [15:0] COUNTS = 16'h0200;
  localparam logic [15:0] EVENT_WINDOW = 16'h4000;

  localparam int TX_BASE = 37;
  localparam int CHAIN_BASE = 45;
  localparam int CAUSE_BASE = 61;
  localparam int WRITTEN_ID = 93;
  localparam int LOST_ID = 94;
  localparam int LATE_BASE = 95;
  localparam int COUNTERS = 103;

  // clocks with unrelated phases
  logic host_clk = 0, scan_clk = 0, chain_clk = 0, tx_clk = 0;
  initial begin #3.1; forever #10.0 host_clk = !host_clk; end
  initial begin #1.7; forever #6.25 scan_clk = !scan_clk; end
  initial begin #0.9; forever #5.5556 chain_clk = !chain_clk; end
  initial begin #2.3; forever #4.0 tx_clk = !tx_clk; end

  logic host_rst = 1, scan_rst = 1, chain_rst = 1, tx_rst = 1;

  logic spi_sclk = 0, spi_cs_n = 1, spi_mosi = 0, spi_miso, irq_n;
  logic tw_scan_valid, tw_chain_valid;
  table_write_t tw_scan, tw_chain;
  logic scan_enable;
  logic [3:0] flag_policy;
  logic [15:0] idle_timeout, block_hold;
  logic [7:0] deadline;
  logic [3:0] reset_request;
  logic [1:0] report_valid = '0, report_ready;
  report_t [1:0] report = '0;
  logic [44:0] scan_strobe = '0;
  logic [7:0] tx_strobe = '0;
  logic [31:0] chain_strobe = '0;
  logic [3:0] link_up = '0;
  logic scan_active = 0;
  logic report_drop;

  gw_host dut (.*);

  int errors = 0;
  int checks = 0;

  // +quick shortens the long drains and repeats for the slower simulator
  bit quick = 0;
  initial quick = $test$plusargs("quick");

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, what);
    end
  endtask

  // spi master, mode 0, 50 MHz, at the pin limits of the SPI timing table.
  // MOSI is driven with the wrong bit outside its setup and hold window, and
  // MISO is sampled at the rising edge, where it must have been stable for
  // the FPGA clock-to-out, both board traces and the host setup time.
  localparam real HALF = 10.0;
  localparam real MOSI_SETUP = 4.0;
  localparam real MOSI_HOLD = 1.0;
  localparam real MISO_READY = 7.73;
  localparam real CS_HIGH = 40.0;
  realtime miso_changed = 0;
  bit      miso_watch = 0;
  int      setup_faults = 0, edge_faults = 0;
  logic [31:0] words [0:1023];
  realtime last_rise, previous_rise, first_data_rise;
  bit      spi_at_once = 0;

  always @(spi_miso) begin
    miso_changed = $realtime;
    if (miso_watch && spi_sclk !== 1'b0) edge_faults++;
  end

  // starts at a falling edge, or half a period after CS_N falls; spi_half
  // is lengthened only for the test at slow SCLK
  real spi_half = HALF;

  task automatic spi_bit(input logic out, output logic in);
    #(spi_half - MOSI_SETUP);
    spi_mosi = out;
    #(MOSI_SETUP);
    previous_rise = last_rise;
    spi_sclk = 1;
    in = spi_miso;
    if (miso_watch && $realtime - miso_changed < MISO_READY) setup_faults++;
    last_rise = $realtime;
    #(MOSI_HOLD);
    spi_mosi = !out;
    #(spi_half - MOSI_HOLD);
    spi_sclk = 0;
  endtask

  task automatic spi_begin();
    if (!spi_at_once) #($urandom_range(0, 19999) / 1000.0);
    spi_cs_n = 0;
  endtask

  // CS_N rises half a period after the last rising edge
  task automatic spi_end();
    spi_cs_n = 1;
    #(CS_HIGH + $urandom_range(0, 1) * $urandom_range(0, 59));
  endtask

  task automatic spi_header(input logic [7:0] opcode, input logic [15:0] address);
    logic in;
    for (int i = 7; i >= 0; i--) spi_bit(opcode[i], in);
    for (int i = 15; i >= 0; i--) spi_bit(address[i], in);
  endtask

  task automatic spi_write(input logic [15:0] address, input int count);
    logic in;
    spi_begin();
    spi_header(8'h02, address);
    for (int w = 0; w < count; w++)
      for (int i = 31; i >= 0; i--) spi_bit(words[w][i], in);
    spi_end();
  endtask

  task automatic write1(input logic [15:0] address, input logic [31:0] data);
    words[0] = data;
    spi_write(address, 1);
  endtask

  // a read leaves the edge ahead of the last address edge and the first data
  // edge in fetch_after and fetch_before for the counter test
  realtime fetch_after, fetch_before;

  task automatic spi_read(input logic [15:0] address, input int count);
    logic in;
    realtime before_rise;
    spi_begin();
    spi_header(8'h0b, address);
    before_rise = previous_rise;
    for (int i = 0; i < 8; i++) spi_bit(1'b0, in);
    miso_watch = 1;
    for (int w = 0; w < count; w++)
      for (int i = 31; i >= 0; i--) begin
        spi_bit(1'b0, in);
        words[w][i] = in;
        if (w == 0 && i == 31) first_data_rise = last_rise;
      end
    miso_watch = 0;
    fetch_after = before_rise;
    fetch_before = first_data_rise;
    spi_end();
  endtask

  task automatic read1(input logic [15:0] address, output logic [31:0] data);
    spi_read(address, 1);
    data = words[0];
  endtask

  // resets, released on a clock edge after at least 64 cycles
  task automatic reset_scan(input int cycles);
    scan_rst = 1;
    repeat (cycles) @(posedge scan_clk);
    scan_rst <= 0;
  endtask

  task automatic reset_chain(input int cycles);
    chain_rst = 1;
    repeat (cycles) @(posedge chain_clk);
    chain_rst <= 0;
  endtask

  task automatic reset_tx(input int cycles);
    tx_rst = 1;
    repeat (cycles) @(posedge tx_clk);
    tx_rst <= 0;
  endtask

  task automatic wait_ns(input real ns);
    #(ns);
  endtask

  // strobes and their expected counts
  bit          strobes_on = 0;
  bit          strobes_full = 0;
  int unsigned strobe_model [0:COUNTERS-1];
  logic [44:0] scan_pattern = '0;
  logic [7:0]  tx_pattern = '0;
  logic [31:0] chain_pattern = '0;
  logic [44:0] scan_once = '0;
  logic [7:0]  tx_once = '0;
  logic [31:0] chain_once = '0;

  always @(posedge scan_clk) begin
    if (scan_strobe != '0)
      for (int i = 0; i < 45; i++) if (scan_strobe[i]) count_strobe(i < 37 ? i : LATE_BASE + i - 37);
    if (scan_once != '0) begin
      scan_strobe <= scan_once;
      scan_once = '0;
    end else if (strobes_full) scan_strobe <= scan_pattern;
    else if (strobes_on) scan_strobe <= {$urandom, $urandom} & 45'h1fff_ffff_ffff;
    else scan_strobe <= '0;
  end

  always @(posedge tx_clk) begin
    if (tx_strobe != '0)
      for (int i = 0; i < 8; i++) if (tx_strobe[i]) count_strobe(TX_BASE + i);
    if (tx_once != '0) begin
      tx_strobe <= tx_once;
      tx_once = '0;
    end else if (strobes_full) tx_strobe <= tx_pattern;
    else if (strobes_on) tx_strobe <= 8'($urandom);
    else tx_strobe <= '0;
  end

  always @(posedge chain_clk) begin
    if (chain_strobe != '0)
      for (int u = 0; u < 2; u++)
        for (int k = 0; k < 8; k++) if (chain_strobe[16*u+k]) count_strobe(CHAIN_BASE + 8*u + k);
    if (chain_once != '0) begin
      chain_strobe <= chain_once;
      chain_once = '0;
    end else if (strobes_full) chain_strobe <= chain_pattern;
    else if (strobes_on) chain_strobe <= $urandom;
    else chain_strobe <= '0;
  end

  // report sources, one queue per verdict unit
  report_t unit_queue [0:1][0:2047];
  int      unit_head [0:1];
  int      unit_tail [0:1];
  report_t accepted [0:8191];
  int      accepted_count = 0;
  int      scan_reset_cycles = 0, host_reset_cycles = 0, host_release_cycles = 0, scan_running_cycles = 0;
  realtime scan_release_time = 0;
  bit      scan_first_pending = 0;

  initial begin
    unit_head[0] = 0; unit_head[1] = 0; unit_tail[0] = 0; unit_tail[1] = 0;
    for (int i = 0; i < COUNTERS; i++) strobe_model[i] = 0;
  end

  // a report is offered during resets too, and it must not be taken then;
  // the senders are told to drop it while the host bus is in reset
  always @(posedge scan_clk) begin
    if (host_reset_cycles > 3 && scan_running_cycles > 3) check(report_drop === 1'b1, "report_drop low during host reset");
    if (!host_rst && host_release_cycles > 3) check(report_drop === 1'b0, "report_drop high outside a host reset");
    for (int u = 0; u < 2; u++)
      if (report_valid[u] && report_ready[u]) begin
        if (scan_reset_cycles > 2) check(0, "report taken during scan reset");
        if (host_reset_cycles > 3) check(0, "report taken during host reset");
        if (scan_first_pending) begin
          check($realtime - scan_release_time < 50.0,
                $sformatf("first report after scan reset taken %0.1f ns after release", $realtime - scan_release_time));
          scan_first_pending = 0;
        end
        accepted[accepted_count] = report[u];
        accepted_count++;
        unit_head[u]++;
      end
    for (int u = 0; u < 2; u++)
      if (unit_head[u] != unit_tail[u]) begin
        report_valid[u] <= 1'b1;
        report[u] <= unit_queue[u][unit_head[u] % 2048];
      end else begin
        report_valid[u] <= 1'b0;
      end
    scan_reset_cycles = scan_rst ? scan_reset_cycles + 1 : 0;
    host_reset_cycles = host_rst ? host_reset_cycles + 1 : 0;
    host_release_cycles = host_rst ? 0 : host_release_cycles + 1;
    scan_running_cycles = scan_rst ? 0 : scan_running_cycles + 1;
  end

  task automatic offer(input int unit, input report_t item);
    unit_queue[unit][unit_tail[unit] % 2048] = item;
    unit_tail[unit]++;
  endtask

  task automatic wait_offered();
    while (unit_head[0] != unit_tail[0] || unit_head[1] != unit_tail[1]) @(posedge scan_clk);
    wait_ns(400);
  endtask

  function automatic report_t flag_report(input int lane, input int slot, input logic [7:0] causes);
    report_t r;
    r = '0;
    r.lane = 2'(lane);
    r.slot = 10'(slot);
    r.flow_hash = {$urandom, $urandom};
    r.causes = causes;
    return r;
  endfunction

  function automatic report_t event_report(input int lane, input int slot, input logic [7:0] causes);
    report_t r;
    r.is_event = 1'b1;
    r.lane = 2'(lane);
    r.slot = 10'(slot);
    r.sig = 11'($urandom);
    r.flow_hash = {$urandom, $urandom};
    r.end_offset = $urandom;
    r.causes = causes;
    return r;
  endfunction

  // host-side model, applied in acceptance order
  logic [31:0] sticky_model [0:127];
  int unsigned cause_model [0:31];
  int unsigned written_model = 0, lost_model = 0;
  report_t     queue_model [0:8191];
  int          queue_head = 0, queue_tail = 0;
  int          applied = 0;

  task automatic model_clear();
    for (int i = 0; i < 128; i++) sticky_model[i] = '0;
    for (int i = 0; i < 32; i++) cause_model[i] = 0;
    written_model = 0;
    lost_model = 0;
    queue_head = 0;
    queue_tail = 0;
    applied = accepted_count;
  endtask

  task automatic model_apply();
    report_t r;
    logic [7:0] causes;
    while (applied < accepted_count) begin
      r = accepted[applied];
      applied++;
      causes = r.causes;
      if (r.is_event) begin
        if (queue_tail - queue_head < 512) begin
          queue_model[queue_tail % 8192] = r;
          queue_tail++;
          written_model++;
        end else begin
          lost_model++;
          causes[CAUSE_EVENT_LOST] = 1'b1;
        end
      end
      // a frame that found no slot reports slot 0 of its lane, and no bit is set for it
      if ((!r.is_event || causes != '0) && !r.causes[CAUSE_FLOW_TABLE_FULL])
        sticky_model[{r.lane, r.slot[9:5]}][r.slot[4:0]] = 1'b1;
      for (int c = 0; c < 8; c++) if (causes[c]) cause_model[8*r.lane+c]++;
    end
  endtask

  // reads and compares
  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read1(address, data);
    check(data == value, $sformatf("%s: read %08x expected %08x", what, data, value));
  endtask

  task automatic check_flags(input string what);
    int words_set;
    model_apply();
    spi_read(FLAGS, 128);
    words_set = 0;
    for (int i = 0; i < 128; i++) begin
      check(words[i] == sticky_model[i],
            $sformatf("%s: flag word %0d read %08x expected %08x", what, i, words[i], sticky_model[i]));
      if (sticky_model[i] != '0) words_set++;
    end
    expect_read(FLAG_WORDS, 32'(words_set), {what, ": FLAG_WORDS"});
  endtask

  task automatic check_counters(input string what);
    model_apply();
    spi_read(COUNTS, COUNTERS);
    for (int i = 0; i < CAUSE_BASE; i++)
      check(words[i] == strobe_model[i],
            $sformatf("%s: counter %0d read %0d expected %0d", what, i, words[i], strobe_model[i]));
    for (int i = 0; i < 32; i++)
      check(words[CAUSE_BASE+i] == cause_model[i],
            $sformatf("%s: cause counter %0d read %0d expected %0d", what, i, words[CAUSE_BASE+i], cause_model[i]));
    check(words[WRITTEN_ID] == written_model, $sformatf("%s: events written %0d expected %0d", what, words[WRITTEN_ID], written_model));
    check(words[LOST_ID] == lost_model, $sformatf("%s: events lost %0d expected %0d", what, words[LOST_ID], lost_model));
    for (int i = LATE_BASE; i < COUNTERS; i++)
      check(words[i] == strobe_model[i],
            $sformatf("%s: counter %0d read %0d expected %0d", what, i, words[i], strobe_model[i]));
  endtask

  function automatic logic [31:0] event_word(input report_t r, input int k);
    case (k)
      0: return {2'b10, r.lane, 2'b00, r.slot, 5'b0, r.sig};
      1: return r.flow_hash[63:32];
      2: return r.flow_hash[31:0];
      default: return r.end_offset;
    endcase
  endfunction

  // drain n events in one burst and compare with the model
  task automatic drain(input int count, input string what);
    model_apply();
    spi_read(EVENT_WINDOW, 4 * count);
    for (int e = 0; e < count; e++) begin
      if (queue_head < queue_tail) begin
        for (int k = 0; k < 4; k++)
          check(words[4*e+k] == event_word(queue_model[queue_head % 8192], k),
                $sformatf("%s: event %0d word %0d read %08x expected %08x", what, e, k,
                          words[4*e+k], event_word(queue_model[queue_head % 8192], k)));
        queue_head++;
      end else begin
        for (int k = 0; k < 4; k++)
          check(words[4*e+k] == '0, $sformatf("%s: empty event %0d word %0d read %08x", what, e, k, words[4*e+k]));
      end
    end
  endtask

  // table beats seen in the destination clocks
  table_write_t scan_beats [0:4095];
  table_write_t chain_beats [0:4095];
  int scan_beat_count = 0, chain_beat_count = 0;

  always @(posedge scan_clk)
    if (tw_scan_valid) begin
      scan_beats[scan_beat_count % 4096] = tw_scan;
      scan_beat_count++;
    end

  always @(posedge chain_clk)
    if (tw_chain_valid) begin
      chain_beats[chain_beat_count % 4096] = tw_chain;
      chain_beat_count++;
    end

  // settings seen in scan_clk never show a value that the host did not write
  logic [44:0] legal [0:255];
  int          legal_count = 0;
  logic [44:0] scan_settings, last_scan_settings;
  logic [44:0] host_settings;
  localparam logic [44:0] DEFAULT_SETTINGS = {1'b0, 4'b0, 16'd2289, 16'd9155, 8'd100};

  assign scan_settings = {scan_enable, flag_policy, idle_timeout, block_hold, deadline};

  task automatic remember_settings();
    legal[legal_count % 256] = host_settings;
    legal_count++;
  endtask

  always @(posedge scan_clk) begin
    if (scan_settings != last_scan_settings && scan_settings != DEFAULT_SETTINGS) begin
      bit found;
      found = 0;
      for (int i = 0; i < 256 && i < legal_count; i++) if (legal[i] == scan_settings) found = 1;
      check(found, $sformatf("torn settings %012x", scan_settings));
    end
    last_scan_settings <= scan_settings;
  end

  task automatic write_setting(input logic [15:0] address, input logic [31:0] data);
    case (address)
      CONTROL: host_settings[44] = data[0];
      FLAG_POLICY: host_settings[43:40] = data[3:0];
      IDLE_TIMEOUT: host_settings[39:24] = data[15:0];
      BLOCK_HOLD: host_settings[23:8] = data[15:0];
      default: host_settings[7:0] = data[7:0];
    endcase
    remember_settings();
    write1(address, data);
  endtask

  // table loads
  task automatic load_table(input int table_id, input int base, input int count, input string what);
    int scan_before, chain_before;
    logic [31:0] data [0:255];
    table_write_t expected;
    scan_before = scan_beat_count;
    chain_before = chain_beat_count;
    write1(TABLE_SELECT, 32'(table_id));
    write1(TABLE_ADDRESS, 32'(base));
    for (int i = 0; i < count; i++) begin
      data[i] = $urandom;
      words[i] = data[i];
    end
    spi_write(TABLE_DATA, count);
    wait_ns(300);
    if (table_id == 5) begin
      check(chain_beat_count - chain_before == count && scan_beat_count == scan_before,
            $sformatf("%s: %0d chain beats, %0d scan beats", what, chain_beat_count - chain_before, scan_beat_count - scan_before));
      for (int i = 0; i < count && i < chain_beat_count - chain_before; i++) begin
        expected = {3'(table_id), 15'(base + i), data[i]};
        check(chain_beats[(chain_before + i) % 4096] == expected, $sformatf("%s: chain beat %0d", what, i));
      end
    end else begin
      check(scan_beat_count - scan_before == count && chain_beat_count == chain_before,
            $sformatf("%s: %0d scan beats, %0d chain beats", what, scan_beat_count - scan_before, chain_beat_count - chain_before));
      for (int i = 0; i < count && i < scan_beat_count - scan_before; i++) begin
        expected = {3'(table_id), 15'(base + i), data[i]};
        check(scan_beats[(scan_before + i) % 4096] == expected, $sformatf("%s: scan beat %0d", what, i));
      end
    end
    expect_read(TABLE_ADDRESS, 32'((base + count) % 32768), {what, ": address after load"});
  endtask

  // a counter read while it counts lies between the counts at the last two
  // address edges and at the first data edge
  int unsigned counts_at [0:COUNTERS-1];

  task automatic read_while_counting(input int id, input int reads, input string what);
    int unsigned lower, upper, previous;
    realtime stamp;
    previous = 0;
    for (int r = 0; r < reads; r++) begin
      spi_read(COUNTS + 16'(id), 1);
      check(words[0] >= previous, $sformatf("%s: read %0d went back from %0d to %0d", what, r, previous, words[0]));
      previous = words[0];
      lower = history_lookup(id, fetch_after);
      upper = history_lookup(id, fetch_before);
      check(words[0] >= lower && words[0] <= upper,
            $sformatf("%s: read %0d value %0d outside %0d..%0d", what, r, words[0], lower, upper));
    end
  endtask

  // running count of one counter by time, kept for the coherence test
  int          watch_id = 0;
  int unsigned history_count [0:65535];
  realtime     history_time [0:65535];
  int          history_size = 0;

  task automatic count_strobe(input int id);
    strobe_model[id]++;
    if (id == watch_id) begin
      history_count[history_size % 65536] = strobe_model[id];
      history_time[history_size % 65536] = $realtime;
      history_size++;
    end
  endtask

  function automatic int unsigned history_lookup(input int id, input realtime at);
    int unsigned value;
    value = 0;
    for (int i = (history_size > 65536 ? history_size - 65536 : 0); i < history_size; i++)
      if (history_time[i % 65536] <= at) value = history_count[i % 65536];
    return value;
  endfunction

  // reset request pulses
  realtime request_rose [0:3], request_fell [0:3];
  always @(posedge reset_request[0]) request_rose[0] = $realtime;
  always @(posedge reset_request[1]) request_rose[1] = $realtime;
  always @(posedge reset_request[2]) request_rose[2] = $realtime;
  always @(posedge reset_request[3]) request_rose[3] = $realtime;
  always @(negedge reset_request[0]) request_fell[0] = $realtime;
  always @(negedge reset_request[1]) request_fell[1] = $realtime;
  always @(negedge reset_request[2]) request_fell[2] = $realtime;
  always @(negedge reset_request[3]) request_fell[3] = $realtime;


  task automatic burst_settings(input logic [31:0] policy, input logic [31:0] idle,
                                input logic [31:0] hold, input logic [31:0] limit);
    host_settings[43:40] = policy[3:0];
    remember_settings();
    host_settings[39:24] = idle[15:0];
    remember_settings();
    host_settings[23:8] = hold[15:0];
    remember_settings();
    host_settings[7:0] = limit[7:0];
    remember_settings();
    words[0] = policy;
    words[1] = idle;
    words[2] = hold;
    words[3] = limit;
    spi_write(FLAG_POLICY, 4);
  endtask

  task automatic check_scan_settings(input string what);
    wait_ns(500);
    check(scan_settings == host_settings,
          $sformatf("%s: scan settings %012x expected %012x", what, scan_settings, host_settings));
  endtask

  task automatic check_known(input string what);
    // a reduction gives x when any bit is unknown
    check((^{spi_miso, irq_n, tw_scan_valid, tw_chain_valid, scan_enable, flag_policy,
             idle_timeout, block_hold, deadline, reset_request, report_ready}) !== 1'bx,
          $sformatf("%s: unknown control output miso %b irq %b tw %b %b settings %b reset %b ready %b", what,
                    spi_miso, irq_n, tw_scan_valid, tw_chain_valid, scan_settings, reset_request, report_ready));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    check_known("after reset");
    expect_read(ID, 32'h5341_5244, "ID");
    expect_read(VERSION, 32'h0001_0000, "VERSION");
    spi_read(CONTROL, 10);
    check(words[0] == 0, "CONTROL default");
    check(words[1] == 32'h0000_0a00, $sformatf("STATUS default %08x", words[1]));
    check(words[2] == 0 && words[3] == 0 && words[4] == 0 && words[5] == 0, "RESET and IRQ defaults");
    check(words[6] == 0, "FLAG_POLICY default");
    check(words[7] == 2289, "IDLE_TIMEOUT default");
    check(words[8] == 9155, "BLOCK_HOLD default");
    check(words[9] == 100, "DEADLINE default");
    check(scan_settings == DEFAULT_SETTINGS, "scan settings default");

    // every field with all bits flipping between writes
    write_setting(IDLE_TIMEOUT, 32'h0000_00ff);
    write_setting(IDLE_TIMEOUT, 32'h0000_ff00);
    write_setting(BLOCK_HOLD, 32'h0000_aaaa);
    write_setting(BLOCK_HOLD, 32'h0000_5555);
    write_setting(DEADLINE, 32'h0000_03ff);
    write_setting(DEADLINE, 32'h0000_0155);
    expect_read(DEADLINE, 32'h0000_0055, "DEADLINE keeps bits 7:0");
    write_setting(FLAG_POLICY, 32'h0000_000f);
    write_setting(FLAG_POLICY, 32'h0000_0005);
    write_setting(CONTROL, 32'h0000_0001);
    check_scan_settings("single writes");
    spi_read(CONTROL, 10);
    check(words[0] == 1, "CONTROL read back");
    check(words[6] == 5 && words[7] == 16'hff00 && words[8] == 16'h5555 && words[9] == 8'h55,
          "settings read back");
    check(words[1][1] == 1'b1, "STATUS.CLEARING with SCAN_ENABLE set and no session");
    scan_active = 1;
    wait_ns(200);
    read1(STATUS, data);
    check(data[1:0] == 2'b01, $sformatf("STATUS session %08x", data));
    scan_active = 0;
    link_up = 4'b0101;
    wait_ns(200);
    read1(STATUS, data);
    check(data[11:8] == 4'b0101, $sformatf("STATUS links %08x", data));
    burst_settings(32'h0000_000a, 32'h0000_1234, 32'h0000_edcb, 32'h0000_0200);
    check_scan_settings("burst write");
    write_setting(CONTROL, 32'h0000_0000);
    burst_settings(32'h0000_0000, 32'd2289, 32'd9155, 32'd100);
    check_scan_settings("defaults again");

    write1(IRQ_ENABLE, 32'h0000_0003);
    expect_read(IRQ_ENABLE, 32'h0000_0003, "IRQ_ENABLE");
    write1(IRQ_ENABLE, 32'h0000_0000);
    expect_read(IRQ_ENABLE, 32'h0000_0000, "IRQ_ENABLE cleared");
    write1(TABLE_SELECT, 32'h0000_0005);
    expect_read(TABLE_SELECT, 32'h0000_0005, "TABLE_SELECT");
    write1(TABLE_ADDRESS, 32'h0000_7abc);
    expect_read(TABLE_ADDRESS, 32'h0000_7abc, "TABLE_ADDRESS");
    expect_read(TABLE_DATA, 32'h0000_0000, "TABLE_DATA reads zero");
    write1(ID, 32'h1234_5678);
    expect_read(ID, 32'h5341_5244, "ID is read only");
    expect_read(16'h0007, 32'h0, "unused address");
    expect_read(16'h3fff, 32'h0, "far unused address");
    expect_read(16'h0012, 32'h0, "old table data address");
    expect_read(COUNTS + 16'(COUNTERS), 32'h0, "past the last counter");

    // reset requests hold for 128 host clocks
    // a write takes effect up to 105 ns after its last rising edge
    write1(RESET, 32'h0000_0007);
    wait_ns(60);
    check(reset_request == 4'b0111, $sformatf("reset_request %b", reset_request));
    expect_read(RESET, 32'h0000_0007, "RESET while held");
    wait_ns(3000);
    check(reset_request == 4'b0000, "reset_request cleared");
    for (int b = 0; b < 3; b++)
      check(request_fell[b] - request_rose[b] > 2555.0 && request_fell[b] - request_rose[b] < 2565.0,
            $sformatf("reset_request[%0d] held %0.1f ns", b, request_fell[b] - request_rose[b]));
    write1(RESET, 32'h0000_0008);
    wait_ns(60);
    check(reset_request == 4'b1000, "host reset request");
    wait_ns(3000);
    check(request_fell[3] - request_rose[3] > 2555.0 && request_fell[3] - request_rose[3] < 2565.0,
          "reset_request[3] hold");
    check(setup_faults == 0, $sformatf("%0d miso setup faults", setup_faults));
  endtask

  task automatic test_tables();
    logic [31:0] data;
    int count_before;
    load_table(1, 0, 24, "bitmap");
    load_table(2, 4090, 12, "bucket");
    load_table(3, 8180, 20, "metadata");
    load_table(4, 32760, 16, "bytes wrap");
    load_table(5, 100, 24, "gap");
    expect_read(TABLE_STATUS, 32'h0, "TABLE_STATUS clean");

    // refused while scanning
    write_setting(CONTROL, 32'h1);
    count_before = scan_beat_count;
    write1(TABLE_SELECT, 32'h1);
    write1(TABLE_DATA, 32'h1111_2222);
    wait_ns(300);
    check(scan_beat_count == count_before, "table write while SCAN_ENABLE set");
    expect_read(TABLE_STATUS, 32'h0000_0100, "TABLE_STATUS rejected");
    read1(STATUS, data);
    check(data[3], "STATUS.TABLE_ERROR");
    write1(TABLE_STATUS, 32'h0000_0100);
    expect_read(TABLE_STATUS, 32'h0, "TABLE_STATUS cleared");
    write_setting(CONTROL, 32'h0);

    // bad table ids
    count_before = scan_beat_count + chain_beat_count;
    write1(TABLE_SELECT, 32'h0);
    write1(TABLE_DATA, 32'h3333_4444);
    write1(TABLE_SELECT, 32'h6);
    write1(TABLE_DATA, 32'h5555_6666);
    wait_ns(300);
    check(scan_beat_count + chain_beat_count == count_before, "table write with a bad id");
    expect_read(TABLE_STATUS, 32'h0000_0200, "TABLE_STATUS select");
    write1(TABLE_STATUS, 32'h0000_0700);
    expect_read(TABLE_STATUS, 32'h0, "TABLE_STATUS cleared again");
  endtask

  task automatic test_counters_random();
    strobes_on = 1;
    wait_ns(20_000);
    strobes_on = 0;
    wait_ns(4_000);
    check_counters("random strobes");

    // every strobe on every clock
    scan_pattern = '1;
    tx_pattern = '1;
    chain_pattern = '1;
    strobes_full = 1;
    wait_ns(20_000);
    strobes_full = 0;
    wait_ns(4_000);
    check_counters("every strobe every clock");
  endtask

  task automatic test_flags();
    logic [31:0] mask;
    int word;
    for (int i = 0; i < (quick ? 100 : 300); i++)
      offer(i % 2, flag_report(int'($urandom_range(0, 3)), int'($urandom_range(0, 1023)),
                               8'($urandom_range(1, 255))));
    // one slot hit many times in a row, then every slot of one word in turn
    for (int i = 0; i < 20; i++) offer(0, flag_report(2, 77, 8'h04));
    for (int i = 0; i < 32; i++) offer(i % 2, flag_report(1, 32 * 9 + i, 8'h01));
    wait_offered();
    check_flags("flag reports");
    check_counters("flag reports");

    write1(IRQ_ENABLE, 32'h2);
    wait_ns(200);
    check(!irq_n, "irq_n with flags set");
    expect_read(IRQ_STATUS, 32'h2, "IRQ_STATUS flags");

    // write one to clear, some whole words, some single bits
    for (int i = 0; i < (quick ? 8 : 40); i++) begin
      word = int'($urandom_range(0, 127));
      mask = (i % 2 == 0) ? 32'hffff_ffff : $urandom;
      sticky_model[word] &= ~mask;
      write1(FLAGS + 16'(word), mask);
    end
    if (!quick) check_flags("after clearing some");
    for (int i = 0; i < 128; i++) words[i] = 32'hffff_ffff;
    for (int i = 0; i < 128; i++) sticky_model[i] = '0;
    spi_write(FLAGS, 128);
    if (quick) expect_read(FLAG_WORDS, 32'h0, "FLAG_WORDS after clearing all");
    else check_flags("after clearing all");
    wait_ns(200);
    check(irq_n, "irq_n released");
    write1(IRQ_ENABLE, 32'h0);
  endtask

  // flag reports of frames without a slot, alone and with another cause, then
  // ordinary flag reports for the same slot 0 of every lane
  task automatic test_no_slot();
    logic [7:0] no_slot, no_slot_late;
    int unsigned previous [0:31];
    int unsigned expected;
    no_slot = 8'(1 << CAUSE_FLOW_TABLE_FULL);
    no_slot_late = no_slot | 8'(1 << CAUSE_LATE);

    for (int i = 0; i < 128; i++) words[i] = 32'hffff_ffff;
    for (int i = 0; i < 128; i++) sticky_model[i] = '0;
    spi_write(FLAGS, 128);
    expect_read(FLAG_WORDS, 32'h0, "FLAG_WORDS before reports without a slot");
    spi_read(COUNTS + 16'(CAUSE_BASE), 32);
    for (int i = 0; i < 32; i++) previous[i] = words[i];

    // no bit, but the causes count
    for (int l = 0; l < 4; l++) begin
      offer(l % 2, flag_report(l, 0, no_slot));
      offer(l % 2, flag_report(l, 0, no_slot_late));
    end
    wait_offered();
    expect_read(FLAG_WORDS, 32'h0, "FLAG_WORDS after reports without a slot");
    spi_read(FLAGS, 128);
    for (int i = 0; i < 128; i++)
      check(words[i] == '0, $sformatf("flag word %0d read %08x after reports without a slot", i, words[i]));
    spi_read(COUNTS + 16'(CAUSE_BASE), 32);
    for (int l = 0; l < 4; l++)
      for (int c = 0; c < 8; c++) begin
        expected = previous[8*l+c] + (c == CAUSE_FLOW_TABLE_FULL ? 2 : c == CAUSE_LATE ? 1 : 0);
        check(words[8*l+c] == expected,
              $sformatf("lane %0d cause %0d counted %0d expected %0d after reports without a slot",
                        l, c, words[8*l+c], expected));
      end
    check_flags("reports without a slot");
    check_counters("reports without a slot");

    // slot 0 itself still takes a bit
    for (int l = 0; l < 4; l++) offer(l % 2, flag_report(l, 0, 8'(1 << CAUSE_LATE)));
    wait_offered();
    expect_read(FLAG_WORDS, 32'd4, "FLAG_WORDS after flag reports for slot 0");
    spi_read(FLAGS, 128);
    for (int i = 0; i < 128; i++)
      check(words[i] == (i % 32 == 0 ? 32'h1 : 32'h0),
            $sformatf("flag word %0d read %08x after flag reports for slot 0", i, words[i]));
    check_flags("flag reports for slot 0");
    check_counters("flag reports for slot 0");

    for (int l = 0; l < 4; l++) sticky_model[32*l] = '0;
    for (int l = 0; l < 4; l++) write1(FLAGS + 16'(32*l), 32'h1);
    expect_read(FLAG_WORDS, 32'h0, "FLAG_WORDS after clearing slot 0");
  endtask

  task automatic test_events();
    logic [31:0] data;
    for (int i = 0; i < (quick ? 12 : 40); i++)
      offer(i % 2, event_report(int'($urandom_range(0, 3)), int'($urandom_range(0, 1023)),
                                (i % 5 == 0) ? 8'h41 : 8'h00));
    wait_offered();
    expect_read(EVENT_COUNT, quick ? 32'd12 : 32'd40, "EVENT_COUNT");
    write1(IRQ_ENABLE, 32'h1);
    wait_ns(200);
    check(!irq_n, "irq_n with events");
    read1(IRQ_STATUS, data);
    check(data[0], "IRQ_STATUS events");
    drain(1, "first event");
    drain(9, "events 1 to 9");
    drain(quick ? 2 : 30, "rest of the events");
    drain(2, "empty queue");
    expect_read(EVENT_COUNT, 32'd0, "EVENT_COUNT drained");
    wait_ns(200);
    check(irq_n, "irq_n after drain");
    write1(IRQ_ENABLE, 32'h0);
    check_flags("event causes");
    check_counters("events");

    // words read in part pop nothing; the last word alone pops
    for (int i = 0; i < 3; i++) offer(1, event_report(3, 900 + i, 8'h00));
    wait_offered();
    model_apply();
    spi_read(EVENT_WINDOW, 3);
    for (int k = 0; k < 3; k++)
      check(words[k] == event_word(queue_model[queue_head % 8192], k), "partial event read");
    expect_read(EVENT_COUNT, 32'd3, "no pop on a partial read");
    read1(EVENT_WINDOW + 16'd3, data);
    check(data == event_word(queue_model[queue_head % 8192], 3), "last word alone");
    queue_head++;
    expect_read(EVENT_COUNT, 32'd2, "pop on the last word");
    drain(2, "after a single pop");

    // a burst that stops inside the second event pops only the first, and
    // the two flows share a slot and are told apart by their hashes
    for (int i = 0; i < 2; i++) offer(0, event_report(1, 10, 8'h00));
    wait_offered();
    model_apply();
    spi_read(EVENT_WINDOW, 6);
    for (int k = 0; k < 4; k++)
      check(words[k] == event_word(queue_model[queue_head % 8192], k), "first event of a cut burst");
    for (int k = 0; k < 2; k++)
      check(words[4+k] == event_word(queue_model[(queue_head + 1) % 8192], k), "second event of a cut burst");
    queue_head++;
    expect_read(EVENT_COUNT, 32'd1, "cut burst");
    drain(1, "rest of a cut burst");
  endtask

  task automatic test_overflow();
    int extra;
    extra = 37;
    for (int i = 0; i < 512 + extra; i++)
      offer(i % 2, event_report(i % 4, (i * 7) % 1024, 8'h00));
    wait_offered();
    expect_read(EVENT_COUNT, 32'd512, "EVENT_COUNT full");
    model_apply();
    check(lost_model == 32'(extra), "model lost count");
    check_counters("overflow");
    check_flags("overflow");
    // the short form drains the head only and leaves the rest to the host reset
    if (quick) begin
      drain(24, "head of the full queue");
      expect_read(EVENT_COUNT, 32'd488, "EVENT_COUNT after a partial drain");
    end else begin
      for (int i = 0; i < 8; i++) drain(64, $sformatf("full queue part %0d", i));
      expect_read(EVENT_COUNT, 32'd0, "EVENT_COUNT after overflow drain");
      drain(1, "empty after overflow");
    end
  endtask

  // Below about 8 MHz the word after the next one is fetched before the
  // falling edge that loads the next one, which the two read buffers cover.
  task automatic test_slow_sclk();
    real halves [0:2] = '{500.0, 70.0, 23.0};
    for (int k = 0; k < 3; k++) begin
      spi_half = halves[k];
      spi_read(ID, 3);
      check(words[0] == 32'h5341_5244 && words[1] == 32'h0001_0000 && words[2] == 0,
            $sformatf("registers at %0.1f ns half period %08x %08x %08x", halves[k], words[0], words[1], words[2]));
      for (int i = 0; i < 5; i++) offer(i % 2, event_report(i % 4, 200 + i, 8'h00));
      wait_offered();
      drain(5, $sformatf("events at %0.1f ns half period", halves[k]));
      write_setting(DEADLINE, 32'(100 + k));
      spi_read(DEADLINE, 1);
      check(words[0] == 32'(100 + k), $sformatf("DEADLINE at %0.1f ns half period", halves[k]));
    end
    spi_half = HALF;
    write_setting(DEADLINE, 32'd128);
    check_scan_settings("after slow SCLK");
  endtask

  task automatic test_read_while_counting();
    int ids [0:2];
    ids[0] = 0;
    ids[1] = TX_BASE + 3;
    ids[2] = CHAIN_BASE + 8 + 5;
    for (int t = 0; t < 3; t++) begin
      watch_id = ids[t];
      history_size = 0;
      scan_pattern = (t == 0) ? 45'h1 : 45'h0;
      tx_pattern = (t == 1) ? 8'h08 : 8'h00;
      chain_pattern = (t == 2) ? 32'h0020_0000 : 32'h0;
      strobes_full = 1;
      wait_ns(1000);
      read_while_counting(ids[t], quick ? 4 : 12, $sformatf("counter %0d while counting", ids[t]));
      strobes_full = 0;
    end
    wait_ns(4000);
    check_counters("after reads while counting");
  endtask

  // a table write whose far side leaves reset around the moment the write
  // lands must either arrive or set the lost bit
  int delivered_trials = 0, lost_trials = 0, false_alarms = 0;

  task automatic table_write_across_reset(input int table_id, input real offset);
    int count_before;
    logic [31:0] data, value;
    table_write_t beat;
    realtime start;
    count_before = (table_id == 5) ? chain_beat_count : scan_beat_count;
    write1(TABLE_SELECT, 32'(table_id));
    write1(TABLE_ADDRESS, 32'h0000_0100);
    value = $urandom;
    words[0] = value;
    spi_at_once = 1;
    start = $realtime;
    fork
      spi_write(TABLE_DATA, 1);
      begin
        if (table_id == 5) chain_rst = 1; else scan_rst = 1;
        // last data edge is 55 bit times after the first
        wait_ns(HALF + 55 * 2 * HALF + offset);
        if (table_id == 5) begin @(posedge chain_clk); chain_rst <= 0; end
        else begin @(posedge scan_clk); scan_rst <= 0; end
      end
    join
    spi_at_once = 0;
    wait_ns(500);
    read1(TABLE_STATUS, data);
    if ((table_id == 5 ? chain_beat_count : scan_beat_count) != count_before) begin
      delivered_trials++;
      if (table_id == 5) beat = chain_beats[count_before % 4096];
      else beat = scan_beats[count_before % 4096];
      check(beat.data == value, "beat across reset");
      if (data[10]) false_alarms++;
      if (offset <= -100.0) check(!data[10], "LOST after a reset that ended before the write");
    end else begin
      check(data[10], $sformatf("table %0d write lost without LOST at offset %0.1f", table_id, offset));
      lost_trials++;
    end
    if (data[10]) write1(TABLE_STATUS, 32'h0000_0400);
  endtask

  // the same with the far reset asserted just after the write lands
  task automatic table_write_into_reset(input int table_id, input real offset);
    int count_before;
    logic [31:0] data, value;
    table_write_t beat;
    count_before = (table_id == 5) ? chain_beat_count : scan_beat_count;
    write1(TABLE_SELECT, 32'(table_id));
    write1(TABLE_ADDRESS, 32'h0000_0200);
    value = $urandom;
    words[0] = value;
    spi_at_once = 1;
    fork
      spi_write(TABLE_DATA, 1);
      begin
        wait_ns(HALF + 55 * 2 * HALF + offset);
        if (table_id == 5) begin
          chain_rst = 1;
          repeat (70) @(posedge chain_clk);
          chain_rst <= 0;
        end else begin
          scan_rst = 1;
          repeat (70) @(posedge scan_clk);
          scan_rst <= 0;
        end
      end
    join
    spi_at_once = 0;
    wait_ns(500);
    read1(TABLE_STATUS, data);
    if ((table_id == 5 ? chain_beat_count : scan_beat_count) != count_before) begin
      delivered_trials++;
      if (table_id == 5) beat = chain_beats[count_before % 4096];
      else beat = scan_beats[count_before % 4096];
      check(beat.data == value, "beat into reset");
      if (data[10]) false_alarms++;
    end else begin
      check(data[10], $sformatf("table %0d write dropped without LOST at offset %0.1f", table_id, offset));
      lost_trials++;
    end
    if (data[10]) write1(TABLE_STATUS, 32'h0000_0400);
  endtask

  task automatic test_scan_reset();
    burst_settings(32'h3, 32'h0101, 32'h0202, 32'h0033);
    write_setting(CONTROL, 32'h1);
    check_scan_settings("count_before scan reset");
    strobes_on = 1;
    for (int i = 0; i < 400; i++)
      offer(i % 2, flag_report(i % 4, (i * 13) % 1024, 8'(1 << (i % 8))));
    wait_ns(1000);
    reset_scan(70);
    scan_release_time = $realtime;
    scan_first_pending = 1;
    wait_ns(100);
    check(scan_settings == DEFAULT_SETTINGS || scan_settings == host_settings, "settings right after scan reset");
    wait_offered();
    check(!scan_first_pending, "report offered at scan reset release taken");
    strobes_on = 0;
    check_scan_settings("after scan reset");
    wait_ns(4000);
    check_flags("scan reset");
    check_counters("scan reset");

    // strobe in the first cycle after release
    scan_rst = 1;
    repeat (69) @(posedge scan_clk);
    @(negedge scan_clk) scan_once = 45'h10;
    @(posedge scan_clk) scan_rst <= 0;
    wait_ns(4000);
    check_counters("strobe right after scan reset");

    write_setting(CONTROL, 32'h0);
    for (int i = 0; i < (quick ? 6 : 12); i++) table_write_across_reset(1, -150.0 + (quick ? 50.0 : 25.0) * i);
    for (int i = 0; i < (quick ? 6 : 12); i++) table_write_into_reset(1, (quick ? 40.0 : 20.0) * i);
    check_scan_settings("after scan table trials");
  endtask

  task automatic test_chain_reset();
    strobes_on = 1;
    wait_ns(1000);
    reset_chain(70);
    wait_ns(2000);
    strobes_on = 0;
    wait_ns(4000);
    check_counters("chain reset");
    chain_rst = 1;
    repeat (69) @(posedge chain_clk);
    @(negedge chain_clk) chain_once = 32'h0001_0001;
    @(posedge chain_clk) chain_rst <= 0;
    wait_ns(4000);
    check_counters("strobe right after chain reset");
    for (int i = 0; i < (quick ? 6 : 12); i++) table_write_across_reset(5, -150.0 + (quick ? 50.0 : 25.0) * i);
    for (int i = 0; i < (quick ? 6 : 12); i++) table_write_into_reset(5, (quick ? 40.0 : 20.0) * i);
    load_table(5, 0, 8, "gap after chain trials");
  endtask

  task automatic test_tx_reset();
    strobes_on = 1;
    wait_ns(1000);
    reset_tx(70);
    wait_ns(2000);
    strobes_on = 0;
    tx_rst = 1;
    repeat (69) @(posedge tx_clk);
    @(negedge tx_clk) tx_once = 8'h81;
    @(posedge tx_clk) tx_rst <= 0;
    wait_ns(4000);
    check_counters("tx reset");
  endtask

  // host reset of 70 clocks; the models start again at its release
  task automatic host_reset_models();
    for (int i = 0; i < COUNTERS; i++) strobe_model[i] = 0;
    model_clear();
    host_settings = DEFAULT_SETTINGS;
    remember_settings();
  endtask

  task automatic test_host_reset();
    logic [31:0] data;
    write_setting(CONTROL, 32'h1);
    check_scan_settings("count_before host reset");
    for (int i = 0; i < 64; i++) offer(i % 2, event_report(i % 4, i, 8'h00));
    for (int i = 0; i < 400; i++) offer(i % 2, flag_report(i % 4, (i * 29) % 1024, 8'h80));
    wait_ns(500);
    host_rst = 1;
    repeat (10) @(posedge host_clk);
    check_known("during host reset");
    check(scan_enable == 1'b0, "scan_enable dropped during host reset");
    check(report_ready == 2'b00, "report_ready low during host reset");
    repeat (60) @(posedge host_clk);
    // spi starts in the first host cycle after release
    host_rst <= 1'b0;
    spi_cs_n <= 1'b0;
    host_reset_models();
    #0.1;
    spi_at_once = 1;
    spi_read(ID, 4);
    spi_at_once = 0;
    check(words[0] == 32'h5341_5244 && words[1] == 32'h0001_0000 && words[2] == 0,
          $sformatf("first access after host reset %08x %08x %08x", words[0], words[1], words[2]));
    check_known("after host reset");
    wait_offered();
    check_scan_settings("after host reset");
    check_flags("host reset");
    check_counters("host reset");
    expect_read(EVENT_COUNT, 32'(queue_tail - queue_head), "events after host reset");
    drain(queue_tail - queue_head + 1, "events after host reset");
  endtask

  // CS_N falls at points inside the first host clock after the release, for
  // a read and for a write
  task automatic test_select_after_host_reset();
    realtime offsets [0:3] = '{0.0, 6.3, 12.9, 19.6};
    for (int k = 0; k < 8; k++) begin
      host_rst = 1;
      repeat (70) @(posedge host_clk);
      host_rst <= 1'b0;
      host_reset_models();
      #(offsets[k % 4]);
      spi_at_once = 1;
      if (k < 4) begin
        spi_read(ID, 2);
        check(words[0] == 32'h5341_5244 && words[1] == 32'h0001_0000,
              $sformatf("read with CS_N %0.1f ns after host reset %08x %08x", offsets[k % 4], words[0], words[1]));
      end else begin
        words[0] = 32'h0000_0003;
        spi_write(IRQ_ENABLE, 1);
        expect_read(IRQ_ENABLE, 32'h0000_0003, $sformatf("write with CS_N %0.1f ns after host reset", offsets[k % 4]));
      end
      spi_at_once = 0;
    end
    write1(IRQ_ENABLE, 32'h0);
  endtask

  // A host reset in the middle of a transaction: nothing of the rest of it is
  // written, every word loaded after the reset reads as zero, and the next
  // transaction works.
  realtime reset_start;

  task automatic cut_by_host_reset(input int bit_index);
    wait_ns(HALF + bit_index * 2 * HALF);
    host_rst = 1;
    reset_start = $realtime;
    repeat (70) @(posedge host_clk);
    host_rst <= 1'b0;
  endtask

  task automatic test_host_reset_in_transfer();
    logic [31:0] data;
    int scan_before;
    realtime start;

    // table burst, reset from word 2 to word 4
    write1(TABLE_SELECT, 32'h1);
    write1(TABLE_ADDRESS, 32'h0000_0040);
    for (int i = 0; i < 16; i++) words[i] = $urandom;
    scan_before = scan_beat_count;
    spi_at_once = 1;
    fork
      spi_write(TABLE_DATA, 16);
      cut_by_host_reset(24 + 2 * 32 + 10);
    join
    spi_at_once = 0;
    host_reset_models();
    wait_ns(300);
    check(scan_beat_count - scan_before == 2,
          $sformatf("table burst cut by host reset gave %0d beats, expected 2", scan_beat_count - scan_before));
    expect_read(TABLE_STATUS, 32'h0, "no table write after the host reset");
    expect_read(TABLE_ADDRESS, 32'h0, "table address after the cut burst");

    // register read burst, reset in word 2; words loaded later read zero
    spi_at_once = 1;
    fork
      begin
        start = $realtime;
        spi_read(ID, 16);
      end
      cut_by_host_reset(32 + 2 * 32 + 10);
    join
    spi_at_once = 0;
    check(words[0] == 32'h5341_5244 && words[1] == 32'h0001_0000 && words[2] == 32'h0,
          $sformatf("words before the host reset %08x %08x %08x", words[0], words[1], words[2]));
    for (int w = 3; w < 16; w++)
      check(words[w] == 32'h0, $sformatf("word %0d after the host reset read %08x", w, words[w]));
    check(reset_start - start < 2 * HALF * (32 + 3 * 32), "host reset started after the load of word 3");

    // settings burst cut by a host reset in its second word
    host_settings[43:40] = 4'h5;
    remember_settings();
    spi_at_once = 1;
    words[0] = 32'h5;
    words[1] = 32'd1000;
    words[2] = 32'd2000;
    words[3] = 32'd300;
    fork
      spi_write(FLAG_POLICY, 4);
      cut_by_host_reset(24 + 32 + 12);
    join
    spi_at_once = 0;
    host_reset_models();
    spi_read(FLAG_POLICY, 4);
    check(words[0] == 0 && words[1] == 2289 && words[2] == 9155 && words[3] == 100,
          $sformatf("settings after a cut write %0d %0d %0d %0d", words[0], words[1], words[2], words[3]));
    expect_read(ID, 32'h5341_5244, "ID after host resets in transfers");
    check_scan_settings("after host resets in transfers");
  endtask

  initial begin
    host_settings = DEFAULT_SETTINGS;
    last_scan_settings = DEFAULT_SETTINGS;
    link_up = 4'b1010;
    for (int i = 0; i < 128; i++) sticky_model[i] = '0;
    for (int i = 0; i < 32; i++) cause_model[i] = 0;
    #100;
    repeat (70) @(posedge tx_clk);
    tx_rst <= 0;
    repeat (70) @(posedge chain_clk);
    chain_rst <= 0;
    repeat (70) @(posedge scan_clk);
    scan_rst <= 0;
    repeat (70) @(posedge host_clk);
    host_rst <= 0;
    wait_ns(3000);

    $display("%0t registers", $time);
    test_registers();
    $display("%0t tables", $time);
    test_tables();
    $display("%0t counters", $time);
    test_counters_random();
    $display("%0t flags", $time);
    test_flags();
    $display("%0t flags without a slot", $time);
    test_no_slot();
    $display("%0t events", $time);
    test_events();
    $display("%0t overflow", $time);
    test_overflow();
    $display("%0t slow sclk", $time);
    test_slow_sclk();
    $display("%0t read while counting", $time);
    test_read_while_counting();
    $display("%0t scan reset", $time);
    test_scan_reset();
    $display("%0t chain reset", $time);
    test_chain_reset();
    $display("%0t tx reset", $time);
    test_tx_reset();
    $display("%0t host reset", $time);
    test_host_reset();
    $display("%0t host reset in transfers", $time);
    test_host_reset_in_transfer();
    $display("%0t select after host reset", $time);
    test_select_after_host_reset();

    $display("table writes around resets: %0d delivered, %0d reported lost, %0d delivered and reported",
             delivered_trials, lost_trials, false_alarms);
    check(delivered_trials > 0 && lost_trials > 0, "both outcomes seen across resets");
    check(setup_faults == 0, $sformatf("%0d miso setup faults", setup_faults));
    check(edge_faults == 0, $sformatf("%0d miso changes outside a falling edge", edge_faults));
    if (errors == 0 && checks > 1000) begin
      $display("PASS %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL %0d errors in %0d checks", errors, checks);
      $fatal(1);
    end
  end

  initial begin
    #30_000_000;
    $display("FAIL timeout");
    $fatal(1);
  end

endmodule
