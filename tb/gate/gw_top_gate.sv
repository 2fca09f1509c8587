// stands in for the design in the top-level testbench, so that its
// references into gw_top reach the nets kept in the netlist
module gw_top #(
  parameter int CLEAR_ADDRESSES = 1 << 20
) (
  input  logic clk25,
  input  logic rst_n,
  input  logic [3:0] phy_rxc,
  input  logic [3:0] phy_rx_ctl,
  input  logic [3:0][3:0] phy_rxd,
  output logic [3:0] phy_txc,
  output logic [3:0] phy_tx_ctl,
  output logic [3:0][3:0] phy_txd,
  output logic sram_a_clk, output logic [19:0] sram_a_addr, inout wire [35:0] sram_a_dq,
  output logic sram_a_ce_n, output logic sram_a_adv_ld, output logic sram_a_we_n, output logic sram_a_oe_n,
  output logic sram_b_clk, output logic [19:0] sram_b_addr, inout wire [35:0] sram_b_dq,
  output logic sram_b_ce_n, output logic sram_b_adv_ld, output logic sram_b_we_n, output logic sram_b_oe_n,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic irq_n,
  output logic [4:0] led
);

  import gw_pkg::*;

  gw_top_netlist netlist (
    .clk25, .rst_n,
    .phy_rxc, .phy_rx_ctl, .phy_rxd, .phy_txc, .phy_tx_ctl, .phy_txd,
    .sram_a_clk, .sram_a_addr, .sram_a_dq, .sram_a_ce_n, .sram_a_adv_ld, .sram_a_we_n, .sram_a_oe_n,
    .sram_b_clk, .sram_b_addr, .sram_b_dq, .sram_b_ce_n, .sram_b_adv_ld, .sram_b_we_n, .sram_b_oe_n,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n, .led);

  // clocks, resets and the nets kept for the testbench
  logic tx_clk, host_clk, scan_clk, chain_clk;
  logic scan_rst, chain_rst, tx_rst, host_rst;
  logic [1:0] clear_req;
  logic [3:0] info_valid, info_ready;
  frame_info_t [3:0] info;
  logic [1:0] report_valid, report_ready;
  report_t [1:0] report;

  assign {tx_clk, host_clk, scan_clk, chain_clk} = {netlist.tx_clk, netlist.host_clk, netlist.scan_clk, netlist.chain_clk};
  assign {scan_rst, chain_rst, tx_rst, host_rst} =
         {netlist.scan_rst, netlist.chain_rst, netlist.tx_rst, netlist.host_rst};
  assign clear_req = netlist.clear_req;
  assign {info_valid, info_ready, info} = {netlist.info_valid, netlist.info_ready, netlist.info};
  assign {report_valid, report_ready, report} = {netlist.report_valid, netlist.report_ready, netlist.report};

  // the handshakes between units are merged away, so the beat counts of
  // streams.txt read zero on the netlist
  logic [3:0] rx_valid, rx_ready, tx_valid, scan_valid, scan_ready, cand_valid, cand_ready;
  logic [3:0] hit_valid, hit_ready, copy_valid, copy_ready, lane_tx_valid, lane_tx_ready;
  logic [1:0][3:0] chain_valid, chain_ready, result_valid, result_ready, res_valid, res_ready;

  assign {rx_valid, rx_ready, tx_valid, scan_valid, scan_ready, cand_valid, cand_ready} = '0;
  assign {hit_valid, hit_ready, copy_valid, copy_ready, lane_tx_valid, lane_tx_ready} = '0;
  assign {chain_valid, chain_ready, result_valid, result_ready, res_valid, res_ready} = '0;

  // the direct table load forces nets inside the host unit, which the
  // flattened netlist does not keep, so it is refused here
  if (1) begin : host
    if (1) begin : tables
      logic tw_scan_valid, tw_chain_valid;
      table_write_t tw_scan, tw_chain;
    end
  end

  initial
    if ($test$plusargs("table_mode=direct")) $fatal(1, "the direct table load is not available on the netlist");

endmodule
