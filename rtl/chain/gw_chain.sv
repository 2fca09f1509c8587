/* verilator lint_off UNUSEDPARAM */
module gw_chain #(
  parameter int UNIT = 0,
  parameter int CLEAR_ADDRESSES = 1 << 20,
  parameter bit IO_CELLS = 1'b1,
  parameter int TABLE_LOG2 = 5,
  parameter int QUEUE_LOG2 = 5,
  parameter int BATCH = 8,
  parameter int BATCH_WAIT = 16
) (
  input  logic clk,
  input  logic rst,

  input  logic tw_valid,
  input  gw_pkg::table_write_t tw,

  input  logic [3:0] in_valid,
  output logic [3:0] in_ready,
  input  gw_pkg::hit_beat_t [3:0] in_beat,

  output logic [3:0] out_valid,
  input  logic [3:0] out_ready,
  output gw_pkg::result_beat_t [3:0] out_beat,

  input  logic clear_req,
  output logic clear_done,
  output logic [7:0] stat_strobe,

  output logic        sram_clk,
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_adv_ld,
  output logic        sram_we_n,
  output logic        sram_oe_n
);
/* verilator lint_on UNUSEDPARAM */

  import gw_pkg::*;

  localparam int RESULT_LOG2 = 4;
  // the flow trackers keep one sweep of a lane out at a time, so four lanes
  // never fill a queue of eight and a SWEEP beat never waits for room
  localparam int SWEEP_LOG2 = 3;
  localparam int LIVE_PACE = 24;
  localparam int RELEASE_PACE = 8;
  // a stash way is {lane, slot, sig[10:9], serial, progress, stamp, end}, and
  // a set is two ways and the replacement bit
  localparam int WAY_BITS = 51;
  localparam int SET_BITS = 2 * WAY_BITS + 1;
  // issue to read_data in gw_sram_port
  localparam int READ_LATENCY = 6;
  localparam int WRITE_DONE = 3;
  localparam int TAG_BITS = QUEUE_LOG2 + 2;

  typedef enum logic [2:0] {
    OP_HIT = 3'd0,
    OP_END = 3'd1,
    OP_SWEEP_WORD = 3'd2,
    OP_SWEEP_STASH = 3'd3,
    OP_MARKER = 3'd4
  } op_kind_e;

  // stamp is H for a hit and S0 for a sweep. an entry belongs to the op when
  // its stamp lies from start_stamp to window_end = stamp + 1, a window that
  // passes the top of the stamp range when window_wrap is set.
  typedef struct packed {
    op_kind_e              kind;
    logic [1:0]            lane;
    logic [TABLE_LOG2-1:0] entry;
    logic [TAG_BITS-1:0]   tag;
    logic [9:0]            slot;
    logic [10:0]           sig;
    logic [3:0]            frag;
    logic                  last;
    logic [11:0]           chain;
    logic [18:0]           start_offset;
    logic [31:0]           end_offset;
    logic [10:0]           stamp;
    logic [10:0]           end_stamp;
    logic [10:0]           start_stamp;
    logic [10:0]           window_end;
    logic                  window_wrap;
    logic                  end_later;
    logic [15:0]           index;
    logic [15:0]           seq;
    logic                  lost;
    logic                  live;
    logic                  sweep_last;
    logic [8:0]            set;
    logic [2:0]            serial;
  } op_t;

  // an op as it waits in the queue. window_end is stamp + 1, and end_stamp is
  // stamp or stamp + 1, so both are formed again as the op enters R.
  typedef struct packed {
    op_kind_e              kind;
    logic [1:0]            lane;
    logic [TABLE_LOG2-1:0] entry;
    logic [TAG_BITS-1:0]   tag;
    logic [9:0]            slot;
    logic [10:0]           sig;
    logic [3:0]            frag;
    logic                  last;
    logic [11:0]           chain;
    logic [18:0]           start_offset;
    logic [31:0]           end_offset;
    logic [10:0]           stamp;
    logic [10:0]           start_stamp;
    logic                  window_wrap;
    logic                  end_later;
    logic [15:0]           index;
    logic [15:0]           seq;
    logic                  lost;
    logic                  live;
    logic                  sweep_last;
    logic [8:0]            set;
    logic [2:0]            serial;
  } queued_t;

  // progress, stamp and end of an entry or stash way
  typedef struct packed {
    logic [3:0]  progress;
    logic [10:0] stamp;
    logic [18:0] finish;
  } state_t;

  // the entry tests of reading an entry, made a stage ahead of their use
  typedef struct packed {
    logic       own_belongs;
    logic       own_sig;
    logic [1:0] way_live;
    logic [1:0] way_free;
  } tests_t;

  typedef struct packed {
    logic own;
    logic stash;
    logic found;
    logic way;
    logic free_found;
    logic free_way;
  } lookup_t;

  // what a sweep does to the word and to each stash way; a clear wins over
  // a restamp, and a change is a restamp that moves the stamp
  typedef struct packed {
    logic       word_clear;
    logic       word_restamp;
    logic       word_change;
    logic [1:0] way_clear;
    logic [1:0] way_restamp;
    logic [1:0] way_change;
  } sweep_t;

  typedef struct packed {
    logic        unbounded;
    logic [15:0] max;
    logic [15:0] min;
  } gap_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [8:0] set_of(input logic [1:0] lane, input logic [9:0] slot, input logic [10:0] sig);
    return sig[8:0] ^ {lane, slot[6:0]};
  endfunction

  // the key above the set index
  function automatic logic [13:0] key_of(input op_t op);
    return {op.lane, op.slot, op.sig[10:9]};
  endfunction

  // rule 1 of reading an entry
  function automatic logic belongs(input state_t state, input op_t op);
    logic after_start, before_end;
    after_start = state.stamp >= op.start_stamp;
    before_end = state.stamp <= op.window_end;
    return state.progress != 4'd0 && (op.window_wrap ? after_start || before_end : after_start && before_end);
  endfunction

  function automatic state_t word_state(input logic [35:0] word);
    return {word[35:32], word[29:19], word[18:0]};
  endfunction

  function automatic state_t way_state(input logic [WAY_BITS-1:0] way);
    return way[33:0];
  endfunction

  function automatic logic way_live(input logic [WAY_BITS-1:0] way, input op_t op);
    return way[WAY_BITS-1:37] == key_of(op) && belongs(way_state(way), op);
  endfunction

  function automatic logic way_free(input logic [WAY_BITS-1:0] way, input op_t op);
    return way[33:30] == 4'd0 || (way[WAY_BITS-1:39] == {op.lane, op.slot} && !belongs(way_state(way), op));
  endfunction

  function automatic tests_t entry_tests(input logic [35:0] word, input logic [SET_BITS-1:0] set, input op_t op);
    tests_t result;
    result.own_belongs = belongs(word_state(word), op);
    result.own_sig = word[31:30] == op.sig[1:0];
    result.way_live = {way_live(set[2*WAY_BITS-1:WAY_BITS], op), way_live(set[WAY_BITS-1:0], op)};
    result.way_free = {way_free(set[2*WAY_BITS-1:WAY_BITS], op), way_free(set[WAY_BITS-1:0], op)};
    return result;
  endfunction

  // the word holds the key, or another key of the flow and the key is looked
  // for in the stash, or nothing of the flow
  function automatic lookup_t lookup(input tests_t tests);
    lookup_t result;
    result.own = tests.own_belongs && tests.own_sig;
    result.stash = tests.own_belongs && !tests.own_sig;
    result.found = result.stash && tests.way_live != 2'b00;
    result.way = result.stash && !tests.way_live[0] && tests.way_live[1];
    result.free_found = result.stash && tests.way_free != 2'b00;
    result.free_way = result.stash && !tests.way_free[0] && tests.way_free[1];
    return result;
  endfunction

  // live sweep: keep an entry written since the sweep started (its stamp is at
  // or after S0), clear one of another flow, and bring a far one (S0 - E at
  // least 3) to S0 - 3. a newer entry can fail the entry test with H = S0
  // once its flow has passed an epoch while the sweep waited. a restamp
  // changes the state unless it is already at S0 - 3.
  function automatic logic sweep_clears(input state_t state, input op_t op);
    logic [10:0] behind;
    behind = op.stamp - state.stamp;
    return state.progress == 4'd0 || !op.live || (!behind[10] && behind != 11'd0 && !belongs(state, op));
  endfunction

  // small distances are tested bit by bit, to keep carry chains out of them
  function automatic logic sweep_restamps(input state_t state, input op_t op);
    logic [10:0] behind;
    behind = op.stamp - state.stamp;
    return !behind[10] && (behind[9:2] != 8'd0 || behind[1:0] == 2'b11);
  endfunction

  function automatic logic sweep_changes(input state_t state, input op_t op);
    logic [10:0] behind;
    behind = op.stamp - state.stamp;
    return !behind[10] && behind[9:2] != 8'd0;
  endfunction

  // port A reads g_p for the progress p of the state that the op will use,
  // because renew and restart judge by it and the state passes it on. when
  // p = j + 1, port B holds g_p and port A reads g_j, whose unbounded flag
  // renew needs.
  function automatic logic [11:0] gap_entry(input logic [3:0] progress, input logic [11:0] base, input op_t op);
    return 5'(progress) == 5'(op.frag) + 5'd1 ? op.chain : base + 12'(progress);
  endfunction

  // only a sweep's stash access changes ways, so the set of every other op
  // passes C1 unchanged
  function automatic logic way_swept(input logic [WAY_BITS-1:0] way, input op_t op);
    return op.kind == OP_SWEEP_STASH && way[WAY_BITS-1:39] == {op.lane, op.slot} && way[33:30] != 4'd0;
  endfunction

  function automatic sweep_t sweep_plan(input logic [35:0] word, input logic [SET_BITS-1:0] set, input op_t op);
    sweep_t result;
    state_t own, way0, way1;
    own = word_state(word);
    way0 = way_state(set[WAY_BITS-1:0]);
    way1 = way_state(set[2*WAY_BITS-1:WAY_BITS]);
    result.word_clear = sweep_clears(own, op);
    result.word_restamp = sweep_restamps(own, op);
    result.word_change = sweep_changes(own, op);
    result.way_clear = {way_swept(set[2*WAY_BITS-1:WAY_BITS], op) && sweep_clears(way1, op),
                        way_swept(set[WAY_BITS-1:0], op) && sweep_clears(way0, op)};
    result.way_restamp = {way_swept(set[2*WAY_BITS-1:WAY_BITS], op) && sweep_restamps(way1, op),
                          way_swept(set[WAY_BITS-1:0], op) && sweep_restamps(way0, op)};
    result.way_change = {way_swept(set[2*WAY_BITS-1:WAY_BITS], op) && sweep_changes(way1, op),
                         way_swept(set[WAY_BITS-1:0], op) && sweep_changes(way0, op)};
    return result;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // overflow engine. while it holds, no stage from K to W3 moves and none
  // makes its writes, so that the fixes keep their distances.
  logic        engine_request, scan_request;
  logic        engine_hold, engine_hold_q, move;
  logic        engine_gap_read;
  logic [11:0] engine_gap_entry;
  logic        engine_return, engine_match, engine_lost;

  assign move = !engine_hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) engine_hold_q <= 1'b0;
    else engine_hold_q <= engine_hold;

  logic open, lanes_open;
  logic [4:0] request, grant;
  logic [2:0] turn;

  // lane contexts
  frame_marker_t lane_context [4];

  // credits for results
  logic [RESULT_LOG2:0] outstanding [4];
  logic [RESULT_LOG2:0] result_level [4];
  logic [3:0] credit;

  // sweep engine
  logic sweep_active, sweep_stash_phase;
  logic [8:0] sweep_count;
  logic       sweep_phase_end;
  logic [SWEEP_LOG2:0] sweep_pending;
  sweep_marker_t sweep_head;
  logic sweep_pop;
  logic [1:0] sweep_head_lane;
  logic [4:0] sweep_pace;
  logic       sweep_request;

  // clear
  typedef enum logic [2:0] {
    CLEAR_OFF, CLEAR_DRAIN, CLEAR_RUN, CLEAR_FLUSH, CLEAR_ON
  } clear_state_e;
  clear_state_e clear_state;
  logic [20:0] clear_count;
  logic pipeline_empty, pipeline_empty_q;

  // table
  logic [TABLE_LOG2:0] free_count;
  logic [QUEUE_LOG2:0] queue_level, queue_claimed;

  // the grant works from registered limits. free_count is a cycle old and
  // open another, so five table places and four queue places cover the beats
  // in D1 and D2, the allocations not yet counted and the new grant. an op
  // claims its queue place as it enters D3.
  logic open_q;
  logic [3:0] credit_q;
  logic sweep_room_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      open_q <= 1'b0;
      credit_q <= '0;
      sweep_room_q <= 1'b0;
    end else begin
      open_q <= free_count >= (TABLE_LOG2+1)'(5) && queue_claimed <= (QUEUE_LOG2+1)'((1 << QUEUE_LOG2) - 4);
      for (int l = 0; l < 4; l++)
        credit_q[l] <= outstanding[l] + result_level[l] < (RESULT_LOG2+1)'((1 << RESULT_LOG2) - 1);
      sweep_room_q <= sweep_pending < (SWEEP_LOG2+1)'((1 << SWEEP_LOG2) - 1);
    end

  assign open = open_q && !engine_hold;
  assign lanes_open = clear_state == CLEAR_ON;
  assign credit = credit_q;

  for (genvar l = 0; l < 4; l++) begin : lane_request
    hit_kind_e kind;
    assign kind = in_beat[l].kind;
    assign request[l] = in_valid[l] && lanes_open
                     && (kind == HIT_MARKER || credit[l])
                     && (kind != HIT_SWEEP || sweep_room_q);
  end
  assign request[4] = sweep_request;

  // round robin over the lanes and the sweep engine, one fixed order for
  // each turn so that no adder sits in front of the grant
  always_comb begin : arbiter
    logic [4:0] chosen;
    chosen = '0;
    if (open)
      for (int first = 0; first < 5; first++)
        if (turn == 3'(first))
          for (int step = 4; step >= 0; step--)
            if (request[(first + step) % 5]) chosen = 5'b1 << ((first + step) % 5);
    grant = chosen;
  end

  assign in_ready = grant[3:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) turn <= '0;
    else
      for (int i = 0; i < 5; i++)
        if (grant[i]) turn <= (i == 4) ? 3'd0 : 3'(i + 1);

  // sweep requests
  logic sweep_push;
  logic [1:0] sweep_push_lane;
  sweep_marker_t sweep_push_marker;
  logic [SWEEP_LOG2:0] sweep_queued;
  logic [$bits(sweep_marker_t)+1:0] sweep_fifo_out;

  // the grant checks sweep_pending, so the fifo always has room
  /* verilator lint_off PINCONNECTEMPTY */
  gw_fifo #(.WIDTH($bits(sweep_marker_t) + 2), .DEPTH_LOG2(SWEEP_LOG2)) sweep_fifo (
    .clk(clk), .rst(rst),
    .wr_valid(sweep_push), .wr_ready(), .wr_data({sweep_push_lane, sweep_push_marker}),
    .rd_valid(), .rd_ready(sweep_pop), .rd_data(sweep_fifo_out), .level());
  /* verilator lint_on PINCONNECTEMPTY */

  // the fifo is counted here too, so that the grant does not wait for its
  // pointers to be subtracted
  logic [SWEEP_LOG2:0] sweep_queued_next;
  assign sweep_queued_next = sweep_queued + (SWEEP_LOG2+1)'(sweep_push) - (SWEEP_LOG2+1)'(sweep_pop);

  always_ff @(posedge clk or posedge rst)
    if (rst) sweep_queued <= '0;
    else sweep_queued <= sweep_queued_next;

  assign sweep_head = sweep_fifo_out[$bits(sweep_marker_t)-1:0];
  assign sweep_head_lane = sweep_fifo_out[$bits(sweep_marker_t)+1 -: 2];
  assign sweep_active = sweep_queued != '0;
  // 256 words, then 512 stash sets
  assign sweep_phase_end = sweep_stash_phase ? sweep_count == 9'h1ff : sweep_count[7:0] == 8'hff;
  assign sweep_pop = grant[4] && sweep_stash_phase && sweep_count == 9'h1ff;

  // one sweep word per LIVE_PACE cycles, or per RELEASE_PACE for a release
  // sweep, which only writes, so that a sweep does not crowd out the hits'
  // SRAM accesses; the stash sets follow unpaced
  always_ff @(posedge clk or posedge rst)
    if (rst) sweep_pace <= '0;
    else if (grant[4] && !sweep_stash_phase) sweep_pace <= sweep_head.live ? 5'(LIVE_PACE - 1) : 5'(RELEASE_PACE - 1);
    else if (sweep_pace != '0) sweep_pace <= sweep_pace - 1'b1;

  // the engine's request is registered from the next state of the sweep
  // queue, the phase and the pace, to keep it off the grant
  always_ff @(posedge clk or posedge rst)
    if (rst) sweep_request <= 1'b0;
    else sweep_request <= sweep_queued_next != '0
                       && ((sweep_stash_phase ^ (grant[4] && sweep_phase_end))
                           || (!(grant[4] && !sweep_stash_phase) && sweep_pace <= 5'd1));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep_stash_phase <= 1'b0;
      sweep_count <= '0;
    end else if (grant[4]) begin
      sweep_count <= sweep_phase_end ? '0 : sweep_count + 1'b1;
      if (sweep_phase_end) sweep_stash_phase <= !sweep_stash_phase;
    end

  // the counts that follow the grant add and subtract ahead of it, and the
  // grant only picks the result
  logic sweep_taken;
  assign sweep_taken = |(grant[3:0] & {in_beat[3].kind == HIT_SWEEP, in_beat[2].kind == HIT_SWEEP,
                                       in_beat[1].kind == HIT_SWEEP, in_beat[0].kind == HIT_SWEEP});

  always_ff @(posedge clk or posedge rst)
    if (rst) sweep_pending <= '0;
    else if (sweep_taken && !sweep_pop) sweep_pending <= sweep_pending + 1'b1;
    else if (!sweep_taken && sweep_pop) sweep_pending <= sweep_pending - 1'b1;

  // D1: markers, sweeps and offsets
  logic       d1_valid, d1_engine;
  logic [1:0] d1_lane;
  hit_beat_t  d1_beat;
  op_kind_e   d1_engine_kind;
  logic [1:0] d1_engine_lane;
  sweep_marker_t d1_engine_marker;
  logic [10:0] d1_engine_window_end;
  logic        d1_engine_window_wrap;
  logic       d1_engine_last;
  logic [8:0] d1_engine_set;

  always_ff @(posedge clk or posedge rst)
    if (rst) d1_valid <= 1'b0;
    else d1_valid <= |grant;

  // all four beats are taken and the granted one is picked in D1
  hit_beat_t [3:0] d1_beats;
  logic [3:0]      d1_grant;

  always_ff @(posedge clk) begin
    d1_engine <= grant[4];
    d1_grant <= grant[3:0];
    d1_beats <= in_beat;
    d1_engine_kind <= op_kind_e'(sweep_stash_phase ? OP_SWEEP_STASH : OP_SWEEP_WORD);
    d1_engine_lane <= sweep_head_lane;
    d1_engine_marker <= sweep_head;
    d1_engine_window_end <= sweep_head.stamp + 11'd1;
    d1_engine_window_wrap <= sweep_head.start_stamp > 11'(sweep_head.stamp + 11'd1);
    d1_engine_last <= sweep_stash_phase && sweep_count == 9'h1ff;
    d1_engine_set <= sweep_count;
  end

  always_comb begin : pick
    logic [1:0] lane;
    lane = 2'd0;
    for (int l = 0; l < 4; l++)
      if (d1_grant[l]) lane = 2'(l);
    d1_lane = lane;
    d1_beat = d1_beats[lane];
  end

  // the in-flight address of every lane's beat is formed in A, so that D1
  // only picks it and the table compare stays off the decode. a marker in D1
  // is written into its lane context at the same edge, so it is taken here.
  logic [3:0][17:0] d1_lane_address;
  logic [3:0]       d1_lane_drop;
  logic [19:0]      d1_engine_address;
  (* keep *) logic [4:0] d1_address_select;
  (* keep *) logic [4:0] d1_compare_select [2];

  for (genvar l = 0; l < 4; l++) begin : lane_address
    /* verilator lint_off UNUSEDSIGNAL */
    frame_marker_t marker, current;
    hit_t hit;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [9:0] slot;

    assign marker = d1_beats[l].payload;
    assign current = lane_context[l];
    assign hit = in_beat[l].payload[$bits(hit_t)-1:0];
    logic       marker_taken, chained;

    assign marker_taken = d1_valid && d1_grant[l] && d1_beats[l].kind == HIT_MARKER;
    assign slot = marker_taken ? marker.slot : current.slot;
    assign chained = marker_taken ? marker.chained : current.chained;

    always_ff @(posedge clk) begin
      d1_lane_address[l] <= {slot, hit.sig[10:3]};
      d1_lane_drop[l] <= in_beat[l].kind == HIT_HIT && !chained;
    end
  end

  always_ff @(posedge clk) begin
    d1_engine_address <= {sweep_head_lane, sweep_head.slot, sweep_count[7:0]};
    d1_address_select <= grant;
    d1_compare_select[0] <= grant;
    d1_compare_select[1] <= grant;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  frame_marker_t d1_context, d1_context_next;
  /* verilator lint_on UNUSEDSIGNAL */
  hit_t          d1_hit;
  frame_end_t    d1_end;
  logic [18:0]   d1_start_full;
  logic [31:0]   d1_end_full;
  logic          d1_start_cross;
  op_t           d1_op;
  logic          d1_keep;

  assign d1_context = lane_context[d1_lane];
  assign d1_context_next = d1_beat.payload;
  assign d1_hit = d1_beat.payload[$bits(hit_t)-1:0];
  assign d1_end = d1_beat.payload[$bits(frame_end_t)-1:0];
  assign d1_start_full = d1_context.offset[18:0] + 19'(d1_hit.start);
  assign d1_end_full = d1_context.offset + {20'd0, 12'(d1_hit.start) + 12'(d1_hit.len_m1) + 12'd1};
  // a hit crosses at most one 2^18 boundary after its frame's first byte
  assign d1_start_cross = d1_start_full[18] ^ d1_context.offset[18];

  always_comb begin : decode
    op_t op;
    op = '0;
    op.lane = d1_lane;
    op.kind = op_kind_e'(d1_beat.kind == HIT_END ? OP_END : OP_HIT);
    op.slot = d1_context.slot;
    op.sig = d1_hit.sig;
    op.frag = d1_hit.frag;
    op.last = d1_hit.last;
    op.chain = d1_hit.chain;
    op.start_offset = d1_start_full;
    op.end_offset = d1_end_full;
    op.stamp = d1_context.stamp;
    op.end_stamp = d1_context.stamp;
    op.start_stamp = d1_context.start_stamp;

    op.index = d1_hit.index;
    op.seq = d1_beat.kind == HIT_END ? d1_end.seq : d1_context.seq;
    op.lost = d1_end.lost;
    op.set = set_of(d1_lane, d1_context.slot, d1_hit.sig);
    op.serial = d1_context.serial;
    // a marker goes down the pipeline to write its flow serial
    if (d1_beat.kind == HIT_MARKER) begin
      op.kind = OP_MARKER;
      op.slot = d1_context_next.slot;
      op.serial = d1_context_next.serial;
    end
    // a sweep op needs only these fields, the others are left as they are
    if (d1_engine) begin
      op.kind = d1_engine_kind;
      op.lane = d1_engine_lane;
      op.slot = d1_engine_marker.slot;
      op.stamp = d1_engine_marker.stamp;
      op.start_stamp = d1_engine_marker.start_stamp;
      op.window_end = d1_engine_window_end;
      op.window_wrap = d1_engine_window_wrap;
      op.set = d1_engine_set;
    end
    op.live = d1_engine && d1_engine_marker.live;
    op.sweep_last = d1_engine && d1_engine_last;
    d1_op = op;
  end

  // a hit of a frame that is not chained is dropped here, and its place in
  // the lane's result credit is given back
  assign d1_keep = d1_valid && (d1_engine || d1_beat.kind == HIT_END
                                || (d1_beat.kind == HIT_HIT && d1_context.chained)
                                || (d1_beat.kind == HIT_MARKER && d1_context_next.chained));
  assign sweep_push = d1_valid && !d1_engine && d1_beat.kind == HIT_SWEEP;
  assign sweep_push_lane = d1_lane;
  assign sweep_push_marker = d1_beat.payload[$bits(sweep_marker_t)-1:0];

  // each lane takes its own marker, so the lane decode stays off the enables
  always_ff @(posedge clk or posedge rst)
    if (rst)
      for (int l = 0; l < 4; l++) lane_context[l] <= '0;
    else
      for (int l = 0; l < 4; l++)
        if (d1_valid && d1_grant[l] && d1_beats[l].kind == HIT_MARKER)
          lane_context[l] <= d1_beats[l].payload;

  // D2: in-flight table
  logic d2_valid, d3_valid;
  op_t  d2_op, d2_result, d3_op;
  logic d2_lookup;
  logic [19:0] d2_address;
  logic [TABLE_LOG2-1:0] lookup_index;
  logic lookup_bypass;
  op_t  queue_in;

  always_ff @(posedge clk or posedge rst)
    if (rst) d2_valid <= 1'b0;
    else d2_valid <= d1_keep;

  // D2 adds the boundary crossings to the stamps of a hit. the end crossing
  // is formed here from the registered end offset, so that the longer sum in
  // D1 ends at a register.
  logic d2_start_cross, d2_end_cross;
  logic d2_offset_high;

  logic [19:0] d1_address;
  logic [19:0] d1_compare [2];

  // the grant is one-hot, so the pick is an AND-OR two LUTs deep. each half
  // of the in-flight table compares its own copy, picked on its own selects,
  // to halve the load on the picked address.
  function automatic logic [19:0] pick_address(input logic [4:0] select, input logic [19:0] engine,
                                               input logic [3:0][17:0] lanes);
    logic [19:0] address;
    address = {20{select[4]}} & engine;
    for (int l = 0; l < 4; l++)
      address |= {20{select[l]}} & {2'(l), lanes[l]};
    return address;
  endfunction

  assign d1_address = pick_address(d1_address_select, d1_engine_address, d1_lane_address);
  assign d1_compare[0] = pick_address(d1_compare_select[0], d1_engine_address, d1_lane_address);
  assign d1_compare[1] = pick_address(d1_compare_select[1], d1_engine_address, d1_lane_address);

  always_ff @(posedge clk) begin
    d2_op <= d1_op;
    d2_address <= d1_address;
    d2_start_cross <= d1_start_cross && !d1_engine;
    d2_offset_high <= d1_context.offset[18];
  end

  // a sweep op leaves it unused
  assign d2_end_cross = d2_op.end_offset[18] ^ d2_offset_high;

  assign d2_lookup = d2_valid && (d2_op.kind == OP_HIT || d2_op.kind == OP_SWEEP_WORD);

  // fresh flag of the op's frame, for the read skip
  logic d2_fresh, d3_fresh;

  always_ff @(posedge clk)
    d2_fresh <= d1_beat.kind == HIT_MARKER ? d1_context_next.fresh : d1_context.fresh;

  // tags tell the table which op was the last to look an entry up
  logic [TAG_BITS-1:0] lookup_tag;

  always_ff @(posedge clk or posedge rst)
    if (rst) lookup_tag <= '0;
    else if (d2_lookup) lookup_tag <= lookup_tag + 1'b1;

  always_comb begin : entry
    op_t op;
    op = d2_op;
    if (d2_op.kind == OP_HIT || d2_op.kind == OP_END) begin
      op.stamp = d2_op.stamp + 11'(d2_start_cross);
      // a hit crosses at most one boundary, so its end is at most one stamp on
      op.end_later = d2_end_cross && !d2_start_cross;
      op.window_end = d2_op.stamp + (d2_start_cross ? 11'd2 : 11'd1);
      op.window_wrap = d2_op.start_stamp > op.window_end;
    end
    op.entry = lookup_index;
    op.tag = lookup_tag;
    d2_result = op;
  end

  // D3 registers the op before it joins the queue, so that the table lookup
  // ends at a register
  always_ff @(posedge clk or posedge rst)
    if (rst) d3_valid <= 1'b0;
    else d3_valid <= d2_valid;

  always_ff @(posedge clk)
    d3_op <= d2_result;

  assign queue_in = d3_op;

  // read skip: a bit per lane and group pair, set by every hit of the frame
  // and cleared by a marker of a frame that starts its flow. the bits sit in
  // LUT RAM as 16 words a lane, each with a valid flop, so that the clear
  // only resets the 16 valid flops of the lane. D2 reads the word and D3
  // tests and sets the bit or clears the lane, and the op in D3 is forwarded
  // to the read in D2.
  logic [15:0] used_words [64];
  logic [63:0] used_valid;
  logic [5:0]  d2_used_index, d3_used_index;
  logic [3:0]  d3_used_bit;
  logic [15:0] d3_used_word, d3_used_next;
  logic        d3_used_valid, d3_used_set, d3_used_clear;
  logic        used_forward, used_forward_clear;
  logic        d3_skip;

  assign d2_used_index = {d2_address[19:18], d2_address[7:4]};
  assign used_forward = d3_used_set && d3_used_index == d2_used_index;
  assign used_forward_clear = d3_used_clear && d3_used_index[5:4] == d2_used_index[5:4];

  // the forward is written as AND-OR rather than a select, so that synthesis
  // does not take it for a transparent read and move the LUT RAM read into D3
  always_ff @(posedge clk) begin
    d3_used_index <= d2_used_index;
    d3_used_bit <= d2_address[3:0];
    d3_fresh <= d2_fresh;
    d3_used_word <= (used_words[d2_used_index] & {16{!used_forward}}) | (d3_used_next & {16{used_forward}});
    d3_used_valid <= (used_valid[d2_used_index] || used_forward) && !used_forward_clear;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      d3_used_set <= 1'b0;
      d3_used_clear <= 1'b0;
    end else begin
      d3_used_set <= d2_valid && d2_op.kind == OP_HIT;
      d3_used_clear <= d2_valid && d2_op.kind == OP_MARKER && d2_fresh;
    end

  assign d3_used_next = (d3_used_valid ? d3_used_word : '0) | (16'd1 << d3_used_bit);
  assign d3_skip = d3_fresh && !(d3_used_valid && d3_used_word[d3_used_bit]);

  always_ff @(posedge clk)
    if (d3_used_set) used_words[d3_used_index] <= d3_used_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) used_valid <= '0;
    else if (d3_used_clear) used_valid[{d3_used_index[5:4], 4'd0} +: 16] <= '0;
    else if (d3_used_set) used_valid[d3_used_index] <= 1'b1;

  // a release sweep word that is not in flight needs no read, because the
  // sweep writes zero over it. neither does a hit of a frame that started its
  // flow, on an address that no hit of the frame used before, because every
  // entry there belongs to an older flow of the slot. the table takes this a
  // cycle after the allocation.
  logic d3_blank;
  assign d3_blank = d3_op.kind == OP_SWEEP_WORD ? !d3_op.live : d3_skip;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic queued_t queued(input op_t op);
    queued_t item;
    item.kind = op.kind;
    item.lane = op.lane;
    item.entry = op.entry;
    item.tag = op.tag;
    item.slot = op.slot;
    item.sig = op.sig;
    item.frag = op.frag;
    item.last = op.last;
    item.chain = op.chain;
    item.start_offset = op.start_offset;
    item.end_offset = op.end_offset;
    item.stamp = op.stamp;
    item.start_stamp = op.start_stamp;
    item.window_wrap = op.window_wrap;
    item.end_later = op.end_later;
    item.index = op.index;
    item.seq = op.seq;
    item.lost = op.lost;
    item.live = op.live;
    item.sweep_last = op.sweep_last;
    item.set = op.set;
    item.serial = op.serial;
    return item;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic op_t unqueued(input queued_t item);
    op_t op;
    op = '0;
    op.kind = item.kind;
    op.lane = item.lane;
    op.entry = item.entry;
    op.tag = item.tag;
    op.slot = item.slot;
    op.sig = item.sig;
    op.frag = item.frag;
    op.last = item.last;
    op.chain = item.chain;
    op.start_offset = item.start_offset;
    op.end_offset = item.end_offset;
    op.stamp = item.stamp;
    op.start_stamp = item.start_stamp;
    op.window_wrap = item.window_wrap;
    op.end_later = item.end_later;
    op.index = item.index;
    op.seq = item.seq;
    op.lost = item.lost;
    op.live = item.live;
    op.sweep_last = item.sweep_last;
    op.set = item.set;
    op.serial = item.serial;
    return op;
  endfunction

  function automatic op_t stamped(input op_t op);
    op_t result;
    result = op;
    result.window_end = op.stamp + 11'd1;
    result.end_stamp = op.end_later ? result.window_end : op.stamp;
    return result;
  endfunction

  // the fields of an op that decide its wait at the queue head
  typedef struct packed {
    op_kind_e              kind;
    logic [TABLE_LOG2-1:0] entry;
    logic [8:0]            set;
    logic [10:0]           sig;
    logic [10:0]           start_stamp;
  } front_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic front_t front_of(input op_t op);
    front_t front;
    front.kind = op.kind;
    front.entry = op.entry;
    front.set = op.set;
    front.sig = op.sig;
    front.start_stamp = op.start_stamp;
    return front;
  endfunction

  // the same key of the same flow. only such a hit takes the state of the hit
  // ahead without the entry test, since a new flow in the slot must see the
  // entry of the old one as empty.
  function automatic logic same_key(input front_t ahead, input front_t behind);
    return ahead.kind == OP_HIT && behind.kind == OP_HIT && ahead.entry == behind.entry
        && ahead.sig == behind.sig && ahead.start_stamp == behind.start_stamp;
  endfunction

  function automatic logic conflict(input front_t ahead, input front_t behind);
    logic ahead_word, ahead_set, behind_word, behind_set;
    ahead_word = ahead.kind == OP_HIT || ahead.kind == OP_SWEEP_WORD;
    ahead_set = ahead.kind == OP_HIT || ahead.kind == OP_SWEEP_STASH;
    behind_word = behind.kind == OP_HIT || behind.kind == OP_SWEEP_WORD;
    behind_set = behind.kind == OP_HIT || behind.kind == OP_SWEEP_STASH;
    return (ahead_word && behind_word && ahead.entry == behind.entry)
        || (ahead_set && behind_set && ahead.set == behind.set);
  endfunction

  // an op waits at the head while the op in K uses its table entry or stash
  // set, and while the op in R does so for another key. it also waits while
  // a marker is in R, because the marker's serial write takes gap port A in
  // the cycle that a hit behind it would read there.
  function automatic logic waits(input logic k_valid, input front_t k, input logic r_valid,
                                 input front_t r, input front_t behind);
    return (k_valid && conflict(k, behind))
        || (r_valid && conflict(r, behind) && !same_key(r, behind))
        || (r_valid && r.kind == OP_MARKER && behind.kind == OP_HIT);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // in-order queue. the ops sit in LUT RAM, and the head's own fields are kept
  // in a register too, loaded a cycle ahead from a second copy, so that the
  // head's wait does not start behind a LUT RAM read. the grant keeps room
  // for the beats in D1 to D3.
  localparam int QUEUE_DEPTH = 1 << QUEUE_LOG2;

  queued_t queue_ops [QUEUE_DEPTH];
  front_t queue_fronts [QUEUE_DEPTH];
  logic [QUEUE_LOG2:0]   queue_write, queue_read;
  logic [QUEUE_LOG2-1:0] queue_after;
  logic   queue_valid, queue_many, queue_pop;
  queued_t queue_head;
  front_t head, popped, filled;
  logic   head_ready, head_hold;
  logic [2:0] ready_next;

  assign queue_level = queue_write - queue_read;
  assign queue_head = queue_ops[queue_read[QUEUE_LOG2-1:0]];

  always_ff @(posedge clk)
    if (d3_valid) begin
      queue_ops[queue_write[QUEUE_LOG2-1:0]] <= queued(queue_in);
      queue_fronts[queue_write[QUEUE_LOG2-1:0]] <= front_of(queue_in);
    end

  // at least one and at least two ops queued, next cycle. the pop only
  // picks among compares of the present level, to keep adders behind it out.
  logic [3:1] queue_at_least;

  always_comb
    for (int k = 1; k <= 3; k++)
      queue_at_least[k] = queue_level >= (QUEUE_LOG2+1)'(k);

  always_ff @(posedge clk or posedge rst)
    if (rst) queue_claimed <= '0;
    else queue_claimed <= queue_claimed + (QUEUE_LOG2+1)'(d2_valid) - (QUEUE_LOG2+1)'(queue_pop);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_after <= QUEUE_LOG2'(1);
      queue_valid <= 1'b0;
      queue_many <= 1'b0;
    end else begin
      if (d3_valid) queue_write <= queue_write + 1'b1;
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
        queue_after <= queue_after + 1'b1;
      end
      case ({d3_valid, queue_pop})
        2'b01: begin
          queue_valid <= queue_at_least[2];
          queue_many <= queue_at_least[3];
        end
        2'b10: begin
          queue_valid <= 1'b1;
          queue_many <= queue_at_least[1];
        end
        default: begin
          queue_valid <= queue_at_least[1];
          queue_many <= queue_at_least[2];
        end
      endcase
    end

  // the next head is the op behind the head after a pop, or the op coming in
  // when there is none
  assign popped = queue_many ? queue_fronts[queue_after] : front_of(queue_in);
  assign filled = front_of(queue_in);

  always_ff @(posedge clk)
    if (queue_pop) head <= popped;
    else if (!queue_valid) head <= filled;

  // K reads the table word, and the stash set is read as the op leaves the
  // queue. only a hit on its own key can then be as close as C2 when it is
  // in L2. the head's wait and the readiness of its word are worked out a
  // cycle ahead for each head it can have, and the pop only picks one.
  logic k_valid, r_valid;
  op_t  k_op, r_op;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_hold <= 1'b0;
      head_ready <= 1'b0;
    end else if (queue_pop) begin
      head_hold <= waits(1'b1, head, k_valid, front_of(k_op), popped);
      head_ready <= ready_next[1];
    end else if (queue_valid) begin
      head_hold <= waits(1'b0, head, k_valid, front_of(k_op), head);
      head_ready <= ready_next[0];
    end else begin
      head_hold <= waits(1'b0, head, k_valid, front_of(k_op), filled);
      head_ready <= ready_next[2];
    end

  // the head's wait was worked out for stages that moved, so the head also
  // stays in the first cycle after a hold
  assign queue_pop = queue_valid && !head_hold && !engine_hold && !engine_hold_q
    && (!(head.kind == OP_HIT || head.kind == OP_SWEEP_WORD) || head_ready);

  logic [35:0] k_word;
  logic [SET_BITS-1:0] stash_read;
  logic        stash_write;
  logic [8:0]  stash_write_set;
  logic [SET_BITS-1:0] stash_write_data;

  gw_ram_sdp #(.WIDTH(SET_BITS), .DEPTH_LOG2(9)) stash (
    .wr_clk(clk), .wr_en(stash_write), .wr_addr(stash_write_set), .wr_data(stash_write_data),
    .rd_clk(clk), .rd_en(move), .rd_addr(head.set), .rd_data(stash_read));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      k_valid <= 1'b0;
      r_valid <= 1'b0;
    end else if (move) begin
      k_valid <= queue_pop;
      r_valid <= k_valid;
    end

  // R: the block RAM output and the table word are registered. unread marks
  // a word that started blank and was never read, which a live sweep must
  // write back, because the SRAM can still hold an older flow's entry there.
  logic [35:0] r_word;
  logic [SET_BITS-1:0] r_set;
  logic [11:0] r_base;
  logic k_unread, r_unread, l1_unread, l2_unread, c1_unread;

  always_ff @(posedge clk)
    if (move) begin
      k_op <= unqueued(queue_head);
      r_op <= stamped(k_op);
      r_base <= k_op.chain - 12'(k_op.frag);
      r_word <= k_word;
      r_set <= stash_read;
      r_unread <= k_unread;
    end

  // writes that the reads missed, from C2 onwards
  typedef struct packed {
    logic                  word_write;
    logic [TABLE_LOG2-1:0] entry;
    logic [35:0]           word;
    logic                  set_write;
    logic [8:0]            set_index;
    logic [SET_BITS-1:0]           set;
  } write_t;

  // the fixes are decided a stage ahead, so parts of the W2 write go unread
  /* verilator lint_off UNUSEDSIGNAL */
  write_t w1_write, w2_write;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SET_BITS-1:0] w3_set;
  logic   l2_valid, c1_valid, c_valid;
  op_t    l2_op, c1_op, c_op;
  logic   c_word_write, c_set_write;

  // R fixes the writes that the ops in W3, W2 and W1 made, oldest first, and
  // L1 predicts the op's state from that
  logic        l1_valid;
  op_t         l1_op;
  logic [35:0] r_word_fixed, l1_word;
  logic [SET_BITS-1:0] r_set_fixed, l1_set;
  logic [11:0] l1_gap_own, l1_gap_way [2], l1_chain_after;
  /* verilator lint_off UNUSEDSIGNAL */
  tests_t      l1_tests;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        l1_from_c1, l1_from_c2, l1_from_w1;

  // which write to fix in is decided a stage ahead, from the writes one stage
  // short of where they will be when the op is fixed
  logic [2:1] r_word_fix;
  logic [3:1] r_set_fix;

  always_ff @(posedge clk)
    if (move) begin
      r_word_fix[1] <= c_word_write && c_op.entry == k_op.entry;
      r_word_fix[2] <= w1_write.word_write && w1_write.entry == k_op.entry;
      r_set_fix[1] <= c_set_write && c_op.set == k_op.set;
      r_set_fix[2] <= w1_write.set_write && w1_write.set_index == k_op.set;
      r_set_fix[3] <= w2_write.set_write && w2_write.set_index == k_op.set;
    end

  always_comb begin : r_fix
    if (r_word_fix[1]) r_word_fixed = w1_write.word;
    else if (r_word_fix[2]) r_word_fixed = w2_write.word;
    else r_word_fixed = r_word;
    if (r_set_fix[1]) r_set_fixed = w1_write.set;
    else if (r_set_fix[2]) r_set_fixed = w2_write.set;
    else if (r_set_fix[3]) r_set_fixed = w3_set;
    else r_set_fixed = r_set;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) l1_valid <= 1'b0;
    else if (move) l1_valid <= r_valid;

  // the gap entry of each place the state can come from is worked out in R,
  // so that L1 only picks the address
  always_ff @(posedge clk)
    if (move) begin
      l1_op <= r_op;
      l1_unread <= r_unread;
      l1_word <= r_word_fixed;
      l1_set <= r_set_fixed;
      l1_gap_own <= gap_entry(r_word_fixed[35:32], r_base, r_op);
      l1_chain_after <= r_op.chain + 12'd1;
      l1_gap_way[0] <= gap_entry(r_set_fixed[33:30], r_base, r_op);
      l1_gap_way[1] <= gap_entry(r_set_fixed[WAY_BITS+33:WAY_BITS+30], r_base, r_op);
    end

  // the entry tests of the lookup are made in R on the fixed word and set,
  // and the same-key tests against the ops that will be in C1, C2 and W1
  // when this op is in L1, because nothing after the queue stalls
  always_ff @(posedge clk)
    if (move) begin
      l1_tests <= entry_tests(r_word_fixed, r_set_fixed, r_op);
      l1_from_c1 <= l2_valid && same_key(front_of(l2_op), front_of(r_op));
      l1_from_c2 <= c1_valid && same_key(front_of(c1_op), front_of(r_op));
      l1_from_w1 <= c_valid && same_key(front_of(c_op), front_of(r_op));
    end

  /* verilator lint_off UNUSEDSIGNAL */
  lookup_t     l1_lookup;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        l1_way0_taken, l1_way1_taken;
  state_t      l1_state;

  assign l1_lookup = lookup(l1_tests);
  assign l1_way0_taken = l1_lookup.found && !l1_lookup.way;
  assign l1_way1_taken = l1_lookup.found && l1_lookup.way;
  assign l1_state = l1_lookup.own ? word_state(l1_word) : l1_way0_taken ? way_state(l1_set[WAY_BITS-1:0])
                  : l1_way1_taken ? way_state(l1_set[2*WAY_BITS-1:WAY_BITS]) : '0;

  // L2: gap table read, the fixes from W2 and W1, and the state of the same
  // key from C2, W1 or W2
  logic [35:0] l2_word;
  logic [SET_BITS-1:0] l2_set;
  state_t      l2_predicted;

  always_ff @(posedge clk or posedge rst)
    if (rst) l2_valid <= 1'b0;
    else if (move) l2_valid <= l1_valid;

  always_ff @(posedge clk)
    if (move) begin
      l2_op <= l1_op;
      l2_unread <= l1_unread;
      l2_word <= l1_word;
      l2_set <= l1_set;
      l2_predicted <= l1_state;
    end

  // outputs of C2 and the W1 copy of them, for the op on the same key behind
  gap_t        c_gap_next;
  state_t      c_state, c_new_state, c_key_state;
  logic        c_key_changed, c_promote;
  logic        c_stash, c_found, c_way, c_free_found, c_free_way;
  logic        w1_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  op_t         w1_op;
  /* verilator lint_on UNUSEDSIGNAL */
  state_t      w1_key_state, w2_key_state;
  gap_t        w1_gap_next, w2_gap_next;

  logic from_c2, from_w1, from_w2;

  // C1: the target of the write and how far the state lies behind the hit
  logic [35:0] l2_word_fixed, c1_word;
  logic [SET_BITS-1:0] l2_set_fixed, c1_set;
  /* verilator lint_off UNUSEDSIGNAL */
  tests_t      c1_tests;
  /* verilator lint_on UNUSEDSIGNAL */
  sweep_t      c1_sweep;
  state_t      c1_state;
  logic [3:0]  c1_predicted;
  logic        c1_forwarded, c1_overridden;
  logic        c1_stash, c1_found, c1_way, c1_free_found, c1_free_way;
  gap_t        c1_carried;
  logic [10:0] c1_behind;
  logic [18:0] c1_distance;
  logic        c1_overflow, overflow_bit;

  logic [2:1] l2_word_fix, l2_set_fix;

  always_ff @(posedge clk)
    if (move) begin
      l2_word_fix[1] <= c_word_write && c_op.entry == l1_op.entry;
      l2_word_fix[2] <= w1_write.word_write && w1_write.entry == l1_op.entry;
      l2_set_fix[1] <= c_set_write && c_op.set == l1_op.set;
      l2_set_fix[2] <= w1_write.set_write && w1_write.set_index == l1_op.set;
    end

  always_comb begin : l2_fix
    if (l2_word_fix[1]) l2_word_fixed = w1_write.word;
    else if (l2_word_fix[2]) l2_word_fixed = w2_write.word;
    else l2_word_fixed = l2_word;
    if (l2_set_fix[1]) l2_set_fixed = w1_write.set;
    else if (l2_set_fix[2]) l2_set_fixed = w2_write.set;
    else l2_set_fixed = l2_set;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      c1_valid <= 1'b0;
      from_c2 <= 1'b0;
      from_w1 <= 1'b0;
      from_w2 <= 1'b0;
    end else if (move) begin
      c1_valid <= l2_valid;
      from_c2 <= l1_from_c1;
      from_w1 <= l1_from_c2;
      from_w2 <= l1_from_w1;
    end

  // port A reads the entry that R picked for the predicted state, or g_j for
  // a state taken from C2, W1 or W2, which brings its g_p along. the
  // addresses go out in L1 and the data are registered at the end of L2,
  // because the block RAM output comes too late in the cycle for a compare
  // behind it.
  logic [11:0] l1_gap_predicted, gap_a_address, gap_b_address;

  assign l1_gap_predicted = l1_lookup.own ? l1_gap_own : l1_way0_taken ? l1_gap_way[0]
                          : l1_way1_taken ? l1_gap_way[1] : l1_op.chain;
  assign gap_a_address = (!l1_from_c1 && !l1_from_c2 && !l1_from_w1) ? l1_gap_predicted : l1_op.chain;
  assign gap_b_address = engine_gap_read ? engine_gap_entry : l1_chain_after;

  gap_t gap_a, gap_b, c1_gap_a, c1_gap_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] gap_a_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [35:0] gap_b_word;

  // a marker in L1 starts the write of its serial at {lane, slot}
  gw_chain_gap gap_table (
    .clk(clk), .rst(rst), .tw_valid(tw_valid), .tw(tw),
    .a_address(gap_a_address), .a_data(gap_a_word),
    .b_address(gap_b_address), .b_data(gap_b_word),
    .serial_read(l1_valid && l1_op.kind == OP_MARKER && !engine_gap_read),
    .serial_valid(l1_valid && move && l1_op.kind == OP_MARKER), .serial_entry({l1_op.lane, l1_op.slot}),
    .serial(l1_op.serial));

  assign gap_a = gap_a_word[32:0];
  assign gap_b = gap_b_word[32:0];

  // the engine takes port B, and both ports go on reading for the op in L1,
  // so the words of the op in L2 are kept from the first cycle of the hold
  // and go to C1 in their place
  logic gap_replay;
  gap_t gap_saved_a, gap_saved_b;

  always_ff @(posedge clk or posedge rst)
    if (rst) gap_replay <= 1'b0;
    else if (engine_hold && !engine_hold_q) gap_replay <= 1'b1;
    else if (move) gap_replay <= 1'b0;

  always_ff @(posedge clk)
    if (engine_hold && !engine_hold_q) begin
      gap_saved_a <= gap_a;
      gap_saved_b <= gap_b;
    end

  // s - e from the stamps, as in reading an entry, worked out in L2 for the
  // state that C2 may still change and for every other, so that only a
  // select waits for the rule
  state_t      l2_known;
  logic        l2_take_new;
  logic [10:0] l2_behind_new, l2_behind_known;
  logic [18:0] l2_distance_new, l2_distance_known;

  assign l2_known = from_c2 ? c_state : from_w1 ? w1_key_state : from_w2 ? w2_key_state : l2_predicted;
  assign l2_take_new = from_c2 && c_key_changed;
  assign l2_behind_new = l2_op.stamp - c_op.end_stamp;
  assign l2_behind_known = l2_op.stamp - l2_known.stamp;
  assign l2_distance_new = l2_op.start_offset - c_op.end_offset[18:0];
  assign l2_distance_known = l2_op.start_offset - l2_known.finish;

  always_ff @(posedge clk)
    if (move) begin
      c1_op <= l2_op;
      c1_unread <= l2_unread;
      c1_word <= l2_word_fixed;
      c1_set <= l2_set_fixed;
      c1_tests <= entry_tests(l2_word_fixed, l2_set_fixed, l2_op);
      c1_sweep <= sweep_plan(l2_word_fixed, l2_set_fixed, l2_op);
      c1_predicted <= l2_predicted.progress;
      c1_forwarded <= from_c2 || from_w1 || from_w2;
      c1_overridden <= from_c2;
      c1_gap_a <= gap_replay ? gap_saved_a : gap_a;
      c1_gap_b <= gap_replay ? gap_saved_b : gap_b;
      c1_overflow <= overflow_bit;
      c1_state <= l2_take_new ? c_new_state : l2_known;
      c1_behind <= l2_take_new ? l2_behind_new : l2_behind_known;
      c1_distance <= l2_take_new ? l2_distance_new : l2_distance_known;
      c1_carried <= from_c2 ? c_gap_next : from_w1 ? w1_gap_next : w2_gap_next;
      // the key's place is where the hit ahead left it
      c1_stash <= c_stash;
      c1_found <= c_found || ((c_key_changed || c_promote) && c_stash);
      c1_way <= c_found ? c_way : c_free_way;
      c1_free_found <= c_free_found;
      c1_free_way <= c_free_way;
    end

  /* verilator lint_off UNUSEDSIGNAL */
  lookup_t     c1_lookup;
  /* verilator lint_on UNUSEDSIGNAL */
  gap_t        c1_gap_next;
  logic        c1_next_b;

  assign c1_lookup = lookup(c1_tests);

  // the next gap g_p is on port B when p = j + 1, on port A otherwise, and
  // comes with the state when that was forwarded
  assign c1_next_b = 5'(c1_state.progress) == 5'(c1_op.frag) + 5'd1;
  assign c1_gap_next = c1_forwarded ? c1_carried : c1_next_b ? c1_gap_b : c1_gap_a;

  // one test against the maximum of port A serves the own gap and, when it
  // is g_p, the next one
  logic c1_a_passed;
  assign c1_a_passed = c1_distance > 19'(c1_gap_a.max);

  // sweeps need no rule, so their writes are decided in L2 and made here
  logic [35:0] c1_sweep_word;
  logic [SET_BITS-1:0] c1_sweep_set;
  logic [10:0] c1_sweep_stamp;

  assign c1_sweep_stamp = c1_op.stamp - 11'd3;
  assign c1_sweep_word = c1_sweep.word_clear ? '0
                       : c1_sweep.word_restamp ? {c1_word[35:30], c1_sweep_stamp, c1_word[18:0]} : c1_word;

  always_comb begin : sweep_set
    c1_sweep_set = c1_set;
    if (c1_sweep.way_clear[0]) c1_sweep_set[WAY_BITS-1:0] = '0;
    else if (c1_sweep.way_restamp[0]) c1_sweep_set[29:19] = c1_sweep_stamp;
    if (c1_sweep.way_clear[1]) c1_sweep_set[2*WAY_BITS-1:WAY_BITS] = '0;
    else if (c1_sweep.way_restamp[1]) c1_sweep_set[WAY_BITS+29:WAY_BITS+19] = c1_sweep_stamp;
  end

  // a hit goes to the overflow engine when its word holds another signature
  // of its flow and its set holds no way of its key, and either the set has
  // no free way or the slot's overflow bit is set. the engine holds the
  // pipeline, reads gap and serial words on gap port B, and returns the hit's
  // result into C2, where the hit then makes no write of its own.
  logic c1_no_room, c1_to_engine;

  assign c1_no_room = c1_overridden ? c1_stash && !c1_found && !c1_free_found
                                    : c1_lookup.stash && !c1_lookup.found && !c1_lookup.free_found;
  assign c1_to_engine = c1_overridden ? c1_stash && !c1_found && (!c1_free_found || c1_overflow)
                                      : c1_lookup.stash && !c1_lookup.found && (!c1_lookup.free_found || c1_overflow);
  assign engine_request = c1_valid && c1_op.kind == OP_HIT && c1_to_engine;

  // a sweep whose slot has its bit set passes the overflow region after its
  // last stash access, and a sweep behind it waits in the engine's queue for
  // its SWEEP_DONE, so that they keep their order
  logic engine_scan_pending, engine_busy;
  logic engine_sweep_done, engine_sweep_live;
  logic [1:0] engine_sweep_lane;
  logic [9:0] engine_sweep_slot;

  assign scan_request = c1_valid && c1_op.kind == OP_SWEEP_STASH && c1_op.sweep_last
                     && (c1_overflow || engine_scan_pending);

  logic        engine_issue_valid, engine_issue_write, engine_pause, bus_wrote;
  logic        engine_promote, engine_promote_way, engine_flip;
  state_t      engine_state;
  gap_t        engine_gap_next, engine_gap_after;
  logic [8:0]  engine_facts;
  logic [19:0] engine_issue_address;
  logic [35:0] engine_issue_data, read_data;

  gw_chain_overflow #(.READ_LATENCY(READ_LATENCY)) engine (
    .clk(clk), .rst(rst),
    .request(engine_request), .lane(c1_op.lane), .slot(c1_op.slot), .sig(c1_op.sig),
    .serial(c1_op.serial), .frag(c1_op.frag), .last(c1_op.last), .chain(c1_op.chain),
    .start_offset(c1_op.start_offset), .end_offset(c1_op.end_offset[18:0]), .stamp(c1_op.stamp),
    .end_stamp(c1_op.end_stamp), .start_stamp(c1_op.start_stamp), .window_end(c1_op.window_end),
    .window_wrap(c1_op.window_wrap),
    .set_index(c1_op.set), .set(c1_set),
    .room(c1_overridden ? c1_free_found : c1_lookup.free_found),
    .room_way(c1_overridden ? c1_free_way : c1_lookup.free_way),
    .promote(engine_promote), .promote_way(engine_promote_way), .flip(engine_flip),
    .found_state(engine_state), .gap_next(engine_gap_next),
    .gap_after(engine_gap_after), .facts(engine_facts),
    .hold(engine_hold), .done(engine_return), .match(engine_match), .lost(engine_lost),
    .scan_request(scan_request), .scan_pass(c1_overflow), .live(c1_op.live),
    .scan_pending(engine_scan_pending), .sweep_done(engine_sweep_done), .sweep_done_lane(engine_sweep_lane),
    .sweep_done_slot(engine_sweep_slot), .sweep_done_live(engine_sweep_live), .busy(engine_busy),
    .gap_read(engine_gap_read), .gap_entry(engine_gap_entry), .gap_word(gap_b_word),
    .bit_address({l2_op.lane, l2_op.slot}), .bit_value(overflow_bit),
    .bit_clear(clear_state == CLEAR_RUN && clear_count < 21'd1024), .bit_clear_word(clear_count[9:0]),
    .bus_wrote(bus_wrote), .pause(engine_pause),
    .issue_valid(engine_issue_valid), .issue_write(engine_issue_write),
    .issue_address(engine_issue_address), .issue_data(engine_issue_data), .read_data(read_data));

  // C2: the chaining rule
  logic [SET_BITS-1:0] c_set;
  // c_predicted is checked against the state by the unit testbench
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  c_predicted;
  logic        c_forwarded;
  /* verilator lint_on UNUSEDSIGNAL */
  gap_t        gap_next, gap_after;
  logic        own_unbounded;
  logic        c_negative, c_far;
  logic        c_min_met, c_max_met, c_next_passed, c_next_open;
  logic        c_at_frag, c_after_frag, c_no_room;
  logic        c_engine, c_engine_match, c_engine_lost, c_scan;
  logic [35:0] c_sweep_word;
  logic        c_sweep_word_write, c_sweep_set_write;

  always_ff @(posedge clk or posedge rst)
    if (rst) c_valid <= 1'b0;
    else if (move) c_valid <= c1_valid;

  always_ff @(posedge clk)
    if (move) begin
      c_op <= c1_op;
      c_set <= c1_sweep_set;
      c_predicted <= c1_predicted;
      c_forwarded <= c1_forwarded;
      c_state <= c1_state;
      c_stash <= c1_overridden ? c1_stash : c1_lookup.stash;
      c_found <= c1_overridden ? c1_found : c1_lookup.found;
      c_way <= c1_overridden ? c1_way : c1_lookup.way;
      c_free_found <= c1_overridden ? c1_free_found : c1_lookup.free_found;
      c_free_way <= c1_overridden ? c1_free_way : c1_lookup.free_way;
      own_unbounded <= c1_gap_a.unbounded;
      gap_next <= c1_gap_next;
      gap_after <= c1_gap_b;
      c_negative <= c1_behind == 11'h7ff || (c1_behind == 11'd0 && c1_distance[18]);
      c_far <= !c1_behind[10] && c1_behind[9:1] != 9'd0;
      c_min_met <= c1_distance >= 19'(c1_gap_a.min);
      c_max_met <= !c1_a_passed;
      c_next_passed <= c1_forwarded ? c1_distance > 19'(c1_carried.max)
                     : c1_next_b ? c1_distance > 19'(c1_gap_b.max) : c1_a_passed;
      c_next_open <= c1_gap_next.min == 16'd0;
      c_at_frag <= c1_state.progress == c1_op.frag;
      c_after_frag <= c1_next_b;
      c_no_room <= c1_no_room;
      c_engine <= engine_return;
      c_scan <= scan_request;
      c_engine_match <= engine_match;
      c_engine_lost <= engine_lost;
      c_sweep_word <= c1_sweep_word;
      // a release sweep writes every word, found in flight or started blank, and
      // a live sweep every word that started blank
      c_sweep_word_write <= !c1_op.live || c1_unread || (c1_sweep.word_clear ? c1_word != '0 : c1_sweep.word_change);
      c_sweep_set_write <= c1_sweep.way_clear != 2'b00 || c1_sweep.way_change != 2'b00;
      c_promote <= engine_return && engine_promote;
      // a hit that the engine served takes the state it found and the rule's
      // inputs from the engine, so that C2 applies the rule as for a stash hit
      if (engine_return) begin
        c_set[SET_BITS-1] <= c1_set[SET_BITS-1] ^ engine_flip;
        c_state <= engine_state;
        c_stash <= 1'b1;
        c_found <= 1'b0;
        c_free_found <= engine_promote;
        c_free_way <= engine_promote_way;
        {c_negative, c_far, c_min_met, c_max_met, c_next_passed, c_next_open, c_at_frag, c_after_frag,
         own_unbounded} <= engine_facts;
        gap_next <= engine_gap_next;
        gap_after <= engine_gap_after;
      end
    end

  logic        own_min, own_max, own_holds, next_expired;
  logic        advance, renew, restart, changed, complete;
  logic        c_lost, c_insert;
  logic        c_result_valid;
  result_beat_t c_result;
  logic        stash_failed [4];

  assign own_min = !c_negative && (c_far || c_min_met);
  assign own_max = !c_negative && !c_far && c_max_met;
  assign own_holds = own_min && (own_unbounded || own_max);
  assign next_expired = !gap_next.unbounded && !c_negative && (c_far || c_next_passed);

  assign advance = c_at_frag && (c_op.frag == 4'd0 || own_holds);
  assign renew = !advance && c_state.progress != 4'd0 && c_after_frag
              && (c_op.frag == 4'd0 || own_unbounded) && !c_op.last
              && (c_next_open || next_expired);
  assign restart = !advance && !renew && c_op.frag == 4'd0 && c_state.progress >= 4'd2 && !c_op.last
                && next_expired;
  // a completing hit leaves the entry at p = n - 1, because progress has four bits
  assign complete = c_engine ? c_engine_match : advance && c_op.last;
  assign changed = (advance && !c_op.last) || renew || restart;

  assign c_new_state.progress = restart ? 4'd1 : advance ? c_op.frag + 4'd1 : c_state.progress;
  assign c_new_state.stamp = c_op.end_stamp;
  assign c_new_state.finish = c_op.end_offset[18:0];
  assign c_gap_next = changed ? gap_after : gap_next;

  // a lost insert leaves the key's state as it was
  // a hit that the engine served passes its state to the hits of its key
  // behind it only when it moved the key into its set; otherwise they go to
  // the engine too
  assign c_key_changed = changed && !c_lost && (!c_engine || c_promote);
  assign c_key_state = c_key_changed ? c_new_state : c_state;

  // where the new state goes. only the progress and the write flags wait for
  // the rule, and W1 puts the new way into the set, so that the wide muxes
  // hang on registered selects.
  logic        c_way_write, c_target_way;
  logic [3:0]  c_progress_next;

  assign c_progress_next = c_new_state.progress;
  assign c_target_way = c_found ? c_way : c_free_way;
  // a key that the engine moves into its set is written there even when its
  // state does not change
  assign c_way_write = c_valid && c_op.kind == OP_HIT && (changed || c_promote) && c_stash
                    && (c_found || c_free_found);
  assign c_lost = c_valid && c_op.kind == OP_HIT && (c_engine ? c_engine_lost : changed && c_no_room);
  assign c_insert = c_way_write && !c_found;
  assign c_word_write = c_valid && (c_op.kind == OP_HIT ? changed && !c_stash && !c_engine
                                   : c_op.kind == OP_SWEEP_WORD && c_sweep_word_write);
  assign c_set_write = c_way_write || (c_valid && c_op.kind == OP_SWEEP_STASH && c_sweep_set_write);

  // results
  always_comb begin : results
    result_beat_t  beat;
    logic          valid;
    match_result_t match;
    done_result_t  done;
    sweep_result_t sweep;
    beat = '0;
    valid = 1'b0;
    match.sig = c_op.sig;
    match.index = c_op.index;
    match.end_offset = c_op.end_offset;
    match.seq = c_op.seq;
    done.seq = c_op.seq;
    done.causes = '0;
    done.causes[CAUSE_QUEUE_OVERFLOW] = c_op.lost;
    done.causes[CAUSE_STASH_FULL] = stash_failed[c_op.lane];
    sweep.slot = c_op.slot;
    sweep.live = c_op.live;
    case (c_op.kind)
      OP_HIT:
        if (complete) begin
          valid = 1'b1;
          beat.kind = RESULT_MATCH;
          beat.payload = match;
        end
      OP_END: begin
        valid = 1'b1;
        beat.kind = RESULT_DONE;
        beat.payload = RESULT_BITS'(done);
      end
      OP_SWEEP_STASH:
        if (c_op.sweep_last && !c_scan) begin
          valid = 1'b1;
          beat.kind = RESULT_SWEEP_DONE;
          beat.payload = RESULT_BITS'(sweep);
        end
      default: ;
    endcase
    c_result_valid = c_valid && valid;
    c_result = beat;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      for (int l = 0; l < 4; l++) stash_failed[l] <= 1'b0;
    else if (c_valid && move)
      for (int l = 0; l < 4; l++)
        if (c_op.lane == 2'(l)) begin
          if (c_op.kind == OP_END) stash_failed[l] <= 1'b0;
          else if (c_lost) stash_failed[l] <= 1'b1;
        end

  // W1 writes the table, the stash and the results and lets go of the table
  // entry, and W2 and W3 keep the writes for the fixes
  logic w_result_valid, w_retire;
  logic [1:0] w_lane;
  result_beat_t w_result;

  logic        w1_word_write, w1_set_write;
  logic [1:0]  w1_way_write;
  logic [TABLE_LOG2-1:0] w1_entry;
  logic [35:0] w1_word;
  logic [8:0]  w1_set_index;
  logic [SET_BITS-1:0] w1_base;
  logic [WAY_BITS-1:0] w1_payload;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      w1_valid <= 1'b0;
      w1_word_write <= 1'b0;
      w1_way_write <= '0;
      w1_set_write <= 1'b0;
      w2_write <= '0;
      w_result_valid <= 1'b0;
      w_retire <= 1'b0;
    end else if (move) begin
      w1_valid <= c_valid;
      w1_word_write <= c_word_write;
      w1_way_write <= {c_way_write && c_target_way, c_way_write && !c_target_way};
      w1_set_write <= c_set_write;
      w2_write <= w1_write;
      w_result_valid <= c_result_valid;
      w_retire <= c_valid && (c_op.kind == OP_HIT || c_op.kind == OP_END
                              || (c_op.kind == OP_SWEEP_STASH && c_op.sweep_last && !c_scan));
    end

  always_ff @(posedge clk)
    if (move) begin
      w1_entry <= c_op.entry;
      w1_word <= c_op.kind == OP_SWEEP_WORD ? c_sweep_word
               : {c_progress_next, c_op.sig[1:0], c_op.end_stamp, c_op.end_offset[18:0]};
      w1_set_index <= c_op.set;
      // the W1 set register doubles as the zeros that the clear writes to the stash
      if (clear_state == CLEAR_RUN) w1_base <= '0;
      else w1_base <= c_set;
      w1_payload <= {key_of(c_op), c_op.serial, c_key_state};
      w1_op <= c_op;
      w1_key_state <= c_key_state;
      w1_gap_next <= c_gap_next;
      w2_key_state <= w1_key_state;
      w3_set <= w2_write.set;
      w2_gap_next <= w1_gap_next;
      w_lane <= c_op.lane;
      w_result <= c_result;
    end

  always_comb begin : merge
    write_t write;
    write.word_write = w1_word_write;
    write.entry = w1_entry;
    write.word = w1_word;
    write.set_write = w1_set_write;
    write.set_index = w1_set_index;
    write.set = w1_base;
    if (w1_way_write[1]) write.set[2*WAY_BITS-1:WAY_BITS] = w1_payload;
    if (w1_way_write[0]) write.set[WAY_BITS-1:0] = w1_payload;
    w1_write = write;
  end

  // the clear writes zeros over the stash, one cycle behind its SRAM writes
  logic [8:0] clear_set;
  assign clear_set = clear_count[8:0] - 9'd1;
  assign stash_write = (w1_write.set_write && move)
                    || (clear_state == CLEAR_RUN && clear_count != '0 && clear_count <= 21'd512);
  assign stash_write_set = clear_state == CLEAR_RUN ? clear_set : w1_write.set_index;
  assign stash_write_data = w1_write.set;

  // table and SRAM
  logic clear_issue;
  logic issue_valid, issue_write, table_issue_valid, table_issue_write;
  logic [19:0] issue_address, table_issue_address;
  logic [35:0] issue_data, table_issue_data;
  logic table_empty, read_strobe, write_strobe;

  assign clear_issue = clear_state == CLEAR_RUN && clear_count < 21'(CLEAR_ADDRESSES);

  gw_chain_table #(
    .TABLE_LOG2(TABLE_LOG2), .BATCH(BATCH), .BATCH_WAIT(BATCH_WAIT),
    .READ_LATENCY(READ_LATENCY), .WRITE_DONE(WRITE_DONE), .TAG_BITS(TAG_BITS)
  ) table_unit (
    .clk(clk), .rst(rst),
    .lookup_valid(d2_lookup), .lookup_address(d2_address), .next_address(d1_address),
    .compare_address(d1_compare),
    .lookup_tag(lookup_tag), .lookup_blank(d3_blank),
    .lookup_index(lookup_index), .lookup_bypass(lookup_bypass), .free_count(free_count),
    .head_index(head.entry), .ready_index('{head.entry, popped.entry, filled.entry}),
    .ready_next(ready_next),
    .read_index(k_op.entry), .read_word(k_word), .read_blank(k_unread), .read_hold(engine_hold),
    .update_valid(w1_write.word_write && move), .update_index(w1_write.entry), .update_word(w1_write.word),
    .release_valid(w1_valid && move && (w1_op.kind == OP_HIT || w1_op.kind == OP_SWEEP_WORD)),
    .release_index(w1_op.entry), .release_tag(w1_op.tag),
    .pause(engine_pause), .clear_valid(clear_issue), .clear_address(clear_count[19:0]),
    .issue_valid(table_issue_valid), .issue_write(table_issue_write),
    .issue_address(table_issue_address), .issue_data(table_issue_data), .read_data(read_data),
    .empty(table_empty), .read_strobe(read_strobe), .write_strobe(write_strobe));

  // the scheduler issues nothing while the engine has the bus
  assign issue_valid = engine_issue_valid || table_issue_valid;
  assign issue_write = engine_issue_valid ? engine_issue_write : table_issue_write;
  assign issue_address = engine_issue_valid ? engine_issue_address : table_issue_address;
  assign issue_data = engine_issue_valid ? engine_issue_data : table_issue_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) bus_wrote <= 1'b0;
    else bus_wrote <= issue_valid && issue_write;

  gw_sram_port #(.IO_CELLS(IO_CELLS)) port (
    .clk(clk), .rst(rst),
    .issue_valid(issue_valid), .issue_write(issue_write),
    .issue_address(issue_address), .issue_data(issue_data), .read_data(read_data),
    .sram_clk(sram_clk), .sram_addr(sram_addr), .sram_dq(sram_dq),
    .sram_ce_n(sram_ce_n), .sram_adv_ld(sram_adv_ld), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n));

  // the engine pushes a SWEEP_DONE only while it holds W1, so no lane pushes
  // from W1 in that cycle and the four fifos share one beat
  result_beat_t push_beat;
  sweep_result_t engine_sweep;

  assign engine_sweep.slot = engine_sweep_slot;
  assign engine_sweep.live = engine_sweep_live;

  always_comb begin
    push_beat = w_result;
    if (engine_sweep_done) begin
      push_beat.kind = RESULT_SWEEP_DONE;
      push_beat.payload = RESULT_BITS'(engine_sweep);
    end
  end

  // results
  for (genvar l = 0; l < 4; l++) begin : result
    logic push, engine_push;
    assign engine_push = engine_sweep_done && engine_sweep_lane == 2'(l);
    assign push = (w_result_valid && move && w_lane == 2'(l)) || engine_push;

    /* verilator lint_off PINCONNECTEMPTY */
    gw_fifo #(.WIDTH($bits(result_beat_t)), .DEPTH_LOG2(RESULT_LOG2)) fifo (
      .clk(clk), .rst(rst),
      .wr_valid(push), .wr_ready(), .wr_data(push_beat),
      .rd_valid(out_valid[l]), .rd_ready(out_ready[l]), .rd_data(out_beat[l]),
      .level(result_level[l]));
    /* verilator lint_on PINCONNECTEMPTY */

    // a beat that can return a result holds a place from its grant to its retirement
    logic take, give, drop;
    assign take = grant[l] && in_beat[l].kind != HIT_MARKER;
    assign give = (w_retire && move && w_lane == 2'(l)) || engine_push;
    assign drop = d1_grant[l] && d1_lane_drop[l];

    logic [RESULT_LOG2:0] kept;
    assign kept = outstanding[l] - (RESULT_LOG2+1)'(give) - (RESULT_LOG2+1)'(drop);

    always_ff @(posedge clk or posedge rst)
      if (rst) outstanding[l] <= '0;
      else outstanding[l] <= take ? kept + 1'b1 : kept;
  end

  // clear
  assign pipeline_empty = !d1_valid && !d2_valid && !d3_valid && !queue_valid && !k_valid && !r_valid
                       && !l1_valid && !l2_valid && !c1_valid && !c_valid && !w1_valid && table_empty && !sweep_active
                       && sweep_pending == '0 && !engine_busy;

  logic [3:0] flush_count;

  // the drain works from a registered empty, which stays true once it is,
  // because the lanes are stopped and no sweep is left
  always_ff @(posedge clk or posedge rst)
    if (rst) pipeline_empty_q <= 1'b0;
    else pipeline_empty_q <= pipeline_empty;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clear_state <= CLEAR_OFF;
      clear_count <= '0;
      flush_count <= '0;
    end else if (!clear_req)
      clear_state <= CLEAR_OFF;
    else
      case (clear_state)
        CLEAR_OFF: clear_state <= CLEAR_DRAIN;
        CLEAR_DRAIN:
          if (pipeline_empty_q) begin
            clear_state <= CLEAR_RUN;
            clear_count <= '0;
          end
        CLEAR_RUN: begin
          clear_count <= clear_count + 1'b1;
          if (clear_count >= 21'(CLEAR_ADDRESSES - 1) && clear_count >= 21'd1023) begin
            clear_state <= CLEAR_FLUSH;
            flush_count <= '0;
          end
        end
        CLEAR_FLUSH: begin
          flush_count <= flush_count + 1'b1;
          if (flush_count == 4'd15) clear_state <= CLEAR_ON;
        end
        default: ;
      endcase

  assign clear_done = clear_state == CLEAR_ON;

  // statistics
  always_ff @(posedge clk or posedge rst)
    if (rst) stat_strobe <= '0;
    else begin
      stat_strobe[0] <= c_valid && move && c_op.kind == OP_HIT;
      stat_strobe[1] <= read_strobe;
      stat_strobe[2] <= write_strobe;
      stat_strobe[3] <= lookup_bypass && d2_op.kind == OP_HIT;
      stat_strobe[4] <= c_insert && move && c_op.kind == OP_HIT;
      stat_strobe[5] <= c_lost && move;
      stat_strobe[6] <= c_valid && move && c_op.kind == OP_SWEEP_STASH && c_op.sweep_last;
      stat_strobe[7] <= pipeline_empty;
    end

endmodule
