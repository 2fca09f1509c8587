module gw_host_table (
  input  logic                  host_clk,
  input  logic                  host_rst,
  input  logic                  scan_clk,
  input  logic                  scan_rst,
  input  logic                  chain_clk,
  input  logic                  chain_rst,

  input  logic                  scan_enable,
  input  logic                  scan_in_reset,
  input  logic                  chain_in_reset,
  input  logic                  select_write,
  input  logic                  address_write,
  input  logic                  data_write,
  input  logic                  status_write,
  input  logic [31:0]           write_data,
  output logic [2:0]            select,
  output logic [14:0]           address,
  output logic                  busy,
  output logic [2:0]            errors,

  output logic                  tw_scan_valid,
  output gw_pkg::table_write_t  tw_scan,
  output logic                  tw_chain_valid,
  output gw_pkg::table_write_t  tw_chain
);

  import gw_pkg::*;

  localparam int ERROR_REJECTED = 0;
  localparam int ERROR_SELECT = 1;
  localparam int ERROR_LOST = 2;

  logic         to_chain, select_ok;
  table_write_t beat;

  assign to_chain = select == TABLE_GAP;
  assign select_ok = select >= TABLE_BITMAP && select <= TABLE_GAP;
  assign beat = {select, address, write_data};

  logic       scan_push, chain_push, scan_ready, chain_ready;
  logic [4:0] scan_level, chain_level;

  assign scan_push = data_write && !scan_enable && select_ok && !to_chain;
  assign chain_push = data_write && !scan_enable && select_ok && to_chain;

  // a far reset empties its fifo without a word to the host. A beat reaches
  // its holder within three far clocks of the push and the far reset is seen
  // here at most three host clocks late, so any push in the last eight host
  // clocks before the reset is seen is reported as lost. The fifo level is
  // no use here, because it jumps while the two pointer resets settle.
  logic [7:0] scan_recent, chain_recent;

  always_ff @(posedge host_clk or posedge host_rst)
    if (host_rst) begin
      select <= '0;
      address <= '0;
      errors <= '0;
      scan_recent <= '0;
      chain_recent <= '0;
    end else begin
      scan_recent <= {scan_recent[6:0], scan_push};
      chain_recent <= {chain_recent[6:0], chain_push};

      if (select_write) select <= write_data[2:0];
      if (address_write) address <= write_data[14:0];
      if (data_write) address <= address + 1'b1;

      if (status_write) errors <= errors & ~write_data[10:8];
      if (data_write && scan_enable) errors[ERROR_REJECTED] <= 1'b1;
      if (data_write && !select_ok) errors[ERROR_SELECT] <= 1'b1;
      if ((scan_push && !scan_ready) || (chain_push && !chain_ready)
          || (scan_in_reset && (scan_push || scan_recent != '0))
          || (chain_in_reset && (chain_push || chain_recent != '0)))
        errors[ERROR_LOST] <= 1'b1;
    end

  assign busy = scan_level != '0 || chain_level != '0;

  // crossings, read on every far clock. Only the gap table goes to chain_clk,
  // so its fifo leaves out the table id.
  localparam int CHAIN_WIDTH = $bits(table_write_t) - 3;

  logic                   scan_valid, chain_valid;
  table_write_t           scan_beat;
  logic [CHAIN_WIDTH-1:0] chain_beat;

  gw_async_fifo #(.WIDTH($bits(table_write_t)), .DEPTH_LOG2(4)) scan_fifo (
    .wr_clk(host_clk), .wr_rst(host_rst),
    .wr_valid(scan_push), .wr_ready(scan_ready), .wr_data(beat), .wr_level(scan_level),
    .rd_clk(scan_clk), .rd_rst(scan_rst),
    .rd_valid(scan_valid), .rd_ready(1'b1), .rd_data(scan_beat));

  gw_async_fifo #(.WIDTH(CHAIN_WIDTH), .DEPTH_LOG2(4)) chain_fifo (
    .wr_clk(host_clk), .wr_rst(host_rst),
    .wr_valid(chain_push), .wr_ready(chain_ready), .wr_data(beat[CHAIN_WIDTH-1:0]), .wr_level(chain_level),
    .rd_clk(chain_clk), .rd_rst(chain_rst),
    .rd_valid(chain_valid), .rd_ready(1'b1), .rd_data(chain_beat));

  always_ff @(posedge scan_clk or posedge scan_rst)
    if (scan_rst) begin
      tw_scan_valid <= 1'b0;
      tw_scan <= '0;
    end else begin
      tw_scan_valid <= scan_valid;
      if (scan_valid) tw_scan <= scan_beat;
    end

  always_ff @(posedge chain_clk or posedge chain_rst)
    if (chain_rst) begin
      tw_chain_valid <= 1'b0;
      tw_chain <= '0;
    end else begin
      tw_chain_valid <= chain_valid;
      if (chain_valid) tw_chain <= {TABLE_GAP, chain_beat};
    end

endmodule
