module gw_host (
  input  logic host_clk, input logic host_rst,
  input  logic scan_clk, input logic scan_rst,
  input  logic chain_clk, input logic chain_rst,
  input  logic tx_clk, input logic tx_rst,

  input  logic spi_sclk, input logic spi_cs_n, input logic spi_mosi, output logic spi_miso,
  output logic irq_n,

  output logic tw_scan_valid, output gw_pkg::table_write_t tw_scan,
  output logic tw_chain_valid, output gw_pkg::table_write_t tw_chain,

  output logic scan_enable,
  output logic [3:0] flag_policy,
  output logic [15:0] idle_timeout,
  output logic [15:0] block_hold,
  output logic [7:0] deadline,
  output logic [3:0] reset_request,

  input  logic [1:0] report_valid, output logic [1:0] report_ready, input gw_pkg::report_t [1:0] report,
  output logic report_drop,

  input  logic [44:0] scan_strobe,
  input  logic [7:0] tx_strobe,
  input  logic [31:0] chain_strobe,
  input  logic [3:0] link_up,
  input  logic scan_active
);

  // domain states seen in host_clk
  logic       scan_in_reset, chain_in_reset, tx_in_reset, session_active;
  logic [3:0] link_up_host;

  gw_sync #(.WIDTH(3), .RESET_VALUE(3'b111)) sync_resets (
    .clk(host_clk), .rst(host_rst),
    .d({scan_rst, chain_rst, tx_rst}),
    .q({scan_in_reset, chain_in_reset, tx_in_reset}));

  gw_sync #(.WIDTH(5)) sync_status (
    .clk(host_clk), .rst(host_rst),
    .d({link_up, scan_active}),
    .q({link_up_host, session_active}));

  // host reset in the other clocks
  logic host_rst_scan, host_rst_chain, host_rst_tx, settings_rst;

  gw_reset_sync reset_scan (.clk(scan_clk), .rst_in(host_rst), .rst_out(host_rst_scan));
  gw_reset_sync reset_chain (.clk(chain_clk), .rst_in(host_rst), .rst_out(host_rst_chain));
  gw_reset_sync reset_tx (.clk(tx_clk), .rst_in(host_rst), .rst_out(host_rst_tx));

  assign settings_rst = scan_rst || host_rst_scan;

  // reports made while the host bus is in reset are dropped by their senders
  gw_sync sync_host_down (.clk(scan_clk), .rst(scan_rst), .d(host_rst), .q(report_drop));

  // spi
  logic        write_valid, fetch_valid, fetch_done, commit_valid, selected;
  logic [15:0] write_address, fetch_address, commit_address;
  logic [31:0] write_data, fetch_data;

  gw_spi_slave spi (
    .clk(host_clk), .rst(host_rst),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .selected(selected),
    .write_valid(write_valid), .write_address(write_address), .write_data(write_data),
    .fetch_valid(fetch_valid), .fetch_address(fetch_address),
    .fetch_done(fetch_done), .fetch_data(fetch_data),
    .commit_valid(commit_valid), .commit_address(commit_address));

  // registers
  logic        host_scan_enable, settings_written, settings_busy;
  logic [3:0]  host_flag_policy;
  logic [15:0] host_idle_timeout, host_block_hold;
  logic [7:0]  host_deadline;
  logic        table_select_write, table_address_write, table_data_write, table_status_write;
  logic [2:0]  table_select, table_errors;
  logic [14:0] table_address;
  logic        table_busy;
  logic [9:0]  event_count;
  logic        event_fetch, event_done, event_commit, queue_full;
  logic [1:0]  event_word;
  logic [31:0] event_data;
  logic [7:0]  flag_words;
  logic        flag_read, flag_clear, flag_done;
  logic [6:0]  flag_word;
  logic [31:0] flag_data;
  logic        count_read, count_done;
  logic [6:0]  count_id;
  logic [31:0] count_data;

  gw_host_regs regs (
    .clk(host_clk), .rst(host_rst),
    .write_valid(write_valid), .write_address(write_address), .write_data(write_data),
    .fetch_valid(fetch_valid), .fetch_address(fetch_address),
    .fetch_done(fetch_done), .fetch_data(fetch_data),
    .commit_valid(commit_valid), .commit_address(commit_address),
    .scan_enable(host_scan_enable), .flag_policy(host_flag_policy),
    .idle_timeout(host_idle_timeout), .block_hold(host_block_hold), .deadline(host_deadline),
    .settings_written(settings_written), .settings_busy(settings_busy),
    .reset_request(reset_request), .irq_n(irq_n),
    .session_active(session_active), .link_up(link_up_host),
    .scan_in_reset(scan_in_reset), .chain_in_reset(chain_in_reset), .tx_in_reset(tx_in_reset),
    .table_select_write(table_select_write), .table_address_write(table_address_write),
    .table_data_write(table_data_write), .table_status_write(table_status_write),
    .table_select(table_select), .table_address(table_address),
    .table_busy(table_busy), .table_errors(table_errors),
    .event_count(event_count), .event_fetch(event_fetch), .event_word(event_word),
    .event_done(event_done), .event_data(event_data), .event_commit(event_commit),
    .flag_words(flag_words), .flag_read(flag_read), .flag_clear(flag_clear),
    .flag_word(flag_word), .flag_done(flag_done), .flag_data(flag_data),
    .count_read(count_read), .count_id(count_id),
    .count_done(count_done), .count_data(count_data));

  // settings into scan_clk
  gw_host_config #(
    .WIDTH(45),
    .RESET_VALUE({1'b0, 4'b0, 16'd2289, 16'd9155, 8'd100})
  ) settings_crossing (
    .host_clk(host_clk), .host_rst(host_rst),
    .changed(settings_written), .far_in_reset(scan_in_reset),
    .settings({host_scan_enable, host_flag_policy, host_idle_timeout, host_block_hold, host_deadline}),
    .busy(settings_busy),
    .far_clk(scan_clk), .far_rst(settings_rst),
    .far_settings({scan_enable, flag_policy, idle_timeout, block_hold, deadline}));

  // table port
  gw_host_table tables (
    .host_clk(host_clk), .host_rst(host_rst),
    .scan_clk(scan_clk), .scan_rst(scan_rst),
    .chain_clk(chain_clk), .chain_rst(chain_rst),
    .scan_enable(host_scan_enable),
    .scan_in_reset(scan_in_reset), .chain_in_reset(chain_in_reset),
    .select_write(table_select_write), .address_write(table_address_write),
    .data_write(table_data_write), .status_write(table_status_write),
    .write_data(write_data),
    .select(table_select), .address(table_address), .busy(table_busy), .errors(table_errors),
    .tw_scan_valid(tw_scan_valid), .tw_scan(tw_scan),
    .tw_chain_valid(tw_chain_valid), .tw_chain(tw_chain));

  // reports
  logic         sticky_ready, event_write, sticky_set, cause_valid, event_written, event_lost;
  logic [118:0] event_record;
  logic [1:0]   report_lane;
  logic [9:0]   report_slot;
  logic [7:0]   report_causes;

  gw_host_report reports (
    .scan_clk(scan_clk), .scan_rst(scan_rst), .scan_side_rst(host_rst_scan),
    .host_clk(host_clk), .host_rst(host_rst),
    .report_valid(report_valid), .report_ready(report_ready), .report(report),
    .sticky_ready(sticky_ready), .queue_full(queue_full),
    .event_write(event_write), .event_record(event_record),
    .sticky_set(sticky_set), .lane(report_lane), .slot(report_slot),
    .cause_valid(cause_valid), .causes(report_causes),
    .event_written(event_written), .event_lost(event_lost));

  gw_host_events events (
    .clk(host_clk), .rst(host_rst),
    .write_valid(event_write), .write_record(event_record),
    .full(queue_full), .count(event_count),
    .selected(selected),
    .fetch_valid(event_fetch), .fetch_word(event_word),
    .fetch_done(event_done), .fetch_data(event_data),
    .commit_valid(event_commit));

  gw_host_sticky sticky (
    .clk(host_clk), .rst(host_rst),
    .set_valid(sticky_set), .set_ready(sticky_ready),
    .set_lane(report_lane), .set_slot(report_slot),
    .clear_valid(flag_clear), .clear_word(flag_word), .clear_mask(write_data),
    .read_valid(flag_read), .read_word(flag_word),
    .read_done(flag_done), .read_data(flag_data),
    .flag_words(flag_words));

  // counters
  logic [15:0] chain_used;

  always_comb
    for (int u = 0; u < 2; u++) chain_used[8*u +: 8] = chain_strobe[16*u +: 8];

  gw_host_counters counters (
    .host_clk(host_clk), .host_rst(host_rst),
    .scan_clk(scan_clk), .scan_count_rst(host_rst_scan),
    .chain_clk(chain_clk), .chain_count_rst(host_rst_chain),
    .tx_clk(tx_clk), .tx_count_rst(host_rst_tx),
    .scan_strobe(scan_strobe), .tx_strobe(tx_strobe), .chain_strobe(chain_used),
    .cause_valid(cause_valid), .cause_lane(report_lane), .causes(report_causes),
    .event_written(event_written), .event_lost(event_lost),
    .read_valid(count_read), .read_id(count_id),
    .read_done(count_done), .read_data(count_data));

endmodule
