// gw_async_fifo with a registered level and block RAM, so that no path runs
// from the synchronized pointer to the write enable. The writer keeps count of
// the space itself.
/* verilator lint_off SYNCASYNCNET */
module gw_mac_rx_fifo #(
  parameter int WIDTH = 24,
  parameter int DEPTH_LOG2 = 9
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
  logic                rd_down, write, read, move, ram_valid;
  logic [WIDTH-1:0]    ram_data;

  gw_ram_sdp #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) memory (
    .wr_clk(wr_clk), .wr_en(write), .wr_addr(wr_bin[DEPTH_LOG2-1:0]), .wr_data(wr_data),
    .rd_clk(rd_clk), .rd_en(read), .rd_addr(rd_bin[DEPTH_LOG2-1:0]), .rd_data(ram_data));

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

  // The block RAM's clock to output is a third of the scan clock period, so
  // its read register feeds only the output register below, with no logic
  // between. The RAM reads ahead while the output register is full.
  assign move = ram_valid && (!rd_valid || rd_ready);
  assign read = !wr_down && rd_gray != wr_gray_at_rd && (!ram_valid || move);
  assign rd_empty = rd_gray == wr_gray_at_rd && !ram_valid && !rd_valid;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_bin <= '0;
      rd_gray <= '0;
      ram_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else if (wr_down) begin
      rd_bin <= '0;
      rd_gray <= '0;
      ram_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      if (read) begin
        rd_bin <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
      end
      if (read) ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;
      if (move) rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
    end

  always_ff @(posedge rd_clk)
    if (move) rd_data <= ram_data;

endmodule
/* verilator lint_on SYNCASYNCNET */
