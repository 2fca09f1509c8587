`timescale 1ps / 1ps

module gw_tb #(
  parameter int CLEAR_ADDRESSES = 1 << 14
);

  import gw_pkg::*;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_RESET = 16'h0004;
  localparam logic [15:0] REG_FLAG_POLICY = 16'h0008;
  localparam logic [15:0] REG_IDLE_TIMEOUT = 16'h0009;
  localparam logic [15:0] REG_BLOCK_HOLD = 16'h000a;
  localparam logic [15:0] REG_DEADLINE = 16'h000b;
  localparam logic [15:0] REG_TABLE_SELECT = 16'h0010;
  localparam logic [15:0] REG_TABLE_ADDRESS = 16'h0011;
  localparam logic [15:0] REG_TABLE_STATUS = 16'h0013;
  localparam logic [15:0] REG_EVENT_COUNT = 16'h0018;
  localparam logic [15:0] REG_FLAG_WORDS = 16'h0019;
  localparam logic [15:0] WINDOW_FLAGS = 16'h0100;
  localparam logic [15:0] WINDOW_COUNTERS = 16'h0200;
  localparam logic [15:0] WINDOW_EVENTS = 16'h4000;
  localparam logic [15:0] WINDOW_TABLE = 16'h8000;
  localparam logic [31:0] IDENTITY = 32'h5341_5244;
  localparam int FLAG_WORDS = 128;
  localparam int COUNTERS = 103;
  localparam int STATUS_SESSION = 0;
  localparam int STATUS_TABLE_BUSY = 2;
  localparam int STATUS_SETTINGS_BUSY = 4;
  localparam int RESET_SCAN = 0;
  localparam int RESET_CHAIN = 1;
  localparam int RESET_TX = 2;
  localparam int RESET_HOST = 3;

  localparam int TABLE_WORDS = 38912;
  localparam longint WRITE_NS = 1200;
  localparam realtime DRAIN_PERIOD_PS = 40_000_000.0;
  // SPI time at 50 MHz SCLK of a read's header, dummy byte and gaps, of a
  // one-word register read, and of each event record (four words)
  localparam realtime READ_OVERHEAD_PS = 700_000.0;
  localparam realtime COUNT_READ_PS = 1_400_000.0;
  localparam realtime EVENT_READ_PS = 2_600_000.0;
  // a control record that starts its write later than this is a testbench
  // failure, because the model applied it at its own time
  localparam realtime CONTROL_SLIP_PS = 1_000_000.0;
  localparam realtime QUIET_PS = 40_000_000.0;
  localparam realtime SETTLE_LIMIT_PS = 3_000_000_000.0;

  // board
  logic clk25, rst_n;
  wire  [3:0] phy_rxc, phy_rx_ctl, phy_txc, phy_tx_ctl;
  wire  [3:0][3:0] phy_rxd, phy_txd;
  wire  sram_a_clk, sram_a_ce_n, sram_a_adv_ld, sram_a_we_n, sram_a_oe_n;
  wire  sram_b_clk, sram_b_ce_n, sram_b_adv_ld, sram_b_we_n, sram_b_oe_n;
  wire  [19:0] sram_a_addr, sram_b_addr;
  wire  [35:0] sram_a_dq, sram_b_dq;
  wire  spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq_n;
  wire  [4:0] led;

  logic   start, armed, finished, control_done;
  longint origin;
  logic [1:0] wipe;

  tb_oscillator oscillator (.clk(clk25));

  gw_top #(.CLEAR_ADDRESSES(CLEAR_ADDRESSES)) dut (
    .clk25, .rst_n,
    .phy_rxc, .phy_rx_ctl, .phy_rxd, .phy_txc, .phy_tx_ctl, .phy_txd,
    .sram_a_clk, .sram_a_addr, .sram_a_dq, .sram_a_ce_n, .sram_a_adv_ld, .sram_a_we_n, .sram_a_oe_n,
    .sram_b_clk, .sram_b_addr, .sram_b_dq, .sram_b_ce_n, .sram_b_adv_ld, .sram_b_we_n, .sram_b_oe_n,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n, .led);

  logic [3:0] port_done;

  for (genvar port = 0; port < 4; port++) begin : ports
    tb_rgmii_phy #(.PORT(port)) phy (
      .start, .origin, .rxc(phy_rxc[port]), .rx_ctl(phy_rx_ctl[port]), .rxd(phy_rxd[port]),
      .done(port_done[port]));

    tb_rgmii_monitor #(.PORT(port)) monitor (
      .armed, .origin, .txc(phy_txc[port]), .tx_ctl(phy_tx_ctl[port]), .txd(phy_txd[port]));
  end

  tb_sram #(.NAME("a")) sram_a (
    .clk(sram_a_clk), .addr(sram_a_addr), .dq(sram_a_dq), .ce_n(sram_a_ce_n),
    .adv_ld(sram_a_adv_ld), .we_n(sram_a_we_n), .oe_n(sram_a_oe_n), .wipe(wipe[0]), .armed);

  tb_sram #(.NAME("b")) sram_b (
    .clk(sram_b_clk), .addr(sram_b_addr), .dq(sram_b_dq), .ce_n(sram_b_ce_n),
    .adv_ld(sram_b_adv_ld), .we_n(sram_b_we_n), .oe_n(sram_b_oe_n), .wipe(wipe[1]), .armed);

  tb_spi_master spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // every clear of the design wipes its sram model
  assign wipe = dut.clear_req;

  // output files
  string output_directory, stimulus_directory, table_directory, table_mode, drain_mode;
  int    events_file, flags_file, reports_file, counters_file, sticky_file, resets_file, clocks_file, infos_file;
  int    errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR tb at %0t ps: %s", $realtime, message);
  endtask

  function automatic int open_output(input string name);
    int handle;
    handle = $fopen({output_directory, "/", name}, "w");
    if (handle == 0) $fatal(1, "cannot open %s/%s", output_directory, name);
    return handle;
  endfunction

  function automatic longint now_ns();
    return (longint'($realtime) - origin) / 1000;
  endfunction

  function automatic string cause_names(input logic [7:0] causes);
    string names[8];
    string text;
    names = '{"QUEUE_OVERFLOW", "STASH_FULL", "LATE", "FLOW_TABLE_FULL",
              "FRAME_BUFFER_FULL", "EVENT_LOST", "STATE_DISCARD", "LINK_LOSS"};
    text = "";
    for (int k = 0; k < 8; k++)
      if (causes[k]) begin
        if (text.len() != 0) text = {text, ","};
        text = {text, names[k]};
      end
    if (text.len() == 0) text = "-";
    return text;
  endfunction

  // reports into the host bus, and frame info for slot use
  logic [1:0]             report_taken;
  report_t [1:0]          reports;
  logic [3:0]             info_taken;
  frame_info_t [3:0]      infos;

  always @(posedge dut.scan_clk)
    if (start) begin
      report_taken = dut.report_valid & dut.report_ready;
      reports = dut.report;
      info_taken = dut.info_valid & dut.info_ready;
      infos = dut.info;
      for (int pair = 0; pair < 2; pair++)
        if (report_taken[pair]) begin
          report_t report;
          report = reports[pair];
          if (report.is_event)
            $fdisplay(reports_file, "V %0d %016h %0d %0d %0d %s %0d", report.lane, report.flow_hash, report.sig,
                      report.end_offset, report.slot, cause_names(report.causes), now_ns());
          else begin
            $fdisplay(flags_file, "G %0d %016h %s", report.lane, report.flow_hash, cause_names(report.causes));
            $fdisplay(reports_file, "G %0d %016h %s %0d %0d", report.lane, report.flow_hash,
                      cause_names(report.causes), report.slot, now_ns());
          end
        end
      for (int lane = 0; lane < 4; lane++)
        if (info_taken[lane]) begin
          frame_info_t info;
          info = infos[lane];
          $fdisplay(infos_file, "I %0d %0d %0d %016h %b%b%b%b%b %0d", lane, info.seq, info.slot, info.flow_hash,
                    info.chained, info.one_frame, info.blocked, info.flagged, info.dropped, now_ns());
        end
    end

  // beats taken on the streams between units, for the diagnosis of a stall
  longint beats_rx [4], beats_scan [4], beats_cand [4], beats_hit [4], beats_copy [4], beats_info [4];
  longint beats_tx [4], beats_chain [8], beats_result [8], beats_res [8];

  initial
    for (int lane = 0; lane < 4; lane++) begin
      {beats_rx[lane], beats_scan[lane], beats_cand[lane], beats_hit[lane]} = '0;
      {beats_copy[lane], beats_info[lane], beats_tx[lane]} = '0;
      for (int unit = 0; unit < 2; unit++)
        {beats_chain[4 * unit + lane], beats_result[4 * unit + lane], beats_res[4 * unit + lane]} = '0;
    end

  always @(posedge dut.scan_clk) begin
    logic [3:0] rx, scan, cand, hit, copy, info, tx;
    logic [7:0] res;
    rx = dut.rx_valid & dut.rx_ready;
    scan = dut.scan_valid & dut.scan_ready;
    cand = dut.cand_valid & dut.cand_ready;
    hit = dut.hit_valid & dut.hit_ready;
    copy = dut.copy_valid & dut.copy_ready;
    info = dut.info_valid & dut.info_ready;
    tx = dut.lane_tx_valid & dut.lane_tx_ready;
    res = dut.res_valid & dut.res_ready;
    for (int lane = 0; lane < 4; lane++) begin
      beats_rx[lane] += rx[lane];
      beats_scan[lane] += scan[lane];
      beats_cand[lane] += cand[lane];
      beats_hit[lane] += hit[lane];
      beats_copy[lane] += copy[lane];
      beats_info[lane] += info[lane];
      beats_tx[lane] += tx[lane];
      beats_res[lane] += res[lane];
      beats_res[4 + lane] += res[4 + lane];
    end
  end

  always @(posedge dut.chain_clk) begin
    logic [7:0] chain, result;
    chain = dut.chain_valid & dut.chain_ready;
    result = dut.result_valid & dut.result_ready;
    for (int k = 0; k < 8; k++) begin
      beats_chain[k] += chain[k];
      beats_result[k] += result[k];
    end
  end

  task automatic write_streams();
    int handle;
    handle = open_output("streams.txt");
    for (int lane = 0; lane < 4; lane++)
      $fdisplay(handle, "S %0d rx %0d scan %0d cand %0d hit %0d chain %0d/%0d result %0d/%0d res %0d/%0d copy %0d info %0d tx %0d",
                lane, beats_rx[lane], beats_scan[lane], beats_cand[lane], beats_hit[lane],
                beats_chain[lane], beats_chain[4 + lane], beats_result[lane], beats_result[4 + lane],
                beats_res[lane], beats_res[4 + lane], beats_copy[lane], beats_info[lane], beats_tx[lane]);
    $fdisplay(handle, "end");
    $fclose(handle);
  endtask

  // domain resets seen in mid-traffic, with what waits at their boundary
  logic [3:0] domain_rst;
  assign domain_rst = {dut.host_rst, dut.tx_rst, dut.chain_rst, dut.scan_rst};
  longint asserted [4];

  function automatic string domain_name(input int domain);
    case (domain)
      0: return "scan";
      1: return "chain";
      2: return "tx";
      default: return "host";
    endcase
  endfunction

  for (genvar domain = 0; domain < 4; domain++) begin : reset_watch
    always @(posedge domain_rst[domain])
      if (start) asserted[domain] = now_ns();

    always @(negedge domain_rst[domain])
      if (start) begin
        string waiting;
        case (domain)
          0: begin @(posedge dut.scan_clk); waiting = $sformatf("rx_valid=%b res_valid=%b", dut.rx_valid, dut.res_valid); end
          1: begin @(posedge dut.chain_clk); waiting = $sformatf("chain_valid=%b", dut.chain_valid); end
          2: begin @(posedge dut.tx_clk); waiting = $sformatf("tx_valid=%b", dut.tx_valid); end
          default: begin @(posedge dut.host_clk); waiting = $sformatf("spi_selected=%b report_valid=%b", !spi_cs_n, dut.report_valid); end
        endcase
        $fdisplay(resets_file, "B %s %0d %0d %s", domain_name(domain), asserted[domain], now_ns(), waiting);
      end
  end

  // measured transmit clock
  longint tx_edges;
  realtime tx_first, tx_last;
  always @(posedge dut.tx_clk)
    if (start) begin
      if (tx_edges == 0) tx_first = $realtime;
      tx_last = $realtime;
      tx_edges++;
    end

  // tables
  logic [31:0] image [0:TABLE_WORDS - 1];
  int table_base [1:5] = '{0, 2048, 6144, 14336, 30720};
  int table_size [1:5] = '{2048, 4096, 8192, 16384, 8192};
  string table_files [1:5] = '{"bitmap.hex", "bucket.hex", "meta.hex", "bytes.hex", "gap.hex"};

  // the tables share one image, so an overlap would load one over another
  initial begin
    for (int id = 2; id <= 5; id++)
      if (table_base[id] != table_base[id - 1] + table_size[id - 1])
        $fatal(1, "table %0d starts at %0d, not where table %0d ends", id, table_base[id], id - 1);
    if (table_base[5] + table_size[5] != TABLE_WORDS)
      $fatal(1, "the tables fill %0d words of the %0d-word image", table_base[5] + table_size[5], TABLE_WORDS);
  end

  task automatic wait_status_clear(input int bit_index);
    logic [31:0] status;
    for (int tries = 0; tries < 1000; tries++) begin
      spi.read_register(REG_STATUS, status);
      if (!status[bit_index]) return;
    end
    fail($sformatf("status bit %0d stays set", bit_index));
  endtask

  task automatic load_table(input int id);
    int first, last, limit, run_end, zeros;
    spi.write_register(REG_TABLE_SELECT, id);
    first = 0;
    limit = table_size[id];
    while (first < limit) begin
      if (table_mode != "full")
        while (first < limit && image[table_base[id] + first] == 0) first++;
      if (first >= limit) break;

      // a run ends at four zero words, which cost more than a new address
      run_end = first;
      zeros = 0;
      last = first;
      while (run_end < limit && (zeros < 4 || table_mode == "full")) begin
        if (image[table_base[id] + run_end] == 0) zeros++;
        else begin
          zeros = 0;
          last = run_end;
        end
        run_end++;
      end
      if (table_mode == "full") last = limit - 1;

      spi.write_register(REG_TABLE_ADDRESS, first);
      for (int k = first; k <= last; k++) spi.buffer[k - first] = image[table_base[id] + k];
      spi.write_words(WINDOW_TABLE, last - first + 1);
      first = last + 1;
    end
    wait_status_clear(STATUS_TABLE_BUSY);
  endtask

  // table writes driven straight into the holders at the table loader's
  // output, every word, for the four-state simulator where a load over spi
  // would take too long
  logic         direct_scan_valid, direct_chain_valid;
  table_write_t direct_scan, direct_chain;

  task automatic load_tables_direct();
    direct_scan_valid = 1'b0;
    direct_chain_valid = 1'b0;
    direct_scan = '0;
    direct_chain = '0;
    force dut.host.tables.tw_scan_valid = direct_scan_valid;
    force dut.host.tables.tw_scan = direct_scan;
    force dut.host.tables.tw_chain_valid = direct_chain_valid;
    force dut.host.tables.tw_chain = direct_chain;
    for (int id = 1; id <= 4; id++)
      for (int k = 0; k < table_size[id]; k++) begin
        @(negedge dut.scan_clk);
        direct_scan_valid = 1'b1;
        direct_scan = {3'(id), 15'(k), image[table_base[id] + k]};
      end
    @(negedge dut.scan_clk);
    direct_scan_valid = 1'b0;
    for (int k = 0; k < table_size[5]; k++) begin
      @(negedge dut.chain_clk);
      direct_chain_valid = 1'b1;
      direct_chain = {3'd5, 15'(k), image[table_base[5] + k]};
    end
    @(negedge dut.chain_clk);
    direct_chain_valid = 1'b0;
    @(negedge dut.chain_clk);
    release dut.host.tables.tw_scan_valid;
    release dut.host.tables.tw_scan;
    release dut.host.tables.tw_chain_valid;
    release dut.host.tables.tw_chain;
  endtask

  task automatic load_tables();
    logic [31:0] status;
    for (int id = 1; id <= 5; id++)
      $readmemh({table_directory, "/", table_files[id]}, image, table_base[id], table_base[id] + table_size[id] - 1);
    if (table_mode == "direct") load_tables_direct();
    else for (int id = 1; id <= 5; id++) load_table(id);
    spi.read_register(REG_TABLE_STATUS, status);
    if (status[10:8] != 0) fail($sformatf("table status %h after the load", status));
  endtask

  // register writes by name, as the stimulus gives them
  function automatic logic [15:0] register_address(input string name);
    if (name == "CONTROL") return REG_CONTROL;
    if (name == "FLAG_POLICY") return REG_FLAG_POLICY;
    if (name == "IDLE_TIMEOUT") return REG_IDLE_TIMEOUT;
    if (name == "BLOCK_HOLD") return REG_BLOCK_HOLD;
    if (name == "DEADLINE") return REG_DEADLINE;
    return 16'hffff;
  endfunction

  string  setting_names [$];
  int     setting_values [$];

  task automatic write_setting(input string name, input int value);
    logic [15:0] address;
    address = register_address(name);
    if (address == 16'hffff) $fatal(1, "unknown register %s in the stimulus", name);
    spi.write_register(address, value);
    wait_status_clear(STATUS_SETTINGS_BUSY);
  endtask

  // host side
  // The next control record's write start. A drain in mid-traffic reads only
  // as many events as fit before it, so that the write starts on time.
  realtime control_due = 0.0;

  task automatic drain_events(input bit bounded = 1'b0);
    logic [31:0] count;
    int taken;
    do begin
      if (bounded && $realtime + COUNT_READ_PS + READ_OVERHEAD_PS + EVENT_READ_PS > control_due) break;
      spi.read_register(REG_EVENT_COUNT, count);
      taken = count > 32 ? 32 : count;
      if (bounded && (control_due - $realtime - READ_OVERHEAD_PS) / EVENT_READ_PS < taken)
        taken = $rtoi((control_due - $realtime - READ_OVERHEAD_PS) / EVENT_READ_PS);
      if (taken == 0) break;
      spi.read_words(WINDOW_EVENTS, 4 * taken);
      for (int k = 0; k < taken; k++) begin
        logic [31:0] head;
        head = spi.buffer[4 * k];
        if (head[31:30] != 2'b10) begin
          fail($sformatf("event %0d of %0d read as empty", k, taken));
          break;
        end
        $fdisplay(events_file, "E %0d %08h%08h %0d %0d", head[29:28], spi.buffer[4 * k + 1],
                  spi.buffer[4 * k + 2], head[10:0], spi.buffer[4 * k + 3]);
      end
    end while (taken != 0);
  endtask

  int snapshot;

  task automatic read_counters();
    spi.read_words(WINDOW_COUNTERS, COUNTERS);
    $fdisplay(counters_file, "N %0d %0d", snapshot, now_ns());
    for (int id = 0; id < COUNTERS; id++)
      $fdisplay(counters_file, "C %0d %0d", id, spi.buffer[id]);
    snapshot++;
  endtask

  task automatic read_sticky();
    logic [31:0] words;
    spi.read_register(REG_FLAG_WORDS, words);
    if (words == 0) return;
    spi.read_words(WINDOW_FLAGS, FLAG_WORDS);
    for (int word = 0; word < FLAG_WORDS; word++)
      for (int k = 0; k < 32; k++)
        if (spi.buffer[word][k]) $fdisplay(sticky_file, "K %0d %0d", word / 32, (word % 32) * 32 + k);
  endtask

  // a host reset returns the registers to their reset values, so the
  // settings are written again after the first access
  task automatic reset_domain(input string domain);
    logic [31:0] identity;
    if (domain == "scan") spi.write_register(REG_RESET, 1 << RESET_SCAN);
    else if (domain == "chain") spi.write_register(REG_RESET, 1 << RESET_CHAIN);
    else if (domain == "tx") spi.write_register(REG_RESET, 1 << RESET_TX);
    else if (domain == "host") begin
      spi.write_register(REG_RESET, 1 << RESET_HOST);

      // the first access starts as the reset ends, so chip select is low
      // at the first host clock edge
      wait (dut.host_rst);
      wait (!dut.host_rst);
      spi.immediate = 1'b1;
      spi.read_register(REG_ID, identity);
      if (identity != IDENTITY) fail($sformatf("identity %h in the first access after the host reset", identity));
      foreach (setting_names[k]) write_setting(setting_names[k], setting_values[k]);
    end else $fatal(1, "unknown domain %s", domain);
  endtask

  task automatic wait_until(input longint time_ns);
    realtime target;
    target = origin + time_ns * 1000.0;
    if (target > $realtime) #(target - $realtime);
  endtask

  // control records
  longint end_ns;

  task automatic play_settings();
    int source, count;
    string kind, name;
    longint time_ns;
    int value;
    source = $fopen({stimulus_directory, "/settings.txt"}, "r");
    if (source == 0) $fatal(1, "cannot open %s/settings.txt", stimulus_directory);
    forever begin
      count = $fscanf(source, " %s", kind);
      if (count != 1) $fatal(1, "settings stimulus ends without E");
      if (kind == "E") break;
      count = $fscanf(source, " %d %s %d", time_ns, name, value);
      if (kind != "W" || count != 3) $fatal(1, "bad settings record %s", kind);
      setting_names.push_back(name);
      setting_values.push_back(value);
      write_setting(name, value);
    end
    $fclose(source);
  endtask

  task automatic play_control();
    int source, count;
    string kind, name;
    longint time_ns;
    int value;
    source = $fopen({stimulus_directory, "/control.txt"}, "r");
    if (source == 0) $fatal(1, "cannot open %s/control.txt", stimulus_directory);
    forever begin
      count = $fscanf(source, " %s %d", kind, time_ns);
      if (count != 2) $fatal(1, "control stimulus ends without E");
      if (kind == "E") begin
        end_ns = time_ns;
        control_due = 1.0e30;
        break;
      end
      // the write ends, and takes effect, at the record's time
      // a record due before it is read (the session start at time 0) is
      // due when it is read
      control_due = origin + (kind == "C" ? time_ns : time_ns - WRITE_NS) * 1000.0;
      if (control_due < $realtime) control_due = $realtime;
      wait_until(kind == "C" ? time_ns : time_ns - WRITE_NS);
      spi.lock();
      if (kind != "C" && $realtime > control_due + CONTROL_SLIP_PS)
        fail($sformatf("control record %s at %0d ns started its write %0.0f ns late", kind, time_ns,
                       ($realtime - control_due) / 1000.0));
      if (kind == "S") begin
        count = $fscanf(source, " %d", value);
        if (count != 1) $fatal(1, "bad S record");
        spi.write_register(REG_CONTROL, value);
        wait_status_clear(STATUS_SETTINGS_BUSY);
      end else if (kind == "R") begin
        count = $fscanf(source, " %s", name);
        if (count != 1) $fatal(1, "bad R record");
        reset_domain(name);
      end else if (kind == "W") begin
        count = $fscanf(source, " %s %d", name, value);
        if (count != 2) $fatal(1, "bad W record");
        write_setting(name, value);
      end else if (kind == "C") begin
        drain_events();
        read_counters();
      end else begin
        $fatal(1, "unknown control record %s", kind);
      end
      spi.unlock();
    end
    $fclose(source);
  endtask

  task automatic drain_while_running();
    while (!finished) begin
      #(DRAIN_PERIOD_PS);
      if (finished) break;
      spi.lock();
      drain_events(1'b1);
      spi.unlock();
    end
  endtask

  // quiet when no port has transmitted for QUIET_PS
  // A level-sensitive always block whose body reads no signal runs only
  // once in Verilator, so the change is waited for inside the process.
  realtime last_activity;
  initial forever begin
    @(phy_tx_ctl);
    last_activity = $realtime;
  end

  longint max_time_us;

  initial begin
    logic [31:0] identity;
    realtime deadline;

    start = 1'b0;
    armed = 1'b0;
    finished = 1'b0;
    control_done = 1'b0;
    origin = 0;
    errors = 0;
    snapshot = 0;
    tx_edges = 0;
    rst_n = 1'b0;
    last_activity = 0;

    if (!$value$plusargs("output=%s", output_directory)) $fatal(1, "no +output directory");
    if (!$value$plusargs("stimulus=%s", stimulus_directory)) $fatal(1, "no +stimulus directory");
    if (!$value$plusargs("table=%s", table_directory)) $fatal(1, "no +table directory");
    if (!$value$plusargs("table_mode=%s", table_mode)) table_mode = "sparse";
    if (!$value$plusargs("drain=%s", drain_mode)) drain_mode = "during";
    if (!$value$plusargs("max_time_us=%d", max_time_us)) max_time_us = 100000;

    events_file = open_output("events.txt");
    flags_file = open_output("flags.txt");
    reports_file = open_output("reports.txt");
    counters_file = open_output("counters.txt");
    sticky_file = open_output("sticky.txt");
    resets_file = open_output("resets.txt");
    clocks_file = open_output("clocks.txt");
    infos_file = open_output("infos.txt");

    // board reset and pll lock
    #(2_000_000);
    rst_n = 1'b1;
    wait (!dut.host_rst && !dut.scan_rst && !dut.chain_rst && !dut.tx_rst);
    #(10_000_000);
    armed = 1'b1;

    spi.read_register(REG_ID, identity);
    if (identity != IDENTITY) fail($sformatf("identity reads %h", identity));
    load_tables();
    $display("tables loaded at %0t ps (%s)", $realtime, table_mode);

    // settings before the origin, then the traffic
    play_settings();
    origin = longint'($realtime) + 1_000_000;
    start = 1'b1;
    $display("origin at %0d ps", origin);

    fork
      begin
        play_control();
        control_done = 1'b1;
      end
    join_none
    if (drain_mode == "during")
      fork
        drain_while_running();
      join_none

    // every record has been played and the transmit side is quiet
    wait (control_done && &port_done);
    wait_until(end_ns);

    // the last frames may all be dropped, so the quiet time also runs from
    // the end of the traffic, to let their reports reach the queue
    last_activity = $realtime;
    deadline = $realtime + SETTLE_LIMIT_PS;
    while ($realtime - last_activity < QUIET_PS && $realtime < deadline) #(1_000_000);
    if ($realtime >= deadline) fail("transmit side never went quiet");
    finished = 1'b1;

    spi.lock();
    drain_events();
    read_sticky();
    read_counters();
    spi.unlock();

    write_streams();
    $fdisplay(clocks_file, "tx_clk %0d %.3f", tx_edges, tx_edges > 1 ? (tx_last - tx_first) / (tx_edges - 1) : 0.0);
    $display("simulation done at %0t ps with %0d errors, %0d spi transfers", $realtime, errors, spi.transfers);
    close_outputs();
    $finish;
  end

  task automatic close_outputs();
    int files [8];
    files = '{events_file, flags_file, reports_file, counters_file, sticky_file, resets_file, clocks_file,
              infos_file};
    foreach (files[k]) begin
      $fdisplay(files[k], "end");
      $fclose(files[k]);
    end
  endtask

  // watchdog
  initial begin
    #(1);
    wait (max_time_us != 0);
    #(max_time_us * 1_000_000.0);
    $display("ERROR tb: simulated time limit of %0d us reached", max_time_us);
    $fatal(1, "time-out");
  end

`ifdef GW_TB_PROBES
  `include "tb_probes.svh"
`endif

endmodule
