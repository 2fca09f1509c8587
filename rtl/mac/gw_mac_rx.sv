module gw_mac_rx
  import gw_pkg::*;
#(
  parameter int FIFO_LOG2 = 6
) (
  input  logic                 rx_clk,
  input  logic                 rx_rst,
  input  logic [4:0]           rise,
  input  logic [4:0]           fall,
  input  logic                 rx_good,

  output logic [2:0]           status,
  output logic                 status_valid,
  output logic                 idle,
  output logic                 drained,

  output logic                 wr_valid,
  output rx_beat_t             wr_data,
  input  logic [FIFO_LOG2:0]   wr_level
);

  localparam logic [FIFO_LOG2:0] DATA_LIMIT = (1 << FIFO_LOG2) - 4;
  localparam logic [FIFO_LOG2:0] LAST_LIMIT = (1 << FIFO_LOG2) - 3;
  localparam logic [10:0] KEPT_BYTES = 11'(MAX_FRAME);
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  // capture, free running so that the link monitor sees status during reset
  logic [7:0] byte1;
  logic       dv1, er1;

  always_ff @(posedge rx_clk) begin
    byte1 <= {fall[3:0], rise[3:0]};
    dv1 <= rise[4];
    er1 <= rise[4] ^ fall[4];
  end

  assign status = byte1[2:0];
  assign status_valid = !dv1 && !er1;

  // one more stage, so that a frame closes only after the link monitor has
  // seen the status nibble behind it
  logic [7:0] byte2;
  logic       dv2, er2;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      dv2 <= 1'b0;
      er2 <= 1'b0;
    end else begin
      dv2 <= dv1;
      er2 <= er1;
    end

  always_ff @(posedge rx_clk) byte2 <= byte1;

  // framing
  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    PREAMBLE,
    FRAME,
    DROP
  } state_e;

  state_e      state;
  logic [10:0] length;
  logic [7:0]  low_byte;
  logic [15:0] held;
  logic        first_pending;
  logic        error_seen;
  logic [31:0] crc;

  logic       accept, even;

  // space, judged from a level two clocks old. At most two beats are written
  // in any three clocks, so a data beat is written only with four places free,
  // which leaves the closing beat of a started frame a place in every case.
  logic       room_for_data, room_for_last, level_zero;
  logic [1:0] recent_writes;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      room_for_data <= 1'b0;
      room_for_last <= 1'b0;
      level_zero <= 1'b1;
      recent_writes <= '0;
    end else begin
      room_for_data <= wr_level <= DATA_LIMIT;
      room_for_last <= wr_level <= LAST_LIMIT;
      level_zero <= wr_level == '0;
      recent_writes <= {recent_writes[0], wr_valid};
    end

  assign accept = length < KEPT_BYTES;
  assign even = !length[0];

  assign idle = state != FRAME && !wr_valid;
  assign drained = level_zero && recent_writes == '0 && !wr_valid;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      state <= WAIT_IDLE;
      length <= '0;
      low_byte <= '0;
      held <= '0;
      first_pending <= 1'b0;
      error_seen <= 1'b0;
      crc <= '1;
      wr_valid <= 1'b0;
      wr_data <= '0;
    end else begin
      wr_valid <= 1'b0;

      case (state)
        WAIT_IDLE:
          if (!dv2) state <= IDLE;

        IDLE, PREAMBLE:
          if (!rx_good) state <= WAIT_IDLE;
          else if (dv2) begin
            if (er2) state <= DROP;
            else if (byte2 == 8'hD5) begin
              state <= FRAME;
              length <= '0;
              first_pending <= 1'b1;
              error_seen <= 1'b0;
              crc <= '1;
            end else if (byte2 == 8'h55) state <= PREAMBLE;
            else state <= DROP;
          end else state <= IDLE;

        FRAME:
          if (dv2) begin
            if (length != '1) length <= length + 1'b1;
            crc <= crc_byte(crc, byte2);
            if (er2) error_seen <= 1'b1;

            if (accept && even) begin
              low_byte <= byte2;
              // the beat before is written only now that it is known not to be the last
              if (length != '0) begin
                wr_data <= '0;
                wr_data.data <= held;
                wr_data.keep <= 2'b11;
                wr_data.first <= first_pending;
                first_pending <= 1'b0;
                if (room_for_data) wr_valid <= 1'b1;
                else begin
                  // overflow: a frame the parser has seen start ends with an empty
                  // beat marked fcs_bad, which is not taken for a link loss, and one
                  // it has not seen is dropped whole
                  state <= DROP;
                  wr_valid <= !first_pending;
                  wr_data.keep <= 2'b00;
                  wr_data.last <= 1'b1;
                  wr_data.fcs_bad <= 1'b1;
                end
              end
            end else if (accept)
              held <= {byte2, low_byte};
          end else begin
            if (rx_good) state <= IDLE;
            else state <= WAIT_IDLE;
            if (length != '0 && (!first_pending || room_for_last)) begin
              wr_valid <= 1'b1;
              wr_data.data <= !accept || even ? held : {8'h00, low_byte};
              wr_data.keep <= !accept || even ? 2'b11 : 2'b01;
              wr_data.first <= first_pending;
              wr_data.last <= 1'b1;
              wr_data.fcs_bad <= error_seen || crc != CRC_RESIDUE;
              wr_data.runt <= length < 11'd64;
              wr_data.oversize <= length > 11'd1522;
              wr_data.truncated <= !rx_good;
            end
          end

        default:
          if (!dv2) state <= IDLE;
      endcase
    end

endmodule
