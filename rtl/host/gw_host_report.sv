module gw_host_report (
  input  logic                      scan_clk,
  input  logic                      scan_rst,
  input  logic                      scan_side_rst,
  input  logic                      host_clk,
  input  logic                      host_rst,

  input  logic [1:0]                report_valid,
  output logic [1:0]                report_ready,
  input  gw_pkg::report_t [1:0]     report,

  input  logic                      sticky_ready,
  input  logic                      queue_full,
  output logic                      event_write,
  output logic [118:0]              event_record,
  output logic                      sticky_set,
  output logic [1:0]                lane,
  output logic [9:0]                slot,
  output logic                      cause_valid,
  output logic [7:0]                causes,
  output logic                      event_written,
  output logic                      event_lost
);

  import gw_pkg::*;

  // the write side belongs to the host bus, so a scan reset keeps the reports
  // that were already taken; none is taken while scan_clk logic is in reset
  logic     scan_quiet;

  gw_sync #(.RESET_VALUE(1'b1)) sync_scan_rst (
    .clk(scan_clk), .rst(scan_side_rst), .d(scan_rst), .q(scan_quiet));

  // the two verdict units take alternate scan clocks
  logic     turn;
  logic     fifo_ready, open;
  report_t  offered;

  always_ff @(posedge scan_clk or posedge scan_side_rst)
    if (scan_side_rst) turn <= 1'b0;
    else turn <= !turn;

  // no report is taken while the host bus is in reset: the write side and
  // the scan_quiet flag are held in reset by its copy in scan_clk, so reports
  // wait until two scan clocks after that copy is released
  assign open = fifo_ready && !scan_quiet;
  assign report_ready[0] = open && !turn;
  assign report_ready[1] = open && turn;
  assign offered = report[turn];

  logic    crossed_valid, crossed_ready;
  report_t crossed;

  gw_async_fifo #(.WIDTH($bits(report_t)), .DEPTH_LOG2(4)) report_fifo (
    .wr_clk(scan_clk), .wr_rst(scan_side_rst),
    .wr_valid(report_valid[turn] && !scan_quiet), .wr_ready(fifo_ready), .wr_data(offered), .wr_level(),
    .rd_clk(host_clk), .rd_rst(host_rst),
    .rd_valid(crossed_valid), .rd_ready(crossed_ready), .rd_data(crossed));

  // one report per host clock
  logic    held_valid, advance;
  report_t held;

  assign advance = held_valid && sticky_ready;
  assign crossed_ready = !held_valid || advance;

  always_ff @(posedge host_clk or posedge host_rst)
    if (host_rst) begin
      held_valid <= 1'b0;
      held <= '0;
    end else if (crossed_ready) begin
      held_valid <= crossed_valid;
      if (crossed_valid) held <= crossed;
    end

  logic lost;
  assign lost = held.is_event && queue_full;
  assign causes = held.causes | (lost ? 8'(1 << CAUSE_EVENT_LOST) : 8'h00);
  assign lane = held.lane;
  assign slot = held.slot;

  assign event_write = advance && held.is_event && !queue_full;
  assign event_record = {held.lane, held.slot, held.sig, held.flow_hash, held.end_offset};
  // a frame that found no slot reports slot 0, so it sets no flag bit
  assign sticky_set = advance && (!held.is_event || causes != '0) && !held.causes[CAUSE_FLOW_TABLE_FULL];
  assign cause_valid = advance && causes != '0;
  assign event_written = event_write;
  assign event_lost = advance && lost;

endmodule
