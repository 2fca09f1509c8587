module gw_router (
  input  logic                              scan_clk,
  input  logic                              scan_rst,
  input  logic                              chain_clk,
  input  logic                              chain_rst,
  input  logic                              scan_enable,
  output logic                              scan_active,
  output logic                              session_strobe,
  input  logic [3:0]                        hit_valid,
  output logic [3:0]                        hit_ready,
  input  gw_pkg::hit_beat_t [3:0]           hit_beat,
  output logic [1:0][3:0]                   chain_valid,
  input  logic [1:0][3:0]                   chain_ready,
  output gw_pkg::hit_beat_t [1:0][3:0]      chain_beat,
  input  logic [1:0][3:0]                   result_valid,
  output logic [1:0][3:0]                   result_ready,
  input  gw_pkg::result_beat_t [1:0][3:0]   result_beat,
  output logic [1:0][3:0]                   res_valid,
  input  logic [1:0][3:0]                   res_ready,
  output gw_pkg::result_beat_t [1:0][3:0]   res_beat,
  output logic [1:0]                        clear_req,
  input  logic [1:0]                        clear_done,
  output logic [3:0]                        overflow_strobe
);

  import gw_pkg::*;

  localparam int HIT_DEPTH_LOG2 = 4;
  localparam int RESULT_DEPTH_LOG2 = 4;
  localparam int CONTROL_RESERVE = 4;
  localparam int HIT_LIMIT = (1 << HIT_DEPTH_LOG2) - CONTROL_RESERVE;
  localparam int HIT_BEAT_BITS = $bits(hit_beat_t);
  localparam int RESULT_BEAT_BITS = $bits(result_beat_t);

  logic chain_session;
  logic scan_flush;
  logic chain_flush;

  gw_router_session session (
    .scan_clk      (scan_clk),
    .scan_rst      (scan_rst),
    .chain_clk     (chain_clk),
    .chain_rst     (chain_rst),
    .scan_enable   (scan_enable),
    .scan_active   (scan_active),
    .session_strobe(session_strobe),
    .chain_session (chain_session),
    .clear_req     (clear_req),
    .clear_done    (clear_done)
  );

  // Every crossing FIFO is held in reset on both sides while no session runs, so
  // nothing queued in one session reaches the next one.
  assign scan_flush = scan_rst | ~scan_active;
  assign chain_flush = chain_rst | ~chain_session;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0]        push_valid;
    logic [1:0]        push_ready;
    logic [1:0]        push_crowded;
    hit_beat_t [1:0]   push_beat;
    logic              staged_room;
    logic              staged_valid;
    logic              staged_ready;
    hit_beat_t         staged_beat;

    // The splitter's ready depends on the crossing FIFOs' synchronized
    // pointers, so a two-place buffer keeps that path inside the router and
    // gives the verifier a ready from flops. Outside a session beats are
    // taken and dropped at the port, so that one taken in the clock before
    // a session starts is not forwarded in it.
    assign hit_ready[lane] = scan_active ? staged_room : !scan_rst;

    gw_router_buffer #(.WIDTH(HIT_BEAT_BITS)) stage (
      .clk      (scan_clk),
      .rst      (scan_rst),
      .in_valid (hit_valid[lane] && scan_active),
      .in_ready (staged_room),
      .in_data  (hit_beat[lane]),
      .out_valid(staged_valid),
      .out_ready(staged_ready),
      .out_data (staged_beat)
    );

    gw_router_lane split (
      .clk         (scan_clk),
      .rst         (scan_rst),
      .active      (scan_active),
      .hit_valid   (staged_valid),
      .hit_ready   (staged_ready),
      .hit_beat    (staged_beat),
      .push_valid  (push_valid),
      .push_ready  (push_ready),
      .push_crowded(push_crowded),
      .push_beat   (push_beat),
      .overflow    (overflow_strobe[lane])
    );

    for (genvar unit = 0; unit < 2; unit++) begin : g_unit
      logic [HIT_BEAT_BITS-1:0] hit_data;
      logic                     result_push_ready;
      logic [RESULT_BEAT_BITS-1:0] result_data;

      // the hit FIFO's level is read only by the testbench probes
      /* verilator lint_off UNUSEDSIGNAL */
      logic [HIT_DEPTH_LOG2:0]  hit_level;
      /* verilator lint_on UNUSEDSIGNAL */

      // hits into chain_clk
      logic                     crossed_valid, crossed_ready;
      logic [HIT_BEAT_BITS-1:0] crossed_data;

      // a hit takes a place only while CONTROL_RESERVE places stay free for
      // MARKER, END and SWEEP beats
      gw_router_fifo #(.WIDTH(HIT_BEAT_BITS), .DEPTH_LOG2(HIT_DEPTH_LOG2), .HIGH(HIT_LIMIT)) hits (
        .wr_clk  (scan_clk),
        .wr_rst  (scan_flush),
        .wr_valid(push_valid[unit]),
        .wr_ready(push_ready[unit]),
        .wr_data (push_beat[unit]),
        .wr_level(hit_level),
        .wr_high (push_crowded[unit]),
        .rd_clk  (chain_clk),
        .rd_rst  (chain_flush),
        .rd_valid(crossed_valid),
        .rd_ready(crossed_ready),
        .rd_data (crossed_data)
      );

      // A two-place buffer at the chaining unit's side, so that the unit's
      // round robin over the four lanes reads registers near it instead of
      // the read pointers of FIFOs spread over the die.
      gw_router_buffer #(.WIDTH(HIT_BEAT_BITS)) hits_near (
        .clk      (chain_clk),
        .rst      (chain_flush),
        .in_valid (crossed_valid),
        .in_ready (crossed_ready),
        .in_data  (crossed_data),
        .out_valid(chain_valid[unit][lane]),
        .out_ready(chain_ready[unit][lane]),
        .out_data (hit_data)
      );

      assign chain_beat[unit][lane] = hit_beat_t'(hit_data);

      // results into scan_clk; outside a session they are taken and discarded
      gw_router_fifo #(.WIDTH(RESULT_BEAT_BITS), .DEPTH_LOG2(RESULT_DEPTH_LOG2)) results (
        .wr_clk  (chain_clk),
        .wr_rst  (chain_flush),
        .wr_valid(result_valid[unit][lane] & chain_session),
        .wr_ready(result_push_ready),
        .wr_data (result_beat[unit][lane]),
        .wr_level(),
        .wr_high (),
        .rd_clk  (scan_clk),
        .rd_rst  (scan_flush),
        .rd_valid(res_valid[unit][lane]),
        .rd_ready(res_ready[unit][lane]),
        .rd_data (result_data)
      );

      assign result_ready[unit][lane] = !chain_rst && (chain_session ? result_push_ready : 1'b1);
      assign res_beat[unit][lane] = result_beat_t'(result_data);
    end
  end

endmodule
