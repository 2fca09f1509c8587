module gw_mac_tx
  import gw_pkg::*;
#(
  parameter int START_BEATS = 4
) (
  input  logic       tx_clk,
  input  logic       tx_rst,
  input  logic       scan_rst,
  input  logic       backlog_high,

  input  logic       fifo_valid,
  output logic       fifo_ready,
  input  tx_beat_t   fifo_data,

  output logic [4:0] rise,
  output logic [4:0] fall,

  output logic [7:0] retired_gray,
  input  logic [7:0] lost_gray,
  output logic [1:0] tx_strobe
);

  logic count_rst, scan_down, short_gap;

  gw_reset_sync count_reset (.clk(tx_clk), .rst_in(scan_rst), .rst_out(count_rst));
  gw_sync #(.RESET_VALUE(1'b1)) sync_scan_rst (
    .clk(tx_clk), .rst(tx_rst), .d(scan_rst), .q(scan_down));
  gw_sync sync_backlog (.clk(tx_clk), .rst(tx_rst), .d(backlog_high), .q(short_gap));

  // prefetch, so that the sender can see how much of the frame has arrived,
  // and the beat being sent, which is registered to keep the RAM read off the
  // sender's paths
  tx_beat_t   head, current;
  logic       head_valid, current_valid, pop, load, consume;
  logic [3:0] level;
  logic [3:0] lasts;

  gw_fifo #(.WIDTH($bits(tx_beat_t)), .DEPTH_LOG2(3)) prefetch (
    .clk(tx_clk), .rst(tx_rst),
    .wr_valid(fifo_valid), .wr_ready(fifo_ready), .wr_data(fifo_data),
    .rd_valid(head_valid), .rd_ready(pop), .rd_data(head),
    .level(level));

  assign load = head_valid && !scan_down && (!current_valid || consume);
  assign pop = load || (scan_down && head_valid);

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      lasts <= '0;
      current_valid <= 1'b0;
      current <= '0;
    end else begin
      lasts <= lasts + {3'd0, fifo_valid && fifo_ready && fifo_data.last}
                     - {3'd0, pop && head.last};
      if (load) current <= head;
      if (scan_down) current_valid <= 1'b0;
      else if (load) current_valid <= 1'b1;
      else if (consume) current_valid <= 1'b0;
    end

  // sender, one byte per clock
  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    DATA,
    DISCARD
  } state_e;

  state_e     state, next_state;
  logic [3:0] gap, next_gap;
  logic [2:0] preamble_count, next_preamble_count;
  logic       high_half, next_high_half;
  logic [7:0] data_out;
  logic       enable, error, last_loaded, ended, last_out, sent, aborted, ready_to_start;
  logic [3:0] gap_limit;

  // Whether enough of the frame has arrived is registered, to keep the
  // prefetch FIFO's level off the path to the output bits. While the sender
  // waits in IDLE the beat being sent is held and the level only grows, so
  // the value one clock old is never more than what holds now, and the gap
  // of at least eight clocks after a frame renews it before the next start.
  logic enough;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) enough <= 1'b0;
    else enough <= current_valid && (current.last || lasts != '0 || level >= 4'(START_BEATS - 1));

  assign gap_limit = short_gap ? 4'd8 : 4'd12;
  assign ready_to_start = !scan_down && current_valid && gap >= gap_limit && enough;

  always_comb begin
    next_state = state;
    next_gap = gap;
    next_preamble_count = preamble_count;
    next_high_half = high_half;
    data_out = 8'h00;
    enable = 1'b0;
    error = 1'b0;
    consume = 1'b0;
    last_loaded = 1'b0;
    ended = 1'b0;
    aborted = 1'b0;

    case (state)
      IDLE:
        if (ready_to_start) begin
          enable = 1'b1;
          data_out = 8'h55;
          next_state = PREAMBLE;
          next_preamble_count = '0;
        end else if (gap != '1) next_gap = gap + 1'b1;

      PREAMBLE: begin
        enable = 1'b1;
        if (preamble_count == 3'd6) begin
          data_out = 8'hD5;
          next_state = DATA;
          next_high_half = 1'b0;
        end else begin
          data_out = 8'h55;
          next_preamble_count = preamble_count + 1'b1;
        end
      end

      DATA:
        // an underrun or a scan reset in mid-frame sends one error byte, so
        // that the partner drops the frame
        if (scan_down || !current_valid) begin
          enable = 1'b1;
          error = 1'b1;
          aborted = 1'b1;
          if (scan_down) next_state = IDLE;
          else next_state = DISCARD;
          next_gap = '0;
        end else if (!high_half && current.last && !current.keep[0]) begin
          consume = 1'b1;
          ended = 1'b1;
          next_state = IDLE;
          next_gap = 4'd1;
        end else if (!high_half) begin
          enable = 1'b1;
          data_out = current.data[7:0];
          if (current.last && !current.keep[1]) begin
            consume = 1'b1;
            last_loaded = 1'b1;
            next_state = IDLE;
            next_gap = '0;
          end else next_high_half = 1'b1;
        end else begin
          enable = 1'b1;
          data_out = current.data[15:8];
          consume = 1'b1;
          next_high_half = 1'b0;
          if (current.last) begin
            last_loaded = 1'b1;
            next_state = IDLE;
            next_gap = '0;
          end
        end

      default: begin
        if (gap != '1) next_gap = gap + 1'b1;
        consume = current_valid;
        if (scan_down || (current_valid && current.last)) next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      state <= IDLE;
      gap <= '1;
      preamble_count <= '0;
      high_half <= 1'b0;
      rise <= '0;
      fall <= '0;
      last_out <= 1'b0;
    end else begin
      state <= next_state;
      gap <= next_gap;
      preamble_count <= next_preamble_count;
      high_half <= next_high_half;
      rise <= {enable, data_out[3:0]};
      fall <= {enable ^ error, data_out[7:4]};
      last_out <= last_loaded;
    end

  // A frame counts as sent at the edge at which the ODDRX1F cells take its
  // last byte: the edge after the byte is loaded, or for an empty last beat
  // the edge at which the end is found. A transmit reset before that edge
  // clears the byte from rise and fall, and the frame counts as lost.
  assign sent = last_out || ended;

  // counters, kept through a transmit reset. The frame events are registered
  // once in the counter domain before they move a counter, because a transmit
  // reset clears their source asynchronously.
  logic [7:0] lost_at_tx, lost_target, lost_seen, retired, retired_next;
  logic       sent_event, aborted_event, count_lost;

  gw_sync #(.WIDTH(8)) sync_lost (.clk(tx_clk), .rst(count_rst), .d(lost_gray), .q(lost_at_tx));

  assign count_lost = lost_seen != lost_target && !aborted_event;
  assign retired_next = retired + 1'b1;

  always_ff @(posedge tx_clk or posedge count_rst)
    if (count_rst) begin
      sent_event <= 1'b0;
      aborted_event <= 1'b0;
      lost_target <= '0;
      lost_seen <= '0;
      retired <= '0;
      retired_gray <= '0;
      tx_strobe <= '0;
    end else begin
      sent_event <= sent;
      aborted_event <= aborted;
      for (int i = 0; i < 8; i++) lost_target[i] <= ^(lost_at_tx >> i);
      if (count_lost) lost_seen <= lost_seen + 1'b1;
      if (sent_event || aborted_event) begin
        retired <= retired_next;
        retired_gray <= retired_next ^ (retired_next >> 1);
      end
      tx_strobe <= {aborted_event || count_lost, sent_event};
    end

endmodule
