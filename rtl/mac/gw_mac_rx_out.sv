module gw_mac_rx_out
  import gw_pkg::*;
(
  input  logic     scan_clk,
  input  logic     scan_rst,
  input  logic     rx_down,

  input  logic     fifo_valid,
  output logic     fifo_ready,
  input  rx_beat_t fifo_data,

  output logic     rx_valid,
  input  logic     rx_ready,
  output rx_beat_t rx_beat
);

  logic in_frame;
  logic load, stray;

  // A beat with no frame open can only be the tail of a frame that was cut
  // off at a reset, and is dropped. It is taken only when the output register
  // could load, so that the FIFO's read enable never depends on beat data.
  assign stray = !in_frame && !fifo_data.first;
  assign load = !rx_valid || rx_ready;
  assign fifo_ready = !rx_down && load;

  always_ff @(posedge scan_clk or posedge scan_rst)
    if (scan_rst) begin
      rx_valid <= 1'b0;
      rx_beat <= '0;
      in_frame <= 1'b0;
    end else if (load) begin
      rx_valid <= 1'b0;
      if (!rx_down && fifo_valid && !stray) begin
        rx_valid <= 1'b1;
        rx_beat <= fifo_data;
        in_frame <= !fifo_data.last;
      end else if (rx_down && in_frame) begin
        rx_valid <= 1'b1;
        rx_beat <= '0;
        rx_beat.last <= 1'b1;
        rx_beat.truncated <= 1'b1;
        in_frame <= 1'b0;
      end
    end

endmodule
