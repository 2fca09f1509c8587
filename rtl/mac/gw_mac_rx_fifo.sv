// gw_async_fifo with a registered level and a registered output, so that no
// path runs from the synchronized pointer to the write enable. The writer
// keeps count of the space itself.
/* verilator lint_off SYNCASYNCNET */
module gw_mac_rx_fifo #(
  parameter int WIDTH = 24,
  parameter int DEPTH_LOG2 = 6,
  parameter int BACKLOG = 32
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_level,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic                  rd_backlog,
  output logic                  wr_down
);

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] to_bin(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] bin;
    bin[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_at_wr, wr_gray_at_rd;
  logic                rd_down, write, read;

  // LUT RAM, written in wr_clk and read asynchronously in rd_clk. A word is
  // read only after its write pointer has passed the synchronizer, two read
  // clocks after the write. Without the attribute yosys merges the output
  // register into the read port and then maps the memory to a DP16KD.
  (* ram_style = "distributed" *) logic [WIDTH-1:0] storage [1 << DEPTH_LOG2];

  always_ff @(posedge wr_clk)
    if (write) storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  // write side
  gw_sync #(.WIDTH(DEPTH_LOG2 + 1)) sync_rd_ptr (
    .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_at_wr));
  gw_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_rd_rst (
    .clk(wr_clk), .rst(wr_rst), .d(rd_rst), .q(rd_down));

  assign write = wr_valid && !rd_down;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_level <= '0;
    end else if (rd_down) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_level <= '0;
    end else begin
      if (write) begin
        wr_bin <= wr_bin + 1'b1;
        wr_gray <= to_gray(wr_bin + 1'b1);
      end
      wr_level <= wr_bin - to_bin(rd_gray_at_wr);
    end

  // read side
  gw_sync #(.WIDTH(DEPTH_LOG2 + 1)) sync_wr_ptr (
    .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd));
  gw_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_wr_rst (
    .clk(rd_clk), .rst(rd_rst), .d(wr_rst), .q(wr_down));

  // the output register loads whenever it is empty or being read, so the
  // output stage sees only a register and no path from the RAM
  assign read = !wr_down && rd_gray != wr_gray_at_rd && (!rd_valid || rd_ready);
  assign rd_empty = rd_gray == wr_gray_at_rd && !rd_valid;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else if (wr_down) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (read) begin
        rd_bin <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
      end
      if (read) rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
    end

  always_ff @(posedge rd_clk)
    if (read) rd_data <= storage[rd_bin[DEPTH_LOG2-1:0]];

  // beats waiting behind the output register, as far as the read side has
  // seen them written
  logic [DEPTH_LOG2:0] rd_level;
  assign rd_level = to_bin(wr_gray_at_rd) - rd_bin;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) rd_backlog <= 1'b0;
    else rd_backlog <= !wr_down && rd_level >= (DEPTH_LOG2 + 1)'(BACKLOG);

endmodule
/* verilator lint_on SYNCASYNCNET */
