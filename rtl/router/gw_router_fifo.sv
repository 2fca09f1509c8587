// pointers, synchronizers and timing of gw_async_fifo. the pointer arithmetic
// is written as gates, because Yosys maps each +1 and the level subtraction
// of a five-bit pointer to a carry chain, which nextpnr pads with a feed-in
// and a feed-out cell.
/* verilator lint_off SYNCASYNCNET */
module gw_router_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4,
  parameter int HIGH = 1 << DEPTH_LOG2
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [DEPTH_LOG2:0] wr_level,
  output logic             wr_high,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_at_wr, wr_gray_at_rd;
  logic                rd_rst_at_wr, wr_rst_at_rd;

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

  function automatic logic [DEPTH_LOG2:0] increment(input logic [DEPTH_LOG2:0] bin);
    logic [DEPTH_LOG2:0] sum;
    logic carry;
    carry = 1'b1;
    for (int i = 0; i <= DEPTH_LOG2; i++) begin
      sum[i] = bin[i] ^ carry;
      carry = carry & bin[i];
    end
    return sum;
  endfunction

  function automatic logic [DEPTH_LOG2:0] difference(input logic [DEPTH_LOG2:0] head,
                                                     input logic [DEPTH_LOG2:0] tail);
    logic [DEPTH_LOG2:0] level;
    logic borrow;
    borrow = 1'b0;
    for (int i = 0; i <= DEPTH_LOG2; i++) begin
      level[i] = head[i] ^ tail[i] ^ borrow;
      borrow = (!head[i] && (tail[i] || borrow)) || (head[i] && tail[i] && borrow);
    end
    return level;
  endfunction

  // compare with the constant bit by bit, from the bottom
  function automatic logic at_least(input logic [DEPTH_LOG2:0] head, input logic [DEPTH_LOG2:0] tail);
    logic [DEPTH_LOG2:0] level;
    logic [DEPTH_LOG2:0] limit;
    logic above;
    level = difference(head, tail);
    limit = (DEPTH_LOG2 + 1)'(HIGH);
    above = 1'b1;
    for (int i = 0; i <= DEPTH_LOG2; i++)
      above = limit[i] ? (level[i] && above) : (level[i] || above);
    return above;
  endfunction

  // write side
  logic [DEPTH_LOG2:0] wr_used;
  logic                wr_full;
  logic [DEPTH_LOG2:0] wr_next;

  gw_sync #(.WIDTH(DEPTH_LOG2 + 1)) sync_rd_ptr (
    .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_at_wr));
  gw_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_rd_rst (
    .clk(wr_clk), .rst(wr_rst), .d(rd_rst), .q(rd_rst_at_wr));

  assign wr_high = at_least(wr_bin, to_bin(rd_gray_at_wr));

  // level for the testbench probes
  assign wr_used = difference(wr_bin, to_bin(rd_gray_at_wr));
  assign wr_level = wr_used;

  // full is the read pointer plus DEPTH, which in gray code inverts the top two bits
  assign wr_full = wr_gray == (rd_gray_at_wr ^ {2'b11, {(DEPTH_LOG2 - 1){1'b0}}});
  assign wr_ready = !rd_rst_at_wr && !wr_full;
  assign wr_next = increment(wr_bin);

  always_ff @(posedge wr_clk)
    if (wr_valid && wr_ready)
      storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (rd_rst_at_wr) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_bin <= wr_next;
      wr_gray <= to_gray(wr_next);
    end

  // read side
  logic [DEPTH_LOG2:0] rd_next;

  gw_sync #(.WIDTH(DEPTH_LOG2 + 1)) sync_wr_ptr (
    .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd));
  gw_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_wr_rst (
    .clk(rd_clk), .rst(rd_rst), .d(wr_rst), .q(wr_rst_at_rd));

  assign rd_valid = !wr_rst_at_rd && (rd_gray != wr_gray_at_rd);
  assign rd_data = storage[rd_bin[DEPTH_LOG2-1:0]];
  assign rd_next = increment(rd_bin);

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (wr_rst_at_rd) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_bin <= rd_next;
      rd_gray <= to_gray(rd_next);
    end

endmodule
/* verilator lint_on SYNCASYNCNET */
