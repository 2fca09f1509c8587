// The head is a flop copy of the oldest entry, so readers never see the
// distributed RAM read. A pop empties the head for one cycle while the next
// entry is copied, and the entry stays counted until its pop. With BYPASS a
// write into an empty fifo is copied to the head at once.
module gw_verdict_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3,
  parameter bit BYPASS = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  logic [WIDTH-1:0]    storage [1 << DEPTH_LOG2];
  logic [DEPTH_LOG2:0] wr_ptr, rd_ptr;
  logic                waiting;
  logic                passing;

  assign wr_ready = wr_ptr[DEPTH_LOG2] == rd_ptr[DEPTH_LOG2]
    || wr_ptr[DEPTH_LOG2-1:0] != rd_ptr[DEPTH_LOG2-1:0];
  assign waiting = wr_ptr != rd_ptr;
  assign passing = BYPASS && wr_valid;

  always_ff @(posedge clk)
    if (wr_valid && wr_ready)
      storage[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      if (wr_valid && wr_ready) wr_ptr <= wr_ptr + 1'b1;
      if (rd_valid && rd_ready) rd_ptr <= rd_ptr + 1'b1;
      rd_valid <= rd_valid ? !rd_ready : waiting || passing;
      if (!rd_valid && waiting) rd_data <= storage[rd_ptr[DEPTH_LOG2-1:0]];
      else if (!rd_valid && passing) rd_data <= wr_data;
    end

endmodule
