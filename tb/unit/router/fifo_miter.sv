module fifo_miter #(
  parameter int WIDTH = 1,
  parameter int DEPTH_LOG2 = 2,
  parameter int HIGH = 3
) (
  input logic             wr_clk,
  input logic             wr_rst,
  input logic             wr_valid,
  input logic [WIDTH-1:0] wr_data,
  input logic             rd_clk,
  input logic             rd_rst,
  input logic             rd_ready
);

  logic                  gold_wr_ready, gate_wr_ready, gate_wr_high;
  logic                  gold_rd_valid, gate_rd_valid;
  logic [WIDTH-1:0]      gold_rd_data, gate_rd_data;
  logic [DEPTH_LOG2:0]   gold_level, gate_level;

  // both designs are read with these parameters set on the command line
  gw_async_fifo gold (
    .wr_clk, .wr_rst, .wr_valid, .wr_ready(gold_wr_ready), .wr_data, .wr_level(gold_level),
    .rd_clk, .rd_rst, .rd_valid(gold_rd_valid), .rd_ready, .rd_data(gold_rd_data));

  gw_router_fifo gate (
    .wr_clk, .wr_rst, .wr_valid, .wr_ready(gate_wr_ready), .wr_data, .wr_level(gate_level),
    .wr_high(gate_wr_high),
    .rd_clk, .rd_rst, .rd_valid(gate_rd_valid), .rd_ready, .rd_data(gate_rd_data));

  // A reset lasts until both clocks have risen six times. The design asks
  // for 64 clocks, and shorter resets let a pointer cross before its reset
  // and read words that were never written.
  logic       init = 1'b1;
  logic       past_wr_clk = 1'b0, past_rd_clk = 1'b0;
  logic       past_wr_rst = 1'b1, past_rd_rst = 1'b1;
  logic [2:0] wr_rst_wr_edges = '0, wr_rst_rd_edges = '0;
  logic [2:0] rd_rst_wr_edges = '0, rd_rst_rd_edges = '0;

  wire wr_rise = wr_clk && !past_wr_clk;
  wire rd_rise = rd_clk && !past_rd_clk;

  always @($global_clock) begin
    init <= 1'b0;
    past_wr_clk <= wr_clk;
    past_rd_clk <= rd_clk;
    past_wr_rst <= wr_rst;
    past_rd_rst <= rd_rst;
    if (!wr_rst) begin
      wr_rst_wr_edges <= '0;
      wr_rst_rd_edges <= '0;
    end else begin
      if (wr_rise && wr_rst_wr_edges != 3'd7) wr_rst_wr_edges <= wr_rst_wr_edges + 3'd1;
      if (rd_rise && wr_rst_rd_edges != 3'd7) wr_rst_rd_edges <= wr_rst_rd_edges + 3'd1;
    end
    if (!rd_rst) begin
      rd_rst_wr_edges <= '0;
      rd_rst_rd_edges <= '0;
    end else begin
      if (wr_rise && rd_rst_wr_edges != 3'd7) rd_rst_wr_edges <= rd_rst_wr_edges + 3'd1;
      if (rd_rise && rd_rst_rd_edges != 3'd7) rd_rst_rd_edges <= rd_rst_rd_edges + 3'd1;
    end
  end

  always @* begin
    if (init) assume (wr_rst && rd_rst);
    if (past_wr_rst && !wr_rst) assume (wr_rst_wr_edges >= 3'd6 && wr_rst_rd_edges >= 3'd6);
    if (past_rd_rst && !rd_rst) assume (rd_rst_wr_edges >= 3'd6 && rd_rst_rd_edges >= 3'd6);
  end

  always @* begin
    assert (gate_wr_ready == gold_wr_ready);
    assert (gate_level == gold_level);
    assert (gate_wr_high == (gold_level >= (DEPTH_LOG2 + 1)'(HIGH)));
    assert (gate_rd_valid == gold_rd_valid);
    if (gold_rd_valid) assert (gate_rd_data == gold_rd_data);
  end

endmodule
