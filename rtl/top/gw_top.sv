module gw_top #(
  // the testbench shortens the sram clear; the board always clears every address
  parameter int CLEAR_ADDRESSES = 1 << 20
) (
  input  logic clk25,
  input  logic rst_n,

  // phy ports
  input  logic [3:0] phy_rxc,
  input  logic [3:0] phy_rx_ctl,
  input  logic [3:0][3:0] phy_rxd,
  output logic [3:0] phy_txc,
  output logic [3:0] phy_tx_ctl,
  output logic [3:0][3:0] phy_txd,

  // sram a and b
  output logic sram_a_clk, output logic [19:0] sram_a_addr, inout wire [35:0] sram_a_dq,
  output logic sram_a_ce_n, output logic sram_a_adv_ld, output logic sram_a_we_n, output logic sram_a_oe_n,
  output logic sram_b_clk, output logic [19:0] sram_b_addr, inout wire [35:0] sram_b_dq,
  output logic sram_b_ce_n, output logic sram_b_adv_ld, output logic sram_b_we_n, output logic sram_b_oe_n,

  // host
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic irq_n,
  output logic [4:0] led
);

  import gw_pkg::*;

  // clocks and resets
  logic tx_clk, host_clk, scan_clk, chain_clk, locked;
  logic [3:0] reset_request, domain_reset;
  logic scan_rst, chain_rst, tx_rst, host_rst;

  gw_clocks clocks (
    .clk25, .tx_clk, .host_clk, .scan_clk, .chain_clk, .locked);

  gw_reset_ctrl reset_ctrl (
    .clk25, .rst_n, .locked, .request(reset_request), .domain_reset);

  gw_reset_sync scan_reset_sync (.clk(scan_clk), .rst_in(domain_reset[0]), .rst_out(scan_rst));
  gw_reset_sync chain_reset_sync (.clk(chain_clk), .rst_in(domain_reset[1]), .rst_out(chain_rst));
  gw_reset_sync tx_reset_sync (.clk(tx_clk), .rst_in(domain_reset[2]), .rst_out(tx_rst));
  gw_reset_sync host_reset_sync (.clk(host_clk), .rst_in(domain_reset[3]), .rst_out(host_rst));

  // one reset copy per unit, because a single reset flop fanning out over the
  // die failed recovery timing at 125 MHz
  localparam int SCAN_MAC = 0, SCAN_PARSER = 4, SCAN_VERIFIER = 6, SCAN_VERDICT = 8;
  localparam int SCAN_SCANNER = 10, SCAN_ROUTER = 14, SCAN_HOST = 15;
  logic [15:0] scan_rst_copy;
  logic [3:0] chain_rst_copy;
  logic [4:0] tx_rst_copy;

  gw_reset_fanout #(.COPIES(16)) scan_reset_fanout (
    .clk(scan_clk), .rst_async(domain_reset[0]), .rst_root(scan_rst), .rst(scan_rst_copy));
  gw_reset_fanout #(.COPIES(4)) chain_reset_fanout (
    .clk(chain_clk), .rst_async(domain_reset[1]), .rst_root(chain_rst), .rst(chain_rst_copy));
  gw_reset_fanout #(.COPIES(5)) tx_reset_fanout (
    .clk(tx_clk), .rst_async(domain_reset[2]), .rst_root(tx_rst), .rst(tx_rst_copy));

  // host configuration
  logic scan_enable, scan_active, session_strobe;
  logic [3:0] flag_policy;
  logic [15:0] idle_timeout, block_hold;
  logic [7:0] deadline;
  logic tw_scan_valid, tw_chain_valid;
  table_write_t tw_scan, tw_chain;

  // receive and transmit streams, per port
  logic [3:0] rx_valid, rx_ready, rx_backlog, rx_drop;
  rx_beat_t [3:0] rx_beat;
  logic [3:0] tx_valid, tx_ready;
  tx_beat_t [3:0] tx_beat;
  logic [3:0] backlog_high, link_up;
  logic [3:0][1:0] mac_tx_strobe;

  // per lane streams
  logic [3:0] scan_valid, scan_ready;
  scan_beat_t [3:0] scan_beat;
  logic [3:0] cand_valid, cand_ready;
  scan_beat_t [3:0] cand_beat;
  logic [3:0] hit_valid, hit_ready;
  hit_beat_t [3:0] hit_beat;
  logic [3:0] copy_valid, copy_ready;
  rx_beat_t [3:0] copy_beat;
  logic [3:0] info_valid, info_ready;
  frame_info_t [3:0] info;
  logic [3:0] lane_tx_valid, lane_tx_ready;
  tx_beat_t [3:0] lane_tx_beat;
  logic [3:0] lane_backlog_high;
  logic [3:0] block_valid, flag_valid, sweep_done_valid;
  logic [3:0][9:0] block_slot, flag_slot, sweep_done_slot;

  // chain side, [unit][lane]
  logic [1:0][3:0] chain_valid, chain_ready;
  hit_beat_t [1:0][3:0] chain_beat;
  logic [1:0][3:0] result_valid, result_ready;
  result_beat_t [1:0][3:0] result_beat;
  logic [1:0][3:0] res_valid, res_ready;
  result_beat_t [1:0][3:0] res_beat;
  logic [1:0] clear_req, clear_done;
  logic [1:0][7:0] chain_stat;

  // reports and counters
  logic [1:0] report_valid, report_ready;
  logic       report_drop;
  report_t [1:0] report;
  logic [1:0][17:0] verdict_strobe;
  logic [1:0][1:0] late_strobe;
  logic [44:0] scan_strobe;
  logic [7:0] tx_strobe;

  // macs
  for (genvar port = 0; port < 4; port++) begin : mac
    gw_mac #(.PORT(port)) mac (
      .rgmii_rxc(phy_rxc[port]), .rgmii_rx_ctl(phy_rx_ctl[port]), .rgmii_rxd(phy_rxd[port]),
      .rgmii_txc(phy_txc[port]), .rgmii_tx_ctl(phy_tx_ctl[port]), .rgmii_txd(phy_txd[port]),
      .tx_clk, .tx_rst(tx_rst_copy[port]), .scan_clk, .scan_rst(scan_rst_copy[SCAN_MAC + port]),
      .rx_valid(rx_valid[port]), .rx_ready(rx_ready[port]), .rx_beat(rx_beat[port]),
      .rx_backlog(rx_backlog[port]),
      .tx_valid(tx_valid[port]), .tx_ready(tx_ready[port]), .tx_beat(tx_beat[port]),
      .backlog_high(backlog_high[port]), .link_up(link_up[port]),
      .tx_strobe(mac_tx_strobe[port]));

    // port p transmits lane p ^ 1
    assign tx_valid[port] = lane_tx_valid[port ^ 1];
    assign tx_beat[port] = lane_tx_beat[port ^ 1];
    assign lane_tx_ready[port ^ 1] = tx_ready[port];
    assign backlog_high[port] = lane_backlog_high[port ^ 1];
    assign tx_strobe[2 * (port ^ 1) +: 2] = mac_tx_strobe[port];
  end

  // per pair units
  for (genvar pair = 0; pair < 2; pair++) begin : pair_units
    localparam int L0 = 2 * pair;

    gw_parser #(.PAIR(pair)) parser (
      .clk(scan_clk), .rst(scan_rst_copy[SCAN_PARSER + pair]), .scan_active,
      .idle_timeout, .block_hold,
      .rx_valid(rx_valid[L0 +: 2]), .rx_ready(rx_ready[L0 +: 2]), .rx_beat(rx_beat[L0 +: 2]),
      .rx_backlog(rx_backlog[L0 +: 2]), .rx_drop(rx_drop[L0 +: 2]),
      .scan_valid(scan_valid[L0 +: 2]), .scan_ready(scan_ready[L0 +: 2]), .scan_beat(scan_beat[L0 +: 2]),
      .copy_valid(copy_valid[L0 +: 2]), .copy_ready(copy_ready[L0 +: 2]), .copy_beat(copy_beat[L0 +: 2]),
      .info_valid(info_valid[L0 +: 2]), .info_ready(info_ready[L0 +: 2]), .info(info[L0 +: 2]),
      .block_valid(block_valid[L0 +: 2]), .block_slot(block_slot[L0 +: 2]),
      .flag_valid(flag_valid[L0 +: 2]), .flag_slot(flag_slot[L0 +: 2]),
      .sweep_done_valid(sweep_done_valid[L0 +: 2]), .sweep_done_slot(sweep_done_slot[L0 +: 2]));

    gw_verifier verifier (
      .clk(scan_clk), .rst(scan_rst_copy[SCAN_VERIFIER + pair]),
      .tw_valid(tw_scan_valid), .tw(tw_scan),
      .in_valid(cand_valid[L0 +: 2]), .in_ready(cand_ready[L0 +: 2]), .in_beat(cand_beat[L0 +: 2]),
      .hit_valid(hit_valid[L0 +: 2]), .hit_ready(hit_ready[L0 +: 2]), .hit_beat(hit_beat[L0 +: 2]),
      .overflow_strobe());

    gw_verdict #(.PAIR(pair)) verdict (
      .clk(scan_clk), .rst(scan_rst_copy[SCAN_VERDICT + pair]), .scan_active,
      .flag_policy(flag_policy[L0 +: 2]), .deadline,
      .copy_valid(copy_valid[L0 +: 2]), .copy_ready(copy_ready[L0 +: 2]), .copy_beat(copy_beat[L0 +: 2]),
      .info_valid(info_valid[L0 +: 2]), .info_ready(info_ready[L0 +: 2]), .info(info[L0 +: 2]),
      .res_valid({res_valid[1][L0 +: 2], res_valid[0][L0 +: 2]}),
      .res_ready({res_ready[1][L0 +: 2], res_ready[0][L0 +: 2]}),
      .res_beat({res_beat[1][L0 +: 2], res_beat[0][L0 +: 2]}),
      .tx_valid(lane_tx_valid[L0 +: 2]), .tx_ready(lane_tx_ready[L0 +: 2]), .tx_beat(lane_tx_beat[L0 +: 2]),
      .backlog_high(lane_backlog_high[L0 +: 2]),
      .block_valid(block_valid[L0 +: 2]), .block_slot(block_slot[L0 +: 2]),
      .flag_valid(flag_valid[L0 +: 2]), .flag_slot(flag_slot[L0 +: 2]),
      .sweep_done_valid(sweep_done_valid[L0 +: 2]), .sweep_done_slot(sweep_done_slot[L0 +: 2]),
      .report_valid(report_valid[pair]), .report_ready(report_ready[pair]), .report(report[pair]),
      .report_drop,
      .count_strobe(verdict_strobe[pair]), .late_strobe(late_strobe[pair]));
  end

  // anchor scanners
  for (genvar lane = 0; lane < 4; lane++) begin : scanner
    gw_scanner scanner (
      .clk(scan_clk), .rst(scan_rst_copy[SCAN_SCANNER + lane]),
      .tw_valid(tw_scan_valid), .tw(tw_scan),
      .in_valid(scan_valid[lane]), .in_ready(scan_ready[lane]), .in_beat(scan_beat[lane]),
      .out_valid(cand_valid[lane]), .out_ready(cand_ready[lane]), .out_beat(cand_beat[lane]));
  end

  // hit router
  gw_router router (
    .scan_clk, .scan_rst(scan_rst_copy[SCAN_ROUTER]), .chain_clk, .chain_rst(chain_rst_copy[0]),
    .scan_enable, .scan_active, .session_strobe,
    .hit_valid, .hit_ready, .hit_beat,
    .chain_valid, .chain_ready, .chain_beat,
    .result_valid, .result_ready, .result_beat,
    .res_valid, .res_ready, .res_beat,
    .clear_req, .clear_done,
    .overflow_strobe());

  // chaining units and their srams
  gw_chain #(.UNIT(0), .CLEAR_ADDRESSES(CLEAR_ADDRESSES)) chain_a (
    .clk(chain_clk), .rst(chain_rst_copy[1]),
    .tw_valid(tw_chain_valid), .tw(tw_chain),
    .in_valid(chain_valid[0]), .in_ready(chain_ready[0]), .in_beat(chain_beat[0]),
    .out_valid(result_valid[0]), .out_ready(result_ready[0]), .out_beat(result_beat[0]),
    .clear_req(clear_req[0]), .clear_done(clear_done[0]), .stat_strobe(chain_stat[0]),
    .sram_clk(sram_a_clk), .sram_addr(sram_a_addr), .sram_dq(sram_a_dq),
    .sram_ce_n(sram_a_ce_n), .sram_adv_ld(sram_a_adv_ld), .sram_we_n(sram_a_we_n), .sram_oe_n(sram_a_oe_n));

  gw_chain #(.UNIT(1), .CLEAR_ADDRESSES(CLEAR_ADDRESSES)) chain_b (
    .clk(chain_clk), .rst(chain_rst_copy[2]),
    .tw_valid(tw_chain_valid), .tw(tw_chain),
    .in_valid(chain_valid[1]), .in_ready(chain_ready[1]), .in_beat(chain_beat[1]),
    .out_valid(result_valid[1]), .out_ready(result_ready[1]), .out_beat(result_beat[1]),
    .clear_req(clear_req[1]), .clear_done(clear_done[1]), .stat_strobe(chain_stat[1]),
    .sram_clk(sram_b_clk), .sram_addr(sram_b_addr), .sram_dq(sram_b_dq),
    .sram_ce_n(sram_b_ce_n), .sram_adv_ld(sram_b_adv_ld), .sram_we_n(sram_b_we_n), .sram_oe_n(sram_b_oe_n));

  // host bus
  assign scan_strobe = {rx_drop, late_strobe, session_strobe, verdict_strobe[1], verdict_strobe[0]};

  gw_host host (
    .host_clk, .host_rst, .scan_clk, .scan_rst(scan_rst_copy[SCAN_HOST]),
    .chain_clk, .chain_rst(chain_rst_copy[3]), .tx_clk, .tx_rst(tx_rst_copy[4]),
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n,
    .tw_scan_valid, .tw_scan, .tw_chain_valid, .tw_chain,
    .scan_enable, .flag_policy, .idle_timeout, .block_hold, .deadline,
    .reset_request,
    .report_valid, .report_ready, .report, .report_drop,
    .scan_strobe, .tx_strobe,
    .chain_strobe({8'd0, chain_stat[1], 8'd0, chain_stat[0]}),
    .link_up, .scan_active);

  // leds
  assign led = {scan_active, link_up};

endmodule
