module gw_scanner (
  input  logic                clk,
  input  logic                rst,
  input  logic                tw_valid,
  input  gw_pkg::table_write_t tw,
  input  logic                in_valid,
  output logic                in_ready,
  input  gw_pkg::scan_beat_t  in_beat,
  output logic                out_valid,
  input  logic                out_ready,
  output gw_pkg::scan_beat_t  out_beat
);

  import gw_pkg::*;

  localparam int FIFO_LOG2 = 3;

  // table writes
  logic        write_bitmap, write_bucket;
  logic [11:0] write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_bitmap <= 1'b0;
      write_bucket <= 1'b0;
    end else begin
      write_bitmap <= tw_valid && tw.table_id == TABLE_BITMAP;
      write_bucket <= tw_valid && tw.table_id == TABLE_BUCKET;
    end

  always_ff @(posedge clk) begin
    write_addr <= tw.addr[11:0];
    write_data <= tw.data;
  end

  // accept while the output fifo can take every beat in flight
  logic [FIFO_LOG2:0] reserved;
  logic               accept, pop;

  assign in_ready = !rst && !reserved[FIFO_LOG2];
  assign accept = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) reserved <= '0;
    else reserved <= reserved + (FIFO_LOG2+1)'(accept) - (FIFO_LOG2+1)'(pop);

  // anchor windows, newest history byte in bits 7:0
  logic [23:0] history;
  logic [1:0]  history_count;
  logic [31:0] window0, window1;
  logic        check0, check1;
  logic [7:0]  byte0, byte1;

  assign byte0 = in_beat.data[7:0];
  assign byte1 = in_beat.data[15:8];

  always_comb begin
    window0 = {history, byte0};
    check0 = in_beat.keep[0] && history_count == 2'd3;
    if (in_beat.keep[0]) begin
      window1 = {history[15:0], byte0, byte1};
      check1 = in_beat.keep[1] && history_count >= 2'd2;
    end else begin
      window1 = {history, byte1};
      check1 = in_beat.keep[1] && history_count == 2'd3;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      history <= '0;
      history_count <= '0;
    end else if (accept) begin
      if (in_beat.kind == BEAT_MARKER) begin
        history_count <= '0;
      end else if (in_beat.kind == BEAT_DATA) begin
        case (in_beat.keep)
          2'b11: begin
            history <= {history[7:0], byte0, byte1};
            history_count <= history_count == 2'd0 ? 2'd2 : 2'd3;
          end
          2'b01: begin
            history <= {history[15:0], byte0};
            history_count <= history_count == 2'd3 ? 2'd3 : history_count + 2'd1;
          end
          2'b10: begin
            history <= {history[15:0], byte1};
            history_count <= history_count == 2'd3 ? 2'd3 : history_count + 2'd1;
          end
          default: ;
        endcase
      end
    end

  // stage 1, hash and table addresses
  logic        s1_valid, s1_check0, s1_check1;
  scan_beat_t  s1_beat;
  logic [31:0] s1_window0, s1_window1;
  logic [15:0] hash0, hash1;

  always_ff @(posedge clk or posedge rst)
    if (rst) s1_valid <= 1'b0;
    else s1_valid <= accept;

  always_ff @(posedge clk) begin
    s1_beat <= in_beat;
    s1_window0 <= window0;
    s1_window1 <= window1;
    s1_check0 <= in_beat.kind == BEAT_DATA && check0;
    s1_check1 <= in_beat.kind == BEAT_DATA && check1;
  end

  assign hash0 = anchor_hash(s1_window0);
  assign hash1 = anchor_hash(s1_window1);

  logic [31:0] bitmap0, bitmap1;
  logic [11:0] bucket0, bucket1;

  gw_scanner_ram #(.WIDTH(32), .DEPTH_LOG2(11)) bitmap (
    .clk,
    .a_write(write_bitmap), .a_addr(write_bitmap ? write_addr[10:0] : hash0[15:5]),
    .a_wdata(write_data), .a_rdata(bitmap0),
    .b_addr(hash1[15:5]), .b_rdata(bitmap1));

  // bit 12 of a bucket word is not kept, because a set bitmap bit already
  // means that the bucket of its hash is in use. 12 bits fit three cells.
  gw_scanner_ram #(.WIDTH(12), .DEPTH_LOG2(12)) bucket (
    .clk,
    .a_write(write_bucket), .a_addr(write_bucket ? write_addr : hash0[11:0]),
    .a_wdata(write_data[11:0]), .a_rdata(bucket0),
    .b_addr(hash1[11:0]), .b_rdata(bucket1));

  // stage 2, table words
  logic       s2_valid, s2_check0, s2_check1;
  scan_beat_t s2_beat;
  logic [4:0] s2_bit0, s2_bit1;

  always_ff @(posedge clk or posedge rst)
    if (rst) s2_valid <= 1'b0;
    else s2_valid <= s1_valid;

  always_ff @(posedge clk) begin
    s2_beat <= s1_beat;
    s2_check0 <= s1_check0;
    s2_check1 <= s1_check1;
    s2_bit0 <= hash0[4:0];
    s2_bit1 <= hash1[4:0];
  end

  // stage 3, candidate decision
  logic        s3_valid, s3_check0, s3_check1;
  scan_beat_t  s3_beat, s3_out;
  logic [4:0]  s3_bit0, s3_bit1;
  logic [31:0] s3_bitmap0, s3_bitmap1;
  logic [11:0] s3_bucket0, s3_bucket1;
  // kept, because synthesis otherwise copies the bit select into every bit
  // of the bucket fields
  (* keep *) logic cand0, cand1;

  always_ff @(posedge clk or posedge rst)
    if (rst) s3_valid <= 1'b0;
    else s3_valid <= s2_valid;

  always_ff @(posedge clk) begin
    s3_beat <= s2_beat;
    s3_check0 <= s2_check0;
    s3_check1 <= s2_check1;
    s3_bit0 <= s2_bit0;
    s3_bit1 <= s2_bit1;
    s3_bitmap0 <= bitmap0;
    s3_bitmap1 <= bitmap1;
    s3_bucket0 <= bucket0;
    s3_bucket1 <= bucket1;
  end

  assign cand0 = s3_check0 && s3_bitmap0[s3_bit0];
  assign cand1 = s3_check1 && s3_bitmap1[s3_bit1];

  always_comb begin
    s3_out = s3_beat;
    s3_out.cand = {cand1, cand0};
    s3_out.cand_first0 = cand0 ? s3_bucket0 : 12'd0;
    s3_out.cand_first1 = cand1 ? s3_bucket1 : 12'd0;
  end

  // output
  /* verilator lint_off UNUSEDSIGNAL */
  logic               fifo_wr_ready;
  logic [FIFO_LOG2:0] fifo_level;
  /* verilator lint_on UNUSEDSIGNAL */

  gw_fifo #(.WIDTH($bits(scan_beat_t)), .DEPTH_LOG2(FIFO_LOG2)) out_fifo (
    .clk, .rst,
    .wr_valid(s3_valid), .wr_ready(fifo_wr_ready), .wr_data(s3_out),
    .rd_valid(out_valid), .rd_ready(out_ready), .rd_data(out_beat),
    .level(fifo_level));

endmodule
