/* verilator lint_off SYNCASYNCNET */
module gw_mac_link #(
  parameter int GOOD_CYCLES_LOG2 = 10,
  parameter int QUIET_LOG2 = 6
) (
  input  logic       rx_clk,
  input  logic [2:0] status,
  input  logic       status_valid,
  input  logic       rx_idle,
  input  logic       rx_drained,
  output logic       rx_good,
  output logic       rx_rst,

  input  logic       scan_clk,
  input  logic       scan_rst,
  input  logic       scan_drained,
  input  logic       rx_down,
  output logic       link_up
);

  logic rx_base_rst, rx_qual_rst;
  logic rx_hold;
  logic loss_held, loss_held_at_rx;

  // heartbeat, runs whenever the receive clock does
  logic [2:0] heartbeat;

  gw_reset_sync base_reset (.clk(rx_clk), .rst_in(scan_rst), .rst_out(rx_base_rst));

  always_ff @(posedge rx_clk or posedge rx_base_rst)
    if (rx_base_rst) heartbeat <= '0;
    else heartbeat <= heartbeat + 1'b1;

  // in-band status qualification
  logic                      status_good, status_now;
  logic [GOOD_CYCLES_LOG2:0] good_count;
  logic                      rst_request;

  gw_reset_sync qual_reset (.clk(rx_clk), .rst_in(rx_hold), .rst_out(rx_qual_rst));

  // a clock that returns before the receive domain was reset counts as link
  // down, so the open frame closes truncated and the domain is reset once drained
  gw_sync sync_loss (.clk(rx_clk), .rst(rx_base_rst), .d(loss_held), .q(loss_held_at_rx));

  assign status_now = !loss_held_at_rx
                      && (status_valid ? (status[0] && status[2:1] == 2'b10) : status_good);

  always_ff @(posedge rx_clk or posedge rx_qual_rst)
    if (rx_qual_rst) begin
      status_good <= 1'b0;
      good_count <= '0;
      rx_good <= 1'b0;
    end else begin
      status_good <= status_now;
      if (!status_now) good_count <= '0;
      else if (!good_count[GOOD_CYCLES_LOG2]) good_count <= good_count + 1'b1;
      rx_good <= status_now && good_count[GOOD_CYCLES_LOG2];
    end

  // a link that goes down resets the receive domain only after the open frame
  // is closed and the parser has read every beat, so no whole frame is lost
  always_ff @(posedge rx_clk or posedge rx_qual_rst)
    if (rx_qual_rst) rst_request <= 1'b1;
    else rst_request <= !rx_good && (rst_request || (rx_idle && rx_drained));

  gw_reset_sync receive_reset (.clk(rx_clk), .rst_in(rx_hold || rst_request), .rst_out(rx_rst));

  // clock loss, seen from the scan domain
  logic                heartbeat_at_scan, heartbeat_last;
  logic [QUIET_LOG2:0] quiet;
  logic                clock_lost;

  gw_sync sync_heartbeat (.clk(scan_clk), .rst(scan_rst), .d(heartbeat[2]), .q(heartbeat_at_scan));

  assign clock_lost = quiet[QUIET_LOG2] || loss_held;

  always_ff @(posedge scan_clk or posedge scan_rst)
    if (scan_rst) begin
      heartbeat_last <= 1'b0;
      quiet <= '0;
      loss_held <= 1'b0;
    end else begin
      heartbeat_last <= heartbeat_at_scan;
      if (heartbeat_at_scan != heartbeat_last) quiet <= '0;
      else if (!quiet[QUIET_LOG2]) quiet <= quiet + 1'b1;
      loss_held <= clock_lost && !rx_down;
    end

  // the hold waits until the parser has read what the stopped domain wrote
  always_ff @(posedge scan_clk or posedge scan_rst)
    if (scan_rst) rx_hold <= 1'b1;
    else rx_hold <= clock_lost && (rx_hold || scan_drained);

  always_ff @(posedge scan_clk or posedge scan_rst)
    if (scan_rst) link_up <= 1'b0;
    else link_up <= !rx_down && !clock_lost;

endmodule
/* verilator lint_on SYNCASYNCNET */
