module gw_parser_lane #(
  parameter int LANE = 0,
  parameter int WORD_BITS = 135
) (
  input  logic clk,
  input  logic rst,

  input  logic        scan_active,
  input  logic [15:0] idle_timeout,
  input  logic [15:0] block_hold,
  input  logic [15:0] tick_now,
  input  logic        tick_pulse,

  input  logic                rx_valid,
  output logic                rx_ready,
  input  gw_pkg::rx_beat_t    rx_beat,
  input  logic                rx_backlog,
  output logic                rx_drop,
  output logic                scan_valid,
  input  logic                scan_ready,
  output gw_pkg::scan_beat_t  scan_beat,
  output logic                copy_valid,
  input  logic                copy_ready,
  output gw_pkg::rx_beat_t    copy_beat,
  output logic                info_valid,
  input  logic                info_ready,
  output gw_pkg::frame_info_t info,

  input  logic       block_valid,
  input  logic [9:0] block_slot,
  input  logic       flag_valid,
  input  logic [9:0] flag_slot,
  input  logic       done_valid,
  input  logic [9:0] done_slot,

  output logic                 ram_we,
  output logic [9:0]           ram_addr,
  output logic [WORD_BITS-1:0] ram_wdata,
  input  logic [WORD_BITS-1:0] ram_rdata,

  output logic                 carry_enable,
  output logic                 carry_write,
  output logic [9:0]           carry_slot,
  output logic [247:0]         carry_write_data,
  input  logic [247:0]         carry_read_data
);

  import gw_pkg::*;

  // receive slice
  logic     in_valid, in_ready;
  rx_beat_t in_beat;

  gw_parser_skid #(.WIDTH($bits(rx_beat_t))) receive (
    .clk, .rst,
    .in_valid(rx_valid), .in_ready(rx_ready), .in_data(rx_beat),
    .out_valid(in_valid), .out_ready(in_ready), .out_data(in_beat));

  // header classifier
  logic        buf_we;
  logic [9:0]  buf_addr;
  logic [15:0] buf_data;
  logic [10:0] free_ptr;

  logic        lookup_valid, lookup_ready, lookup_one_frame, lookup_dropped, start_held;
  logic [63:0] lookup_hash;
  logic        end_valid, end_ready, end_fin_rst;
  logic [10:0] end_start, end_stop, end_length;
  logic [3:0]  end_status;
  logic        desc_push, desc_room, desc_lost;
  logic [10:0] desc_start, desc_end;
  logic [9:0]  desc_beats;
  logic        live_start_valid;
  logic [10:0] live_start, live_limit;

  gw_parser_front front (
    .clk, .rst,
    .in_valid, .in_ready, .in_beat, .backlog(rx_backlog), .dropped(rx_drop), .start_held,
    .copy_valid, .copy_ready, .copy_beat,
    .buf_we, .buf_addr, .buf_data, .free_ptr,
    .lookup_valid, .lookup_ready, .lookup_one_frame, .lookup_hash, .lookup_dropped,
    .end_valid, .end_ready, .end_start, .end_stop, .end_fin_rst, .end_length, .end_status,
    .desc_valid(desc_push), .desc_room, .desc_start, .desc_end, .desc_beats, .desc_lost,
    .live_start_valid, .live_start, .live_limit);

  // frame buffer
  logic        buf_rd_en;
  logic [9:0]  buf_rd_addr;
  logic [15:0] buf_rd_data;

  gw_ram_sdp #(.WIDTH(16), .DEPTH_LOG2(10)) frames (
    .wr_clk(clk), .wr_en(buf_we), .wr_addr(buf_addr), .wr_data(buf_data),
    .rd_clk(clk), .rd_en(buf_rd_en), .rd_addr(buf_rd_addr), .rd_data(buf_rd_data));

  logic        desc_valid, desc_ready, desc_q_lost;
  logic [10:0] desc_q_start, desc_q_end;
  logic [9:0]  desc_q_beats;

  gw_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) descs (
    .clk, .rst,
    .wr_valid(desc_push), .wr_ready(desc_room), .wr_data({desc_lost, desc_start, desc_end, desc_beats}),
    .rd_valid(desc_valid), .rd_ready(desc_ready), .rd_data({desc_q_lost, desc_q_start, desc_q_end, desc_q_beats}),
    .level());

  // flow table
  logic        item_valid, item_ready, item_sweep, item_flag, item_fresh, item_one_frame;
  logic [2:0]  item_serial;
  logic [4:0]  item_carry;
  logic [31:0] item_carry_offset;
  logic [10:0] item_carry_stamp;
  logic [9:0]  item_slot;
  logic [10:0] item_stamp, item_start;
  logic [31:0] item_offset;
  logic [15:0] item_seq;

  gw_flow_engine #(.LANE(LANE), .WORD_BITS(WORD_BITS)) engine (
    .clk, .rst,
    .scan_active, .idle_timeout, .block_hold, .tick_now, .tick_pulse,
    .lookup_valid, .lookup_ready, .lookup_one_frame, .lookup_hash, .lookup_dropped, .start_held,
    .end_valid, .end_ready, .end_start, .end_stop, .end_fin_rst, .end_length, .end_status,
    .block_valid, .block_slot, .flag_valid, .flag_slot, .done_valid, .done_slot,
    .ram_we, .ram_addr, .ram_wdata, .ram_rdata,
    .item_valid, .item_ready, .item_sweep, .item_slot, .item_stamp, .item_start, .item_offset,
    .item_seq, .item_flag, .item_fresh, .item_one_frame,
    .item_serial, .item_carry, .item_carry_offset, .item_carry_stamp,
    .info_valid, .info_ready, .info);

  // scan stream
  gw_parser_out out (
    .clk, .rst,
    .item_valid, .item_ready, .item_sweep, .item_slot, .item_stamp, .item_start, .item_offset,
    .item_seq, .item_flag, .item_fresh, .item_one_frame,
    .item_serial, .item_carry, .item_carry_offset, .item_carry_stamp,
    .desc_valid, .desc_ready, .desc_start(desc_q_start), .desc_end(desc_q_end), .desc_beats(desc_q_beats),
    .desc_lost(desc_q_lost),
    .live_start_valid, .live_start, .live_limit,
    .buf_rd_en, .buf_rd_addr, .buf_rd_data, .free_ptr,
    .carry_enable, .carry_write, .carry_slot, .carry_write_data, .carry_read_data,
    .scan_valid, .scan_ready, .scan_beat);

endmodule
