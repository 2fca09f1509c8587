`timescale 1ps / 1ps

// a second root beside gw_tb in the four-state run, because it watches the
// pins of gw_tb.dut from outside
module gw_pin_check;

  localparam int LIMIT = 20;

  // pins that the device always drives
  logic [3:0]  txc, tx_ctl;
  logic [15:0] txd;
  logic [4:0]  a_control, b_control;
  logic [19:0] a_addr, b_addr;
  logic [1:0]  host;
  logic [4:0]  led;

  assign txc = gw_tb.phy_txc;
  assign tx_ctl = gw_tb.phy_tx_ctl;
  assign txd = gw_tb.phy_txd;
  assign a_control = {gw_tb.sram_a_clk, gw_tb.sram_a_ce_n, gw_tb.sram_a_adv_ld, gw_tb.sram_a_we_n, gw_tb.sram_a_oe_n};
  assign b_control = {gw_tb.sram_b_clk, gw_tb.sram_b_ce_n, gw_tb.sram_b_adv_ld, gw_tb.sram_b_we_n, gw_tb.sram_b_oe_n};
  assign a_addr = gw_tb.sram_a_addr;
  assign b_addr = gw_tb.sram_b_addr;
  assign host = {gw_tb.spi_miso, gw_tb.irq_n};
  assign led = gw_tb.led;

  // the data buses carry x from the sram model between its hold and valid
  // times, so a bus is checked only while the model does not drive it
  logic [35:0] a_dq, b_dq;
  logic        a_sram_drives, b_sram_drives;

  assign a_dq = gw_tb.sram_a_dq;
  assign b_dq = gw_tb.sram_b_dq;
  assign a_sram_drives = gw_tb.sram_a.drive && gw_tb.sram_a_oe_n !== 1'b1;
  assign b_sram_drives = gw_tb.sram_b.drive && gw_tb.sram_b_oe_n !== 1'b1;

  // armed once the board reset is released, the plls lock and every domain
  // leaves reset
  logic    armed;
  realtime armed_at;
  longint  checks, unknowns;
  string   first_unknown;

  initial begin
    armed = 1'b0;
    checks = 0;
    unknowns = 0;
    first_unknown = "";
    wait (gw_tb.rst_n === 1'b1 && gw_tb.dut.locked === 1'b1 && gw_tb.dut.scan_rst === 1'b0 &&
          gw_tb.dut.chain_rst === 1'b0 && gw_tb.dut.tx_rst === 1'b0 && gw_tb.dut.host_rst === 1'b0);
    armed_at = $realtime;
    armed = 1'b1;
  end

  function automatic bit has_x(input logic [35:0] bus);
    for (int k = 0; k < 36; k++)
      if (bus[k] === 1'bx) return 1'b1;
    return 1'b0;
  endfunction

  task automatic report(input string name, input string value);
    unknowns++;
    if (first_unknown.len() == 0) first_unknown = $sformatf("%s=%s at %0t ps", name, value, $realtime);
    if (unknowns <= LIMIT) $display("ERROR four-state at %0t ps: %s unknown (%s)", $realtime, name, value);
  endtask

  // checked 1 ps after any change, when the pins have settled. x and z
  // both fail, by the reduction xor, because icarus 13 gives one for
  // $isunknown of any concatenation
  always @(armed or txc or tx_ctl or txd or a_control or a_addr or b_control or b_addr or host or led or
           a_dq or b_dq or a_sram_drives or b_sram_drives)
    if (armed) begin
      #1;
      checks++;
      if ((^txc) === 1'bx) report("phy_txc", $sformatf("%b", txc));
      if ((^tx_ctl) === 1'bx) report("phy_tx_ctl", $sformatf("%b", tx_ctl));
      if ((^txd) === 1'bx) report("phy_txd", $sformatf("%h", txd));
      if ((^a_control) === 1'bx) report("sram_a clk ce_n adv_ld we_n oe_n", $sformatf("%b", a_control));
      if ((^a_addr) === 1'bx) report("sram_a_addr", $sformatf("%h", a_addr));
      if ((^b_control) === 1'bx) report("sram_b clk ce_n adv_ld we_n oe_n", $sformatf("%b", b_control));
      if ((^b_addr) === 1'bx) report("sram_b_addr", $sformatf("%h", b_addr));
      if ((^host) === 1'bx) report("spi_miso irq_n", $sformatf("%b", host));
      if ((^led) === 1'bx) report("led", $sformatf("%b", led));
      if (!a_sram_drives && has_x(a_dq)) report("sram_a_dq", $sformatf("%h", a_dq));
      if (!b_sram_drives && has_x(b_dq)) report("sram_b_dq", $sformatf("%h", b_dq));
    end

  final begin
    int handle;
    string directory;
    if ($value$plusargs("output=%s", directory)) begin
      handle = $fopen({directory, "/four_state.txt"}, "w");
      if (handle != 0) begin
        if (armed) $fdisplay(handle, "armed %0d", longint'(armed_at));
        else $fdisplay(handle, "never armed");
        $fdisplay(handle, "checks %0d", checks);
        $fdisplay(handle, "unknowns %0d", unknowns);
        if (unknowns != 0) $fdisplay(handle, "first %s", first_unknown);
        $fdisplay(handle, "end");
        $fclose(handle);
      end
    end
  end

endmodule
