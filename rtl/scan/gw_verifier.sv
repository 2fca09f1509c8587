module gw_verifier (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     tw_valid,
  input  gw_pkg::table_write_t     tw,
  input  logic [1:0]               in_valid,
  output logic [1:0]               in_ready,
  input  gw_pkg::scan_beat_t [1:0] in_beat,
  output logic [1:0]               hit_valid,
  input  logic [1:0]               hit_ready,
  output gw_pkg::hit_beat_t [1:0]  hit_beat,
  output logic [1:0]               overflow_strobe
);

  import gw_pkg::*;

  // table writes
  logic        write_meta, write_pair;
  logic [13:0] write_addr;
  logic [31:0] write_data;
  logic [30:0] meta_held;
  logic [52:0] meta_entry;
  logic        meta_write;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_meta <= 1'b0;
      write_pair <= 1'b0;
    end else begin
      write_meta <= tw_valid && tw.table_id == TABLE_META;
      write_pair <= tw_valid && tw.table_id == TABLE_BYTES;
    end

  always_ff @(posedge clk) begin
    write_addr <= tw.addr[13:0];
    write_data <= tw.data;
  end

  // the first word of a fragment entry is held until its second word arrives
  always_ff @(posedge clk)
    if (write_meta && !write_addr[0])
      meta_held <= {write_data[15], write_data[16], write_data[31:17], write_data[13:0]};

  assign meta_write = write_meta && write_addr[0];
  assign meta_entry = {meta_held, write_data[31:10]};

  // fragment metadata, port a for lane 0 and writes, port b for lane 1.
  // the walker reads the high bits a clock before the rest. lane 0 puts the
  // write address on port a of the high bits itself, so that the write select
  // stays out of its walker loop.
  logic [1:0]              meta_hold;
  logic [1:0][11:0]        meta_addr, meta_low_addr;
  logic [1:0][7:0]         meta_high;
  logic [1:0][44:0]        meta_low;
  logic [1:0][9:0]         pair_base;
  logic [1:0][15:0]        pair_below;
  logic [9:0]              base_a;
  logic [15:0]             below_a;
  logic [1:0][15:0][9:0]   pair_row;
  logic [1:0][15:0][17:0]  pair_data;

  assign meta_hold = {1'b0, meta_write};

  gw_verifier_ram #(.WIDTH(8), .DEPTH_LOG2(12)) meta_high_ram (
    .clk,
    .a_write(meta_write), .a_addr(meta_addr[0]),
    .a_wdata(meta_entry[52:45]), .a_rdata(meta_high[0]),
    .b_addr(meta_addr[1]), .b_rdata(meta_high[1]));

  gw_verifier_ram #(.WIDTH(45), .DEPTH_LOG2(12)) meta_low_ram (
    .clk,
    .a_write(meta_write), .a_addr(meta_write ? write_addr[12:1] : meta_low_addr[0]),
    .a_wdata(meta_entry[44:0]), .a_rdata(meta_low[0]),
    .b_addr(meta_low_addr[1]), .b_rdata(meta_low[1]));

  // fragment bytes, pair a in bank a[3:0] at row a[13:4]. a read of 16 pairs
  // takes the next row in the banks below its first pair.
  assign base_a = write_pair ? write_addr[13:4] : pair_base[0];
  assign below_a = write_pair ? 16'd0 : pair_below[0];

  always_comb
    for (int bank = 0; bank < 16; bank++) begin
      pair_row[0][bank] = below_a[bank] ? base_a + 10'd1 : base_a;
      pair_row[1][bank] = pair_below[1][bank] ? pair_base[1] + 10'd1 : pair_base[1];
    end

  for (genvar bank = 0; bank < 16; bank++) begin : pairs
    gw_verifier_ram #(.WIDTH(18), .DEPTH_LOG2(10)) bank_ram (
      .clk,
      .a_write(write_pair && write_addr[3:0] == 4'(bank)),
      .a_addr(pair_row[0][bank]),
      .a_wdata(write_data[17:0]), .a_rdata(pair_data[0][bank]),
      .b_addr(pair_row[1][bank]), .b_rdata(pair_data[1][bank]));
  end

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    gw_verifier_lane lane_unit (
      .clk, .rst,
      .in_valid(in_valid[lane]), .in_ready(in_ready[lane]), .in_beat(in_beat[lane]),
      .hit_valid(hit_valid[lane]), .hit_ready(hit_ready[lane]), .hit_beat(hit_beat[lane]),
      .overflow_strobe(overflow_strobe[lane]),
      .meta_hold(meta_hold[lane]), .meta_hold_addr(write_addr[12:1]),
      .meta_addr(meta_addr[lane]), .meta_high(meta_high[lane]),
      .meta_low_addr(meta_low_addr[lane]), .meta_low(meta_low[lane]),
      .pair_base(pair_base[lane]), .pair_below(pair_below[lane]), .pair_data(pair_data[lane]));
  end

endmodule
