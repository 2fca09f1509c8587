module gw_flow_engine #(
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

  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic        lookup_one_frame,
  input  logic [63:0] lookup_hash,
  input  logic        lookup_dropped,
  input  logic        start_held,

  input  logic        end_valid,
  output logic        end_ready,
  input  logic [10:0] end_start,
  input  logic [10:0] end_stop,
  input  logic        end_fin_rst,
  input  logic [10:0] end_length,
  input  logic [3:0]  end_status,

  input  logic        block_valid,
  input  logic [9:0]  block_slot,
  input  logic        flag_valid,
  input  logic [9:0]  flag_slot,
  input  logic        done_valid,
  input  logic [9:0]  done_slot,

  output logic                 ram_we,
  output logic [9:0]           ram_addr,
  output logic [WORD_BITS-1:0] ram_wdata,
  input  logic [WORD_BITS-1:0] ram_rdata,

  output logic        item_valid,
  input  logic        item_ready,
  output logic        item_sweep,
  output logic [9:0]  item_slot,
  output logic [10:0] item_stamp,
  output logic [10:0] item_start,
  output logic [31:0] item_offset,
  output logic [15:0] item_seq,
  output logic        item_flag,
  output logic        item_fresh,
  output logic        item_one_frame,
  output logic [2:0]  item_serial,
  output logic [4:0]  item_carry,
  output logic [31:0] item_carry_offset,
  output logic [10:0] item_carry_stamp,

  output logic                info_valid,
  input  logic                info_ready,
  output gw_pkg::frame_info_t info
);

  import gw_pkg::*;

  typedef struct packed {
    logic [15:0] tick;
    logic [10:0] y;
    logic [10:0] stamp;
    logic [31:0] offset;
    logic [1:0]  sweep;
    logic        swept;
    logic        flagged;
    logic        blocked;
    logic [1:0]  state;
    logic [57:0] tag;
  } slot_word_t;

  if ($bits(slot_word_t) != WORD_BITS) begin : word_size_check
    $error("slot word is %0d bits, memory is %0d", $bits(slot_word_t), WORD_BITS);
  end

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_LIVE = 2'd1;
  localparam logic [1:0] SLOT_HELD = 2'd2;

  localparam logic [1:0] SWEEP_NONE = 2'd0;
  localparam logic [1:0] SWEEP_LIVE = 2'd1;
  localparam logic [1:0] SWEEP_RELEASE = 2'd2;
  localparam logic [1:0] SWEEP_DUE = 2'd3;

  localparam logic [10:0] LIVE_SWEEP_AT = 11'd512;
  localparam logic [10:0] RELEASE_SWEEP_AT = 11'd768;
  localparam logic [10:0] SWEEP_ADVANCE = 11'd509;
  localparam logic [10:0] GRACE = 11'd512;
  localparam int CLOSING_PLACES = 16;

  // y holds the advances that the flow found at its take until its first
  // live sweep returns, and its start stamp after that. A free slot keeps its
  // advances there.
  function automatic logic [10:0] start_stamp_of(input logic swept, input logic [10:0] y,
                                                 input logic [10:0] stamp, input logic [10:0] epoch);
    return swept ? y : stamp - epoch;
  endfunction

  function automatic logic [10:0] advances_of(input logic swept, input logic [10:0] y,
                                              input logic [10:0] stamp, input logic [10:0] epoch);
    return swept ? stamp - y : y + epoch;
  endfunction

  // the slot implies the set index of its table, so the tag keeps the index
  // bits of table 0 in their place
  function automatic logic [5:0] set_of(input logic [63:0] h, input logic [1:0] table_index);
    return h[6*table_index +: 6];
  endfunction

  function automatic logic [57:0] tag_of(input logic [63:0] h, input logic [1:0] table_index);
    logic [5:0] f1, f2, f3;
    f1 = (table_index == 2'd1) ? h[5:0] : h[11:6];
    f2 = (table_index == 2'd2) ? h[5:0] : h[17:12];
    f3 = (table_index == 2'd3) ? h[5:0] : h[23:18];
    return {h[63:24], f3, f2, f1};
  endfunction

  // session
  logic active, clear_req;
  always_ff @(posedge clk or posedge rst)
    if (rst) active <= 1'b0;
    else active <= scan_active;

  // events have no back pressure
  logic        event_valid, event_pop;
  logic [32:0] event_head;

  gw_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) events (
    .clk, .rst,
    .wr_valid(block_valid || flag_valid || done_valid), .wr_ready(),
    .wr_data({block_valid, block_slot, flag_valid, flag_slot, done_valid, done_slot}),
    .rd_valid(event_valid), .rd_ready(event_pop), .rd_data(event_head), .level());

  // closed slots wait out the verdict latency before release
  logic [10:0] now_count;
  always_ff @(posedge clk or posedge rst)
    if (rst) now_count <= '0;
    else now_count <= now_count + 11'd1;

  logic        closing_push, closing_valid, closing_pop, closing_expired;
  logic [21:0] closing_in, closing_head;
  logic [4:0]  closing_level, closing_used;

  // Only frame ends add entries, and a frame takes a slot only while a place
  // is left for its end, so a push never finds the queue full. An entry that
  // waits for a live sweep goes back into the place it came from.
  gw_fifo #(.WIDTH(22), .DEPTH_LOG2(4)) closing (
    .clk, .rst,
    .wr_valid(closing_push), .wr_ready(), .wr_data(closing_in),
    .rd_valid(closing_valid), .rd_ready(closing_pop), .rd_data(closing_head), .level(closing_level));

  assign closing_expired = closing_valid && (now_count - closing_head[10:0]) >= GRACE;
  assign closing_used = closing_level + {4'd0, closing_push};

  // one sweep of the lane out at a time, so that the chaining units' sweep
  // queues take every SWEEP beat at once
  logic sweep_out, sweep_free;
  assign sweep_free = !sweep_out;

  // released slots whose sweep waits for the one out; one that finds this
  // queue full is found by the idle scan instead
  logic       due_push, due_valid, due_pop;
  logic [9:0] due_in, due_head;

  gw_fifo #(.WIDTH(10), .DEPTH_LOG2(4)) due (
    .clk, .rst,
    .wr_valid(due_push), .wr_ready(), .wr_data(due_in),
    .rd_valid(due_valid), .rd_ready(due_pop), .rd_data(due_head), .level());

  // read pipeline: address register, block ram, data register
  logic [1:0] read_valid;
  logic [3:0] read_index [2];
  logic       read_request;
  logic [3:0] read_request_index;
  slot_word_t word;

  always_ff @(posedge clk or posedge rst)
    if (rst) read_valid <= '0;
    else read_valid <= {read_valid[0], read_request};

  always_ff @(posedge clk) begin
    read_index[0] <= read_request_index;
    read_index[1] <= read_index[0];
    word <= slot_word_t'(ram_rdata);
  end

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_EVENT,
    ST_WAIT,
    ST_END_STAMP,
    ST_APPLY,
    ST_LOOKUP_READ,
    ST_LOOKUP_WAIT,
    ST_LOOKUP_CHOOSE
  } state_e;

  typedef enum logic [3:0] {
    OP_BLOCK,
    OP_FLAG,
    OP_DONE,
    OP_CLOSE,
    OP_SCAN,
    OP_END,
    OP_LOOKUP,
    OP_TAKE,
    OP_DUE
  } op_e;

  state_e      state;
  op_e         op;
  logic [9:0]  op_slot;
  logic        op_restore;
  logic [10:0] op_hold;
  logic [2:0]  event_mask;
  logic [9:0]  event_slot [3];
  logic [9:0]  clear_index;
  logic        clearing;
  logic        start_clear;
  logic        scan_pending;
  logic [9:0]  scan_index;

  // frame between its lookup and its end
  logic        awaiting_end, lookup_declined;
  logic        ctx_valid, ctx_chained, ctx_no_slot, ctx_one_frame, ctx_dropped;
  logic        lookup_reads;
  logic [9:0]  ctx_slot;
  logic [63:0] ctx_hash;
  logic [31:0] ctx_seq;

  // lookup
  logic [3:0]  read_count;
  logic        hit;
  logic [3:0]  hit_index;
  logic        hit_swept;
  logic [10:0] hit_stamp, hit_y;
  logic [31:0] hit_offset;
  logic [2:0]  free_count [4];
  logic [3:0]  free_seen;
  logic [1:0]  free_way [4];
  logic [10:0] free_stamp [4];
  logic [10:0] free_y [4];

  logic [1:0]  eval_table;
  logic        eval_match, eval_free, reserved;

  assign eval_table = read_index[1][3:2];

  // slots 1,016 to 1,023, sets 62 and 63 of table 3, hold the overflow table
  // of the chaining units
  assign reserved = eval_table == 2'd3 && ctx_hash[23:19] == 5'b11111;

  // a held slot still belongs to its flow until its release
  assign eval_match = !ctx_one_frame && word.state != SLOT_FREE && word.sweep != SWEEP_RELEASE
    && word.tag == tag_of(ctx_hash, eval_table);
  assign eval_free = word.state == SLOT_FREE && !reserved;

  logic [2:0] best_count;
  logic [1:0] best_table;
  always_comb begin
    best_count = free_count[0];
    best_table = 2'd0;
    for (int i = 1; i < 4; i++)
      if (free_count[i] > best_count) begin
        best_count = free_count[i];
        best_table = 2'(i);
      end
  end

  // frame end, first step
  logic [10:0] end_len, end_bytes;
  logic        end_fin;
  logic [3:0]  end_stat;
  logic [31:0] end_offset;
  logic        end_cross;
  logic [10:0] end_first;

  // A block or flag that arrives from the cycle in which a frame end starts
  // reaches the table only after the end, so the end sets it in the frame
  // info, and an info that waits for info_ready takes it as well.
  logic end_blocked, end_flagged, info_has_slot;
  logic block_at_end, flag_at_end, block_at_info, flag_at_info;

  assign block_at_end = block_valid && block_slot == ctx_slot;
  assign flag_at_end = flag_valid && flag_slot == ctx_slot;
  assign block_at_info = block_valid && block_slot == info.slot;
  assign flag_at_info = flag_valid && flag_slot == info.slot;

  // next operation
  // The table is cleared in the background after a reset or at the end of a
  // session, one slot per clock. Frames meanwhile are outside a session, so
  // their lookups and ends do not touch the memory; events and closing slots
  // of the ended session are taken and dropped, and idle scans wait.
  // A lookup that reads nothing, because it is refused while the receive
  // front holds a frame, and the end of a frame without a slot go ahead of
  // waiting events, since neither depends on the table.
  logic start_end, start_lookup, start_close, start_due, start_scan, idle_free, idle_any;
  logic quick_lookup, quick_end;
  assign start_clear = state == ST_IDLE && clear_req;
  assign idle_any = state == ST_IDLE && !clear_req;
  assign idle_free = idle_any && (clearing || !event_valid);
  assign quick_lookup = lookup_one_frame && start_held;
  assign quick_end = !ctx_valid;
  assign start_end = (quick_end ? idle_any : idle_free) && awaiting_end && end_valid && !info_valid && !item_valid;
  assign start_lookup = (quick_lookup ? idle_any : idle_free) && !awaiting_end && lookup_valid && !item_valid;
  assign start_close = idle_free && !clearing && !start_end && !start_lookup && closing_expired && !item_valid;
  assign start_due = idle_free && !clearing && !start_end && !start_lookup && !start_close && due_valid
    && sweep_free && !item_valid;
  assign start_scan = idle_free && !clearing && !start_end && !start_lookup && !start_close && !start_due
    && scan_pending && !item_valid;
  assign end_ready = start_end;
  assign lookup_ready = start_lookup;
  assign event_pop = event_valid && (clearing || (idle_any && !start_end && !start_lookup));
  assign closing_pop = start_close || (clearing && closing_valid);
  assign due_pop = start_due || (clearing && due_valid);

  // A one-frame lookup is refused rather than left to hold the frame stream
  // while the receive front holds a frame, or a dropped frame's stub, at its
  // first beat for the lookup register, and its frame gets no slot. One
  // closing place is kept for the end of a five-tuple flow, whose FIN is not
  // known at its lookup. A refused five-tuple lookup still reads its ways, so
  // that a flow that holds a slot is flagged.
  logic lookup_decline;
  assign lookup_decline = lookup_one_frame
    ? start_held || closing_used >= 5'(CLOSING_PLACES - 1)
    : closing_used >= 5'(CLOSING_PLACES);
  assign lookup_reads = active && !clearing && (!lookup_decline || !lookup_one_frame);

  // word update for the operation whose read has returned
  slot_word_t  update;
  logic        update_write, update_sweep, update_due, update_repush, update_live_sweep;
  logic [10:0] word_start, word_advances, release_at;
  logic [5:0]  release_spread;
  logic [15:0] idle_limit;
  logic        idle_expired, close_due;

  assign word_start = start_stamp_of(word.swept, word.y, word.stamp, word.offset[28:18]);
  assign word_advances = advances_of(word.swept, word.y, word.stamp, word.offset[28:18]);

  // the release point depends on the set, the table and way and the lane, so
  // that slots used in turn, the ways of one set and the same slot of every
  // lane fall due for their release sweeps apart
  assign release_spread = op_slot[7:2] ^ {op_slot[1:0], op_slot[9:8], 2'b00};
  assign release_at = RELEASE_SWEEP_AT - {3'd0, release_spread, 2'(LANE)};
  assign idle_limit = word.blocked ? block_hold : idle_timeout;
  assign idle_expired = tick_now - word.tick > idle_limit;

  // While a slot is held, tick bits 10:0 hold the clock count at which its
  // newest closing entry was pushed, so an older entry of the slot is dropped.
  // An entry is dropped as well while a frame of the slot is between its
  // lookup and its end, because that frame's end pushes the slot again if it
  // stays held.
  assign close_due = word.state == SLOT_HELD && word.tick[10:0] == op_hold && !(ctx_valid && ctx_slot == op_slot);

  always_comb begin
    slot_word_t released;
    released = word;
    if (word_advances >= release_at) begin
      released.state = SLOT_HELD;
      released.sweep = sweep_free ? SWEEP_RELEASE : SWEEP_DUE;
    end else begin
      released.state = SLOT_FREE;
      released.y = word_advances;
      released.sweep = SWEEP_NONE;
      released.swept = 1'b0;
      released.blocked = 1'b0;
      released.flagged = 1'b0;
    end

    update = word;
    update_write = 1'b0;
    update_repush = 1'b0;
    update_live_sweep = 1'b0;
    case (op)
      OP_BLOCK: begin
        update.blocked = 1'b1;
        update_write = word.state != SLOT_FREE;
      end
      OP_FLAG: begin
        update.flagged = 1'b1;
        update_write = word.state != SLOT_FREE;
      end
      OP_DONE: begin
        if (word.sweep == SWEEP_LIVE) begin
          update.y = word_start + SWEEP_ADVANCE;
          update.swept = 1'b1;
          update.sweep = SWEEP_NONE;
          update_write = 1'b1;
        end else if (word.sweep == SWEEP_RELEASE) begin
          update.state = SLOT_FREE;
          update.y = '0;
          update.sweep = SWEEP_NONE;
          update.swept = 1'b0;
          update.blocked = 1'b0;
          update.flagged = 1'b0;
          update_write = 1'b1;
        end
      end
      OP_CLOSE: begin
        if (close_due && word.sweep == SWEEP_NONE) begin
          if (op_restore && word.blocked) begin
            update.state = SLOT_LIVE;
            update.tick = tick_now;
          end else begin
            update = released;
          end
          update_write = 1'b1;
        end else if (close_due && word.sweep == SWEEP_LIVE) begin
          update.tick[10:0] = now_count;
          update_write = 1'b1;
          update_repush = 1'b1;
        end
      end
      OP_SCAN: begin
        if (word.state == SLOT_LIVE && word.sweep != SWEEP_LIVE && idle_expired) begin
          update = released;
          update_write = 1'b1;
        end else if (word.state == SLOT_HELD && word.sweep == SWEEP_DUE && sweep_free) begin
          update.sweep = SWEEP_RELEASE;
          update_write = 1'b1;
        end
      end
      OP_DUE: begin
        if (word.state == SLOT_HELD && word.sweep == SWEEP_DUE && sweep_free) begin
          update.sweep = SWEEP_RELEASE;
          update_write = 1'b1;
        end
      end
      OP_TAKE: begin
        update = '0;
        update.tag = tag_of(ctx_hash, best_table);
        update.state = SLOT_LIVE;
        update.stamp = free_stamp[best_table] + 11'd1;
        update.y = free_y[best_table] + 11'd1;
        update.tick = tick_now;
        update_write = 1'b1;
      end
      OP_END: begin
        update.offset = end_offset;
        update.stamp = word.stamp + {10'd0, end_cross};
        update.tick = tick_now;
        // a live sweep that finds another sweep out waits for a later frame
        if (word.sweep == SWEEP_NONE && update.stamp - end_first >= LIVE_SWEEP_AT && sweep_free) begin
          update.sweep = SWEEP_LIVE;
          update_live_sweep = 1'b1;
        end
        if (ctx_one_frame || (!word.blocked && (end_fin || word.state == SLOT_HELD))) begin
          update.state = SLOT_HELD;
          update.tick[10:0] = now_count;
        end else begin
          update.state = SLOT_LIVE;
        end
        update_write = 1'b1;
      end
      default: ;
    endcase
    update_sweep = update_write && update.sweep == SWEEP_RELEASE && word.sweep != SWEEP_RELEASE;
    update_due = update_write && update.sweep == SWEEP_DUE && word.sweep != SWEEP_DUE;
  end

  logic [31:0] next_seq;
  logic        lookup_live;
  logic        apply_write, apply_sweep, apply_due, apply_repush;
  logic [10:0] apply_stamp;
  logic [9:0]  hit_slot, take_slot;
  logic        take_ok;

  assign hit_slot = {hit_index[3:2], set_of(ctx_hash, hit_index[3:2]), hit_index[1:0]};
  assign take_slot = {best_table, set_of(ctx_hash, best_table), free_way[best_table]};
  assign take_ok = lookup_live && !hit && best_count != 3'd0;

  // the next frame of the flow carries min(31, offset) bytes when it has any
  // of its own, and its marker then starts at the first of them
  logic carry_full;
  assign carry_full = hit_offset >= 32'd31;
  assign item_seq = ctx_seq[15:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= ST_IDLE;
      clear_req <= 1'b0;
      clear_index <= '0;
      clearing <= 1'b1;
      ram_we <= 1'b0;
      ram_addr <= '0;
      ram_wdata <= '0;
      read_request <= 1'b0;
      read_request_index <= '0;
      op <= OP_LOOKUP;
      op_slot <= '0;
      op_restore <= 1'b0;
      op_hold <= '0;
      event_mask <= '0;
      for (int i = 0; i < 3; i++) event_slot[i] <= '0;
      scan_pending <= 1'b0;
      scan_index <= '0;
      awaiting_end <= 1'b0;
      lookup_declined <= 1'b0;
      ctx_valid <= 1'b0;
      ctx_chained <= 1'b0;
      ctx_no_slot <= 1'b0;
      ctx_one_frame <= 1'b0;
      ctx_dropped <= 1'b0;
      ctx_slot <= '0;
      ctx_hash <= '0;
      ctx_seq <= '0;
      next_seq <= '0;
      lookup_live <= 1'b0;
      read_count <= '0;
      hit <= 1'b0;
      hit_index <= '0;
      hit_swept <= 1'b0;
      hit_stamp <= '0;
      hit_y <= '0;
      hit_offset <= '0;
      free_seen <= '0;
      for (int i = 0; i < 4; i++) begin
        free_count[i] <= '0;
        free_way[i] <= '0;
        free_stamp[i] <= '0;
        free_y[i] <= '0;
      end
      end_len <= '0;
      end_bytes <= '0;
      end_fin <= 1'b0;
      end_stat <= '0;
      end_offset <= '0;
      end_cross <= 1'b0;
      end_first <= '0;
      end_blocked <= 1'b0;
      end_flagged <= 1'b0;
      info_has_slot <= 1'b0;
      item_valid <= 1'b0;
      item_sweep <= 1'b0;
      item_slot <= '0;
      item_stamp <= '0;
      item_start <= '0;
      item_offset <= '0;
      item_flag <= 1'b0;
      item_fresh <= 1'b0;
      item_one_frame <= 1'b0;
      item_serial <= '0;
      item_carry <= '0;
      item_carry_offset <= '0;
      item_carry_stamp <= '0;
      info_valid <= 1'b0;
      info <= '0;
      closing_push <= 1'b0;
      closing_in <= '0;
      due_push <= 1'b0;
      due_in <= '0;
      sweep_out <= 1'b0;
      apply_write <= 1'b0;
      apply_sweep <= 1'b0;
      apply_due <= 1'b0;
      apply_repush <= 1'b0;
      apply_stamp <= '0;
    end else begin
      ram_we <= 1'b0;
      ram_wdata <= update;
      read_request <= 1'b0;
      closing_push <= 1'b0;
      due_push <= 1'b0;
      if (done_valid) sweep_out <= 1'b0;
      if (item_ready) item_valid <= 1'b0;
      if (info_ready) info_valid <= 1'b0;

      if (active && !scan_active) clear_req <= 1'b1;

      if (tick_pulse) begin
        scan_pending <= 1'b1;
        scan_index <= '0;
      end

      // events behind the frame end's read
      end_blocked <= block_at_end || (end_blocked && !start_end);
      end_flagged <= flag_at_end || (end_flagged && !start_end);
      if (info_valid && info_has_slot) begin
        if (block_at_info) info.blocked <= 1'b1;
        if (flag_at_info) info.flagged <= 1'b1;
      end

      // lookup results, three cycles after their read requests
      if (read_valid[1] && op == OP_LOOKUP) begin
        if (eval_match && !hit) begin
          hit <= 1'b1;
          hit_index <= read_index[1];
          hit_swept <= word.swept;
          hit_stamp <= word.stamp;
          hit_y <= word.y;
          hit_offset <= word.offset;
        end
        if (eval_free) begin
          free_count[eval_table] <= free_count[eval_table] + 3'd1;
          if (!free_seen[eval_table]) begin
            free_seen[eval_table] <= 1'b1;
            free_way[eval_table] <= read_index[1][1:0];
            free_stamp[eval_table] <= word.stamp;
            free_y[eval_table] <= word.y;
          end
        end
      end

      case (state)
        ST_IDLE: begin
          if (clear_req) begin
            clear_req <= 1'b0;
            ctx_valid <= 1'b0;
            scan_pending <= 1'b0;
          end else if (start_end) begin
            end_len <= (end_start < end_stop) ? end_stop - end_start : 11'd0;
            end_fin <= end_fin_rst;
            end_bytes <= end_length;
            end_stat <= end_status;
            op <= OP_END;
            op_slot <= ctx_slot;
            if (ctx_valid) begin
              ram_addr <= ctx_slot;
              read_request <= 1'b1;
              state <= ST_WAIT;
            end else begin
              state <= ST_END_STAMP;
            end
          end else if (start_lookup) begin
            ctx_hash <= lookup_one_frame ? {16'hffff, 14'd0, 2'(LANE), next_seq} : lookup_hash;
            ctx_one_frame <= lookup_one_frame;
            ctx_dropped <= lookup_dropped;
            ctx_seq <= next_seq;
            next_seq <= next_seq + 32'd1;
            op <= OP_LOOKUP;
            hit <= 1'b0;
            free_seen <= '0;
            for (int i = 0; i < 4; i++) free_count[i] <= '0;
            read_count <= '0;
            lookup_live <= active && !clearing && !lookup_decline;
            lookup_declined <= active && !clearing && lookup_decline;
            awaiting_end <= 1'b1;
            if (lookup_reads) state <= ST_LOOKUP_READ;
            else state <= ST_LOOKUP_CHOOSE;
          end else if (event_valid && !clearing) begin
            event_mask <= {event_head[10], event_head[21], event_head[32]};
            event_slot[0] <= event_head[31:22];
            event_slot[1] <= event_head[20:11];
            event_slot[2] <= event_head[9:0];
            state <= ST_EVENT;
          end else if (start_close) begin
            op <= OP_CLOSE;
            op_slot <= closing_head[20:11];
            op_restore <= closing_head[21];
            op_hold <= closing_head[10:0];
            ram_addr <= closing_head[20:11];
            read_request <= 1'b1;
            state <= ST_WAIT;
          end else if (start_due) begin
            op <= OP_DUE;
            op_slot <= due_head;
            ram_addr <= due_head;
            read_request <= 1'b1;
            state <= ST_WAIT;
          end else if (start_scan) begin
            scan_index <= scan_index + 10'd1;
            if (scan_index == 10'd1023) scan_pending <= 1'b0;
            if (!(ctx_valid && ctx_slot == scan_index)) begin
              op <= OP_SCAN;
              op_slot <= scan_index;
              ram_addr <= scan_index;
              read_request <= 1'b1;
              state <= ST_WAIT;
            end
          end
        end

        ST_EVENT: begin
          if (event_mask == 3'b000) begin
            state <= ST_IDLE;
          end else begin
            logic [1:0] k;
            k = event_mask[0] ? 2'd0 : event_mask[1] ? 2'd1 : 2'd2;
            event_mask[k] <= 1'b0;
            if (k == 2'd0) op <= OP_BLOCK;
            else if (k == 2'd1) op <= OP_FLAG;
            else op <= OP_DONE;
            op_slot <= event_slot[k];
            ram_addr <= event_slot[k];
            read_request <= 1'b1;
            state <= ST_WAIT;
          end
        end

        ST_WAIT: begin
          if (read_valid[1]) begin
            end_first <= word_start;
            end_offset <= word.offset + {21'd0, end_len};
            end_cross <= ({1'b0, word.offset[17:0]} + {8'd0, end_len}) >= 19'h40000;
            if (op == OP_END) state <= ST_END_STAMP;
            else state <= ST_APPLY;
            apply_write <= update_write;
            apply_sweep <= update_sweep;
            apply_due <= update_due;
            apply_repush <= update_repush;
            apply_stamp <= update.stamp;
          end
        end

        // the frame end needs a second step for the new stamp
        ST_END_STAMP: begin
          apply_write <= ctx_valid;
          apply_sweep <= ctx_valid && update_live_sweep;
          apply_due <= 1'b0;
          apply_repush <= ctx_valid && update.state == SLOT_HELD;
          apply_stamp <= update.stamp;
          state <= ST_APPLY;
        end

        // the word to write is in ram_wdata
        ST_APPLY: begin
          ram_we <= apply_write;
          if (apply_sweep) begin
            sweep_out <= 1'b1;
            item_valid <= 1'b1;
            item_sweep <= 1'b1;
            item_slot <= op_slot;
            item_stamp <= apply_stamp;
            item_start <= (op == OP_END) ? end_first : apply_stamp;
            item_flag <= op == OP_END;
            item_fresh <= 1'b0;
            item_one_frame <= 1'b0;
          end
          if (apply_due) begin
            due_push <= 1'b1;
            due_in <= op_slot;
          end
          if (apply_repush) begin
            closing_push <= 1'b1;
            closing_in <= {op == OP_END ? !ctx_one_frame : op_restore, op_slot, now_count};
          end
          if (op == OP_END) begin
            info_valid <= 1'b1;
            info.slot <= ctx_slot;
            info.seq <= ctx_seq;
            info.flow_hash <= ctx_hash;
            info.length <= end_bytes;
            info.chained <= ctx_chained;
            info.one_frame <= ctx_one_frame;
            info.no_slot <= ctx_no_slot;
            info.dropped <= ctx_dropped;
            info.blocked <= ctx_valid && (word.blocked || end_blocked || block_at_end);
            info.flagged <= ctx_valid && (word.flagged || end_flagged || flag_at_end);
            info_has_slot <= ctx_valid;
            {info.fcs_bad, info.runt, info.oversize, info.truncated} <= end_stat;
            ctx_valid <= 1'b0;
            awaiting_end <= 1'b0;
            state <= ST_IDLE;
          end else if (event_mask != 3'b000) begin
            state <= ST_EVENT;
          end else begin
            state <= ST_IDLE;
          end
        end

        ST_LOOKUP_READ: begin
          ram_addr <= {read_count[3:2], set_of(ctx_hash, read_count[3:2]), read_count[1:0]};
          read_request <= 1'b1;
          read_request_index <= read_count;
          read_count <= read_count + 4'd1;
          if (read_count == 4'd15) state <= ST_LOOKUP_WAIT;
        end

        ST_LOOKUP_WAIT: begin
          if (read_valid[1] && read_index[1] == 4'd15) begin
            op <= OP_TAKE;
            state <= ST_LOOKUP_CHOOSE;
          end
        end

        ST_LOOKUP_CHOOSE: begin
          item_valid <= 1'b1;
          item_sweep <= 1'b0;
          item_slot <= '0;
          item_stamp <= '0;
          item_start <= '0;
          item_offset <= '0;
          item_flag <= 1'b0;
          item_fresh <= 1'b0;
          item_one_frame <= ctx_one_frame;
          item_serial <= '0;
          item_carry <= '0;
          item_carry_offset <= '0;
          item_carry_stamp <= '0;
          ctx_valid <= 1'b0;
          ctx_chained <= 1'b0;
          ctx_no_slot <= lookup_live || lookup_declined;
          ctx_slot <= '0;
          if (lookup_live && hit) begin
            ctx_valid <= 1'b1;
            ctx_chained <= 1'b1;
            ctx_no_slot <= 1'b0;
            ctx_slot <= hit_slot;
            item_slot <= hit_slot;
            item_stamp <= hit_stamp;
            item_start <= start_stamp_of(hit_swept, hit_y, hit_stamp, hit_offset[28:18]);
            item_offset <= hit_offset;
            item_flag <= 1'b1;
            item_serial <= 3'(hit_stamp - hit_offset[28:18]);
            item_carry <= carry_full ? 5'd31 : hit_offset[4:0];
            item_carry_offset <= carry_full ? hit_offset - 32'd31 : 32'd0;
            item_carry_stamp <= hit_stamp - {10'd0, carry_full && hit_offset[17:0] < 18'd31};
          end else if (take_ok) begin
            ctx_valid <= 1'b1;
            ctx_chained <= 1'b1;
            ctx_no_slot <= 1'b0;
            ctx_slot <= take_slot;
            ram_we <= 1'b1;
            ram_addr <= take_slot;
            item_slot <= take_slot;
            item_stamp <= update.stamp;
            item_start <= update.stamp;
            item_flag <= 1'b1;
            item_fresh <= 1'b1;
            item_serial <= update.stamp[2:0];
            item_carry_stamp <= update.stamp;
          end

          // a refused lookup whose flow holds a slot flags it at once, as an
          // event of its own
          if (lookup_declined && hit) begin
            event_mask <= 3'b010;
            event_slot[1] <= hit_slot;
            state <= ST_EVENT;
          end else begin
            state <= ST_IDLE;
          end
        end

        default: state <= ST_IDLE;
      endcase

      // the background clear owns the write port, which no operation
      // started while it runs needs
      if (start_clear) begin
        clearing <= 1'b1;
        clear_index <= '0;
        sweep_out <= 1'b0;
      end else if (clearing) begin
        ram_we <= 1'b1;
        ram_addr <= clear_index;
        ram_wdata <= '0;
        clear_index <= clear_index + 10'd1;
        if (clear_index == 10'd1023) clearing <= 1'b0;
      end
    end

endmodule
