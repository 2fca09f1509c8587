module gw_parser #(parameter int PAIR = 0) (
  input  logic clk,
  input  logic rst,
  input  logic scan_active,
  input  logic [15:0] idle_timeout,
  input  logic [15:0] block_hold,
  input  logic [1:0] rx_valid,
  output logic [1:0] rx_ready,
  input  gw_pkg::rx_beat_t [1:0] rx_beat,
  input  logic [1:0] rx_backlog,
  output logic [1:0] rx_drop,
  output logic [1:0] scan_valid,
  input  logic [1:0] scan_ready,
  output gw_pkg::scan_beat_t [1:0] scan_beat,
  output logic [1:0] copy_valid,
  input  logic [1:0] copy_ready,
  output gw_pkg::rx_beat_t [1:0] copy_beat,
  output logic [1:0] info_valid,
  input  logic [1:0] info_ready,
  output gw_pkg::frame_info_t [1:0] info,
  input  logic [1:0] block_valid,
  input  logic [1:0][9:0] block_slot,
  input  logic [1:0] flag_valid,
  input  logic [1:0][9:0] flag_slot,
  input  logic [1:0] sweep_done_valid,
  input  logic [1:0][9:0] sweep_done_slot
);

  localparam int WORD_BITS = 135;

  // ticks of 2^20 clocks
  logic [19:0] prescale;
  logic [15:0] tick_now;
  logic        tick_pulse;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      prescale <= '0;
      tick_now <= '0;
      tick_pulse <= 1'b0;
    end else begin
      prescale <= prescale + 20'd1;
      tick_pulse <= &prescale;
      if (&prescale) tick_now <= tick_now + 16'd1;
    end

  // slot table, lane 0 on port a and lane 1 on port b
  logic [1:0]                 ram_we;
  logic [1:0][9:0]            ram_addr;
  logic [1:0][WORD_BITS-1:0]  ram_wdata, ram_rdata;

  gw_flow_ram #(.WIDTH(WORD_BITS), .DEPTH_LOG2(11)) slots (
    .clk,
    .a_we(ram_we[0]), .a_addr({1'b0, ram_addr[0]}), .a_wdata(ram_wdata[0]), .a_rdata(ram_rdata[0]),
    .b_we(ram_we[1]), .b_addr({1'b1, ram_addr[1]}), .b_wdata(ram_wdata[1]), .b_rdata(ram_rdata[1]));

  // carried bytes, lane 0 on port a and lane 1 on port b
  logic [1:0]         carry_enable, carry_write;
  logic [1:0][9:0]    carry_slot;
  logic [1:0][247:0]  carry_write_data, carry_read_data;

  gw_parser_carry carry (
    .clk, .enable(carry_enable), .write(carry_write), .slot(carry_slot),
    .write_data(carry_write_data), .read_data(carry_read_data));

  for (genvar i = 0; i < 2; i++) begin : lane
    gw_parser_lane #(.LANE(2 * PAIR + i), .WORD_BITS(WORD_BITS)) unit (
      .clk, .rst,
      .scan_active, .idle_timeout, .block_hold, .tick_now, .tick_pulse,
      .rx_valid(rx_valid[i]), .rx_ready(rx_ready[i]), .rx_beat(rx_beat[i]),
      .rx_backlog(rx_backlog[i]), .rx_drop(rx_drop[i]),
      .scan_valid(scan_valid[i]), .scan_ready(scan_ready[i]), .scan_beat(scan_beat[i]),
      .copy_valid(copy_valid[i]), .copy_ready(copy_ready[i]), .copy_beat(copy_beat[i]),
      .info_valid(info_valid[i]), .info_ready(info_ready[i]), .info(info[i]),
      .block_valid(block_valid[i]), .block_slot(block_slot[i]),
      .flag_valid(flag_valid[i]), .flag_slot(flag_slot[i]),
      .done_valid(sweep_done_valid[i]), .done_slot(sweep_done_slot[i]),
      .ram_we(ram_we[i]), .ram_addr(ram_addr[i]), .ram_wdata(ram_wdata[i]), .ram_rdata(ram_rdata[i]),
      .carry_enable(carry_enable[i]), .carry_write(carry_write[i]), .carry_slot(carry_slot[i]),
      .carry_write_data(carry_write_data[i]), .carry_read_data(carry_read_data[i]));
  end

endmodule
