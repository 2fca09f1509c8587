// RGMII side of a gigabit PHY strapped for receive clock delay (RGMII-ID) and
// no transmit clock delay. The receive side plays a queue of symbols, one per
// clock; control symbols change the link status or stop the clock in between.
module rgmii_phy_model (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  localparam realtime RX_CLOCK_DELAY = 2.0;

  localparam logic [1:0] CYCLE = 2'd0;
  localparam logic [1:0] SET_LINK = 2'd1;
  localparam logic [1:0] SET_SPEED = 2'd2;
  localparam logic [1:0] STOP = 2'd3;

  // kind, dv, er, byte, argument (ns for a stop)
  typedef logic [2+1+1+8+32-1:0] symbol_t;

  real     ppm = 0.0;
  logic    link = 1'b1;
  logic    clock_stopped = 1'b0;
  realtime clock_stop_time = 0.0;
  logic [1:0] speed = 2'b10;
  symbol_t line[$];
  realtime frame_ends[$];

  function automatic symbol_t cycle_symbol(input logic dv, input logic er, input logic [7:0] data);
    return {CYCLE, dv, er, data, 32'd0};
  endfunction

  task automatic push_control(input logic [1:0] kind, input int argument);
    line.push_back({kind, 1'b0, 1'b0, 8'h00, argument[31:0]});
  endtask

  task automatic link_down;
    push_control(SET_LINK, 0);
  endtask

  task automatic link_up;
    push_control(SET_LINK, 1);
  endtask

  task automatic set_speed(input logic [1:0] value);
    push_control(SET_SPEED, {30'd0, value});
  endtask

  // a stop of 0 ns lasts until resume_clock
  task automatic stop_clock(input int ns);
    push_control(STOP, ns);
  endtask

  task automatic resume_clock;
    clock_stopped = 1'b0;
  endtask

  task automatic push_idle(input int cycles);
    for (int i = 0; i < cycles; i++) line.push_back(cycle_symbol(1'b0, 1'b0, 8'h00));
  endtask

  // receive clock and pins
  logic       phy_clk = 1'b0;
  symbol_t    now;
  logic       now_dv, now_er, last_dv = 1'b0;
  logic [7:0] now_data;
  realtime    half;

  assign #(RX_CLOCK_DELAY) rxc = phy_clk;

  initial begin
    rx_ctl = 1'b0;
    rxd = 4'h0;
    forever begin
      now = line.size() != 0 ? line.pop_front() : cycle_symbol(1'b0, 1'b0, 8'h00);
      while (now[43:42] != CYCLE) begin
        case (now[43:42])
          SET_LINK: link = now[0];
          SET_SPEED: speed = now[1:0];
          default:
            if (now[31:0] != 0) #(1.0 * now[31:0]);
            else begin
              clock_stopped = 1'b1;
              clock_stop_time = $realtime;
              wait (!clock_stopped);
            end
        endcase
        now = line.size() != 0 ? line.pop_front() : cycle_symbol(1'b0, 1'b0, 8'h00);
      end
      now_dv = now[41];
      now_er = now[40];
      now_data = now_dv || now_er ? now[39:32] : {2{1'b1, speed, link}};
      if (last_dv && !now_dv) frame_ends.push_back($realtime);
      last_dv = now_dv;

      half = 4.0 / (1.0 + ppm * 1.0e-6);
      phy_clk = 1'b1;
      rxd = now_data[3:0];
      rx_ctl = now_dv;
      #(half);
      phy_clk = 1'b0;
      rxd = now_data[7:4];
      rx_ctl = now_dv ^ now_er;
      #(half);
    end
  end

  // transmit monitor: every frame's bytes after the SFD, its error and
  // preamble flags and the idle byte times before it
  logic [3:0] low_nibble;
  logic       tx_enable;
  logic       in_frame = 1'b0;
  logic       after_sfd, frame_error, preamble_bad;
  int         preamble_count;
  int         idle_count = 0;
  int         frame_length;

  logic [7:0] tx_bytes[$];
  int         tx_lengths[$];
  int         tx_gaps[$];
  realtime    tx_starts[$];
  logic [1:0] tx_flags[$];     // error, bad preamble
  int         tx_frames_seen = 0;

  always @(posedge txc) begin
    low_nibble <= txd;
    tx_enable <= tx_ctl;
  end

  always @(negedge txc) begin : byte_time
    logic [7:0] value;
    logic       error;
    value = {txd, low_nibble};
    error = tx_enable && !tx_ctl;
    if (tx_enable === 1'b1) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        after_sfd = 1'b0;
        frame_error = 1'b0;
        preamble_bad = 1'b0;
        preamble_count = 0;
        frame_length = 0;
        tx_gaps.push_back(idle_count);
        tx_starts.push_back($realtime);
      end
      if (error) frame_error = 1'b1;
      if (after_sfd) begin
        if (!error) begin
          tx_bytes.push_back(value);
          frame_length++;
        end
      end else if (value == 8'hD5) begin
        after_sfd = 1'b1;
        if (preamble_count != 7) preamble_bad = 1'b1;
      end else if (value == 8'h55) preamble_count++;
      else preamble_bad = 1'b1;
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        idle_count = 0;
        tx_lengths.push_back(frame_length);
        tx_flags.push_back({frame_error, preamble_bad || !after_sfd});
        tx_frames_seen++;
      end
      idle_count++;
    end
  end

endmodule
