module gw_mac_tx_in
  import gw_pkg::*;
(
  input  logic       scan_clk,
  input  logic       scan_rst,
  input  logic       tx_rst,

  input  logic       tx_valid,
  output logic       tx_ready,
  input  tx_beat_t   tx_beat,

  output logic       fifo_valid,
  input  logic       fifo_ready,
  output tx_beat_t   fifo_data,

  input  logic [7:0] retired_gray,
  output logic [7:0] lost_gray
);

  function automatic logic [7:0] to_bin(input logic [7:0] gray);
    logic [7:0] bin;
    for (int i = 0; i < 8; i++)
      bin[i] = ^(gray >> i);
    return bin;
  endfunction

  logic       tx_down, down_last;
  logic [7:0] retired_at_scan, retired;

  gw_sync #(.RESET_VALUE(1'b1)) sync_tx_rst (
    .clk(scan_clk), .rst(scan_rst), .d(tx_rst), .q(tx_down));
  gw_sync #(.WIDTH(8)) sync_retired (
    .clk(scan_clk), .rst(scan_rst), .d(retired_gray), .q(retired_at_scan));

  assign retired = to_bin(retired_at_scan);

  // transfer
  logic at_start, discarding;
  logic take;

  // the rest of a frame cut by a transmit reset is taken and dropped at once,
  // during the reset, so that the next frame can leave as soon as it ends
  assign tx_ready = discarding || (!tx_down && fifo_ready);
  assign fifo_valid = tx_valid && !tx_down && !discarding;
  assign fifo_data = tx_beat;
  assign take = tx_valid && tx_ready;

  // frames accepted and not yet retired by the sender are the ones a transmit
  // reset loses. They are counted once the reset is over, when the retired
  // count can no longer move.
  logic [7:0] accepted, pending, lost, lost_next;
  logic       starts, emit, reset_over;

  assign starts = take && !discarding && at_start;
  assign reset_over = down_last && !tx_down;
  assign emit = pending != '0;
  assign lost_next = lost + 1'b1;

  always_ff @(posedge scan_clk or posedge scan_rst)
    if (scan_rst) begin
      down_last <= 1'b1;
      at_start <= 1'b1;
      discarding <= 1'b0;
      accepted <= '0;
      pending <= '0;
      lost <= '0;
      lost_gray <= '0;
    end else begin
      down_last <= tx_down;

      if (tx_down && !down_last && !at_start) discarding <= 1'b1;

      if (take) begin
        if (!discarding) at_start <= tx_beat.last;
        else if (tx_beat.last) begin
          discarding <= 1'b0;
          at_start <= 1'b1;
        end
      end

      accepted <= (reset_over ? retired : accepted) + {7'd0, starts};
      pending <= pending + (reset_over ? accepted - retired : 8'd0) - {7'd0, emit};

      if (emit) begin
        lost <= lost_next;
        lost_gray <= lost_next ^ (lost_next >> 1);
      end
    end

endmodule
