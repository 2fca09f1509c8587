module gw_mac #(parameter int PORT = 0) (
  // rgmii receive, on the PHY's clock
  input  logic rgmii_rxc, input logic rgmii_rx_ctl, input logic [3:0] rgmii_rxd,
  // rgmii transmit
  output logic rgmii_txc, output logic rgmii_tx_ctl, output logic [3:0] rgmii_txd,
  input  logic tx_clk, input logic tx_rst,            // 125 MHz board clock and its reset
  input  logic scan_clk, input logic scan_rst,        // 80 MHz
  // received frames, scan_clk
  output logic rx_valid, input logic rx_ready, output gw_pkg::rx_beat_t rx_beat,
  output logic rx_backlog,            // scan_clk level: RX_BACKLOG or more beats wait
  // frames to transmit, scan_clk
  input  logic tx_valid, output logic tx_ready, input gw_pkg::tx_beat_t tx_beat,
  input  logic backlog_high,          // scan_clk level: shorten the inter-frame gap
  output logic link_up,               // scan_clk
  output logic [1:0] tx_strobe        // tx_clk one-cycle strobes: bit 0 frame sent, bit 1 frame lost at tx reset
);

  import gw_pkg::*;

  localparam int RX_FIFO_LOG2 = 6;
  localparam int RX_BACKLOG = 32;
  localparam int TX_FIFO_LOG2 = 5;

  // A second level of reset copies, one per side of the MAC, so that each
  // copy is placed beside its own flops; the one from the top level spans
  // the pins and the fabric and failed recovery at 125 MHz. Each side is
  // released one clock after the top-level copy.
  logic [1:0] tx_rst_side, scan_rst_side;
  logic       tx_rst_fifo, tx_rst_sender, scan_rst_rx, scan_rst_tx;

  gw_reset_fanout #(.COPIES(2)) tx_reset_sides (
    .clk(tx_clk), .rst_async(tx_rst), .rst_root(tx_rst), .rst(tx_rst_side));
  gw_reset_fanout #(.COPIES(2)) scan_reset_sides (
    .clk(scan_clk), .rst_async(scan_rst), .rst_root(scan_rst), .rst(scan_rst_side));

  assign {tx_rst_sender, tx_rst_fifo} = tx_rst_side;
  assign {scan_rst_tx, scan_rst_rx} = scan_rst_side;

  // receive
  logic [4:0] rx_rise, rx_fall;
  logic       rx_rst, rx_good, rx_idle, rx_drained, rx_down;
  logic [2:0] status;
  logic       status_valid;

  logic                  rx_wr_valid;
  rx_beat_t              rx_wr_data;
  logic [RX_FIFO_LOG2:0] rx_wr_level;
  logic                  rx_rd_valid, rx_rd_ready, rx_rd_empty;
  rx_beat_t              rx_rd_data;

  gw_rgmii_rx rgmii_rx (
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rise(rx_rise), .fall(rx_fall));

  gw_mac_rx #(.FIFO_LOG2(RX_FIFO_LOG2)) receiver (
    .rx_clk(rgmii_rxc), .rx_rst(rx_rst),
    .rise(rx_rise), .fall(rx_fall), .rx_good(rx_good),
    .status(status), .status_valid(status_valid),
    .idle(rx_idle), .drained(rx_drained),
    .wr_valid(rx_wr_valid), .wr_data(rx_wr_data), .wr_level(rx_wr_level));

  gw_mac_link link (
    .rx_clk(rgmii_rxc), .status(status), .status_valid(status_valid),
    .rx_idle(rx_idle), .rx_drained(rx_drained),
    .rx_good(rx_good), .rx_rst(rx_rst),
    .scan_clk(scan_clk), .scan_rst(scan_rst_rx), .scan_drained(rx_rd_empty),
    .rx_down(rx_down), .link_up(link_up));

  gw_mac_rx_fifo #(.WIDTH($bits(rx_beat_t)), .DEPTH_LOG2(RX_FIFO_LOG2), .BACKLOG(RX_BACKLOG)) rx_fifo (
    .wr_clk(rgmii_rxc), .wr_rst(rx_rst),
    .wr_valid(rx_wr_valid), .wr_data(rx_wr_data), .wr_level(rx_wr_level),
    .rd_clk(scan_clk), .rd_rst(scan_rst_rx),
    .rd_valid(rx_rd_valid), .rd_ready(rx_rd_ready), .rd_data(rx_rd_data),
    .rd_empty(rx_rd_empty), .rd_backlog(rx_backlog), .wr_down(rx_down));

  gw_mac_rx_out receive_out (
    .scan_clk(scan_clk), .scan_rst(scan_rst_rx), .rx_down(rx_down),
    .fifo_valid(rx_rd_valid), .fifo_ready(rx_rd_ready), .fifo_data(rx_rd_data),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_beat(rx_beat));

  // transmit
  logic                  tx_wr_valid, tx_wr_ready;
  tx_beat_t              tx_wr_data;
  logic                  tx_rd_valid, tx_rd_ready;
  tx_beat_t              tx_rd_data;
  logic [7:0]            retired_gray, lost_gray;
  logic [4:0]            tx_rise, tx_fall;

  gw_mac_tx_in transmit_in (
    .scan_clk(scan_clk), .scan_rst(scan_rst_tx), .tx_rst(tx_rst_fifo),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_beat(tx_beat),
    .fifo_valid(tx_wr_valid), .fifo_ready(tx_wr_ready), .fifo_data(tx_wr_data),
    .retired_gray(retired_gray), .lost_gray(lost_gray));

  /* verilator lint_off PINCONNECTEMPTY */
  gw_async_fifo #(.WIDTH($bits(tx_beat_t)), .DEPTH_LOG2(TX_FIFO_LOG2)) tx_fifo (
    .wr_clk(scan_clk), .wr_rst(scan_rst_tx),
    .wr_valid(tx_wr_valid), .wr_ready(tx_wr_ready), .wr_data(tx_wr_data), .wr_level(),
    .rd_clk(tx_clk), .rd_rst(tx_rst_fifo),
    .rd_valid(tx_rd_valid), .rd_ready(tx_rd_ready), .rd_data(tx_rd_data));
  /* verilator lint_on PINCONNECTEMPTY */

  gw_mac_tx transmitter (
    .tx_clk(tx_clk), .tx_rst(tx_rst_sender), .scan_rst(scan_rst_tx), .backlog_high(backlog_high),
    .fifo_valid(tx_rd_valid), .fifo_ready(tx_rd_ready), .fifo_data(tx_rd_data),
    .rise(tx_rise), .fall(tx_fall),
    .retired_gray(retired_gray), .lost_gray(lost_gray), .tx_strobe(tx_strobe));

  gw_rgmii_tx rgmii_tx (
    .tx_clk(tx_clk), .rise(tx_rise), .fall(tx_fall),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd));

endmodule
