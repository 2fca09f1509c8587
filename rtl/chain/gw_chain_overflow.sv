module gw_chain_overflow #(
  parameter int READ_LATENCY = 6
) (
  input  logic        clk,
  input  logic        rst,

  // the hit held in C1
  input  logic        request,
  input  logic [1:0]  lane,
  input  logic [9:0]  slot,
  input  logic [10:0] sig,
  input  logic [2:0]  serial,
  input  logic [3:0]  frag,
  input  logic        last,
  input  logic [11:0] chain,
  input  logic [18:0] start_offset,
  input  logic [18:0] end_offset,
  input  logic [10:0] stamp,
  input  logic [10:0] end_stamp,
  input  logic [10:0] start_stamp,
  input  logic [10:0] window_end,
  input  logic        window_wrap,
  // the op's stash set, and whether it has a way the key can take
  input  logic [8:0]  set_index,
  input  logic [102:0] set,
  input  logic        room,
  input  logic        room_way,
  output logic        hold,
  output logic        done,
  output logic        match,
  output logic        lost,

  // a found key moves into its set: the held op takes the engine's state and
  // the rule's inputs into C2 and writes way promote_way, flipping the
  // replacement bit when it takes another key's way
  output logic        promote,
  output logic        promote_way,
  output logic        flip,
  output logic [33:0] found_state,
  output logic [32:0] gap_next,
  output logic [32:0] gap_after,
  output logic [8:0]  facts,

  // the last stash access of a sweep in C1, which passes the region when its
  // slot's bit is set and otherwise waits behind the sweeps that do
  input  logic        scan_request,
  input  logic        scan_pass,
  input  logic        live,
  output logic        scan_pending,
  output logic        sweep_done,
  output logic [1:0]  sweep_done_lane,
  output logic [9:0]  sweep_done_slot,
  output logic        sweep_done_live,
  output logic        busy,

  // gap table port B, a cycle from address to word
  output logic        gap_read,
  output logic [11:0] gap_entry,
  input  logic [35:0] gap_word,

  // overflow bits, read for the op in L2 while the engine is idle
  input  logic [11:0] bit_address,
  output logic        bit_value,
  input  logic        bit_clear,
  input  logic [9:0]  bit_clear_word,

  // SRAM, ahead of the scheduler
  input  logic        bus_wrote,
  output logic        pause,
  output logic        issue_valid,
  output logic        issue_write,
  output logic [19:0] issue_address,
  output logic [35:0] issue_data,
  input  logic [35:0] read_data
);

  typedef struct packed {
    logic [3:0]  progress;
    logic [10:0] stamp;
    logic [18:0] finish;
  } state_t;

  typedef struct packed {
    logic        unbounded;
    logic [15:0] max;
    logic [15:0] min;
  } gap_t;

  typedef enum logic [4:0] {
    IDLE, READ, ARRIVE, SERIAL, PICK, GAP, FACTS, RULE, WRITE, DONE,
    SCAN_KEY, SCAN_KEY_WAIT, SCAN_STATE, SCAN_STATE_WAIT, SCAN_DECIDE, SCAN_RULE, SCAN_WRITE, PUSH_READ, PUSH
  } phase_e;

  typedef struct packed {
    logic [1:0]  lane;
    logic [9:0]  slot;
    logic [10:0] stamp;
    logic [10:0] start_stamp;
    logic [10:0] window_end;
    logic        window_wrap;
    logic        live;
    logic        pass;
  } scan_t;

  phase_e phase;
  logic [2:0] count;

  // the held op
  logic [1:0]  op_lane;
  logic [9:0]  op_slot;
  logic [10:0] op_sig;
  logic [2:0]  op_serial;
  logic [3:0]  op_frag;
  logic        op_last;
  logic [11:0] op_chain, op_base;
  logic [18:0] op_start, op_end;
  logic [10:0] op_stamp, op_end_stamp, op_start_stamp, op_window_end;
  logic        op_window_wrap;
  logic        op_room, op_room_way;
  logic [8:0]  op_set;

  // the way that a swap takes, named by the replacement bit, and its key
  logic [50:0] victim_way;
  logic [1:0]  victim_lane;
  logic [9:0]  victim_slot;
  logic [10:0] victim_sig;
  logic [2:0]  victim_serial;
  logic        victim, victim_free, replace;
  logic [1:0]  victim_place;
  logic [16:0] own_row, victim_row;

  assign victim_lane = victim_way[50:49];
  assign victim_slot = victim_way[48:39];
  assign victim_serial = victim_way[36:34];
  assign victim_sig = {victim_way[38:37], op_set ^ {victim_lane, victim_slot[6:0]}};

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic belongs(input state_t state, input logic [10:0] first, input logic [10:0] last_stamp,
                                   input logic wrap);
    logic after_start, before_end;
    after_start = state.stamp >= first;
    before_end = state.stamp <= last_stamp;
    return state.progress != 4'd0 && (wrap ? after_start || before_end : after_start && before_end);
  endfunction

  function automatic state_t word_state(input logic [35:0] word);
    return {word[35:32], word[29:19], word[18:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic start, serving, scanning, pushing, scan_full;

  assign start = phase == IDLE && request;
  assign serving = phase == READ || phase == ARRIVE || phase == SERIAL || phase == PICK || phase == GAP
                || phase == FACTS || phase == RULE || phase == WRITE;
  assign scanning = phase == SCAN_KEY || phase == SCAN_KEY_WAIT || phase == SCAN_STATE || phase == SCAN_STATE_WAIT
                 || phase == SCAN_DECIDE || phase == SCAN_RULE || phase == SCAN_WRITE;
  assign pushing = phase == PUSH_READ || phase == PUSH;
  // a hit waits in C1 for the scan step under way, and a sweep for room in
  // the scan queue
  assign hold = start || serving || pushing || (request && scanning) || (scan_request && scan_full);

  always_ff @(posedge clk)
    if (start) begin
      op_lane <= lane;
      op_slot <= slot;
      op_sig <= sig;
      op_serial <= serial;
      op_frag <= frag;
      op_last <= last;
      op_chain <= chain;
      op_base <= chain - 12'(frag);
      op_start <= start_offset;
      op_end <= end_offset;
      op_stamp <= stamp;
      op_end_stamp <= end_stamp;
      op_start_stamp <= start_stamp;
      op_window_end <= window_end;
      op_window_wrap <= window_wrap;
      op_room <= room;
      op_room_way <= room_way;
      replace <= set[102];
      victim_way <= set[102] ? set[101:51] : set[50:0];
      op_set <= set_index;
    end

  // bucket and its first word
  logic [7:0]  bucket;
  logic [19:0] base;

  logic [1:0]  key_lane;
  logic [9:0]  bucket_slot;
  logic [10:0] bucket_sig;

  assign key_lane = victim ? victim_lane : op_lane;
  assign bucket_slot = victim ? victim_slot : op_slot;
  assign bucket_sig = victim ? victim_sig : op_sig;
  assign bucket = bucket_sig[7:0] ^ bucket_slot[7:0] ^ {bucket_slot[9:8], bucket_sig[10:8], 3'b000};
  assign base = {key_lane, 7'h7f, bucket, 3'b000};

  // the SRAM applies a write issued in c at its edge c + 5 and registers a
  // read issued in c + 3 at c + 6, so the engine reads no earlier than three
  // clocks after its last write and needs no table of its own words
  logic [1:0] since_write;
  logic       quiet, issued;

  assign quiet = since_write >= 2'd2 && !bus_wrote;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      since_write <= 2'd3;
      issued <= 1'b0;
    end else begin
      issued <= issue_valid;
      if (issue_valid && issue_write) since_write <= '0;
      else if (since_write != 2'd3) since_write <= since_write + 1'b1;
    end

  // bucket words as they return
  logic [READ_LATENCY-1:0] arrive_valid;
  logic [2:0]  arrive_word [READ_LATENCY];
  logic [35:0] words [8];
  logic        reading;

  logic        scan_reading, scan_writing, scan_paced;
  logic [35:0] scan_data;

  assign reading = phase == READ && (count != 3'd0 || quiet);
  assign scan_reading = (phase == SCAN_KEY || phase == SCAN_STATE) && quiet && scan_paced;

  always_ff @(posedge clk or posedge rst)
    if (rst) arrive_valid <= '0;
    else arrive_valid <= {arrive_valid[READ_LATENCY-2:0], reading || scan_reading};

  // rule 1 is tested on each state word as it arrives, so that one test
  // serves the four entries
  logic [3:0] current;

  always_ff @(posedge clk) begin
    arrive_word[0] <= count;
    for (int i = 1; i < READ_LATENCY; i++) arrive_word[i] <= arrive_word[i-1];
    if (arrive_valid[READ_LATENCY-1] && (phase == READ || phase == ARRIVE)) begin
      words[arrive_word[READ_LATENCY-1]] <= read_data;
      if (arrive_word[READ_LATENCY-1][0])
        current[arrive_word[READ_LATENCY-1][2:1]] <= belongs(word_state(read_data), op_start_stamp, op_window_end,
                                                            op_window_wrap);
    end
    if (arrive_valid[READ_LATENCY-1]) scan_data <= read_data;
  end

  // current serial of the slot named by each key word
  logic [2:0] serials [4];
  logic [9:0] key_slot [4];
  logic [2:0] key_serial [4];
  logic [10:0] key_sig [4];
  state_t     entry_state [4];
  logic [3:0] entry_progress [4];

  for (genvar i = 0; i < 4; i++) begin : entries
    assign key_slot[i] = words[2*i][9:0];
    assign key_sig[i] = words[2*i][20:10];
    assign key_serial[i] = words[2*i][23:21];
    assign entry_state[i] = word_state(words[2*i+1]);
    assign entry_progress[i] = words[2*i+1][35:32];
  end

  always_ff @(posedge clk)
    if (phase == SERIAL && count != 3'd0) serials[2'(count - 3'd1)] <= gap_word[35:33];

  // the key, or else the first free entry
  logic       found, free;
  logic [1:0] place;
  state_t     state;

  // the key's own bucket first, and then, for a found key whose set has no
  // free way, the bucket of the key in the way it would take. that key's flow
  // start is not at hand, so its serial stands in for rule 1 in its own slot.
  logic [3:0] holds, spare;

  always_comb
    for (int i = 0; i < 4; i++) begin
      logic own;
      own = key_slot[i] == op_slot;
      holds[i] = own && key_sig[i] == op_sig && current[i];
      spare[i] = entry_progress[i] == 4'd0 || (own && !current[i]) || (!own && key_serial[i] != serials[i]);
    end

  always_ff @(posedge clk)
    if (phase == PICK && !victim) begin
      found <= holds != 4'd0;
      free <= spare != 4'd0;
      place <= holds[0] ? 2'd0 : holds[1] ? 2'd1 : holds[2] ? 2'd2 : holds[3] ? 2'd3
             : spare[0] ? 2'd0 : spare[1] ? 2'd1 : spare[2] ? 2'd2 : 2'd3;
      state <= holds[0] ? entry_state[0] : holds[1] ? entry_state[1] : holds[2] ? entry_state[2]
             : holds[3] ? entry_state[3] : '0;
      own_row <= base[19:3];
    end else if (phase == PICK) begin
      logic [3:0] taken;
      for (int i = 0; i < 4; i++)
        taken[i] = entry_progress[i] == 4'd0
                || (key_slot[i] == victim_slot ? key_serial[i] != victim_serial : key_serial[i] != serials[i]);
      victim_free <= taken != 4'd0;
      victim_place <= taken[0] ? 2'd0 : taken[1] ? 2'd1 : taken[2] ? 2'd2 : 2'd3;
      victim_row <= base[19:3];
    end else if (start)
      victim_free <= 1'b0;

  // gaps as the pipeline reads them: A is g_p, or g_j when p = j + 1, and B
  // is g_(j+1)
  gap_t gap_a, gap_b;
  logic [11:0] gap_own;

  assign gap_own = 5'(state.progress) == 5'(op_frag) + 5'd1 ? op_chain : op_base + 12'(state.progress);

  always_ff @(posedge clk) begin
    if (phase == GAP && count == 3'd1) gap_a <= gap_word[32:0];
    if (phase == GAP && count == 3'd2) gap_b <= gap_word[32:0];
  end

  always_comb begin
    gap_read = 1'b0;
    gap_entry = op_chain + 12'd1;
    if (phase == SERIAL && count != 3'd4) begin
      gap_read = 1'b1;
      gap_entry = {key_lane, key_slot[count[1:0]]};
    end else if (phase == GAP && count == 3'd0) begin
      gap_read = 1'b1;
      gap_entry = gap_own;
    end else if (phase == GAP && count == 3'd1)
      gap_read = 1'b1;
  end

  // the chaining rule, split as in C1 and C2
  logic        negative, far, min_met, max_met, next_passed, next_open, next_unbounded;
  logic        own_unbounded, at_frag, after_frag;

  always_ff @(posedge clk)
    if (phase == FACTS) begin
      logic [10:0] behind;
      logic [18:0] distance;
      logic after;
      behind = op_stamp - state.stamp;
      distance = op_start - state.finish;
      after = 5'(state.progress) == 5'(op_frag) + 5'd1;
      after_frag <= after;
      negative <= behind == 11'h7ff || (behind == 11'd0 && distance[18]);
      far <= !behind[10] && behind[9:1] != 9'd0;
      min_met <= distance >= 19'(gap_a.min);
      max_met <= !(distance > 19'(gap_a.max));
      next_passed <= after ? distance > 19'(gap_b.max) : distance > 19'(gap_a.max);
      next_open <= (after ? gap_b.min : gap_a.min) == 16'd0;
      next_unbounded <= after ? gap_b.unbounded : gap_a.unbounded;
      own_unbounded <= gap_a.unbounded;
      at_frag <= state.progress == op_frag;
    end

  logic changed, complete;
  logic [3:0] progress;

  always_ff @(posedge clk)
    if (phase == RULE) begin
      logic own_min, own_max, own_holds, next_expired, advance, renew, restart;
      own_min = !negative && (far || min_met);
      own_max = !negative && !far && max_met;
      own_holds = own_min && (own_unbounded || own_max);
      next_expired = !next_unbounded && !negative && (far || next_passed);
      advance = at_frag && (op_frag == 4'd0 || own_holds);
      renew = !advance && state.progress != 4'd0 && after_frag && (op_frag == 4'd0 || own_unbounded)
           && !op_last && (next_open || next_expired);
      restart = !advance && !renew && op_frag == 4'd0 && state.progress >= 4'd2 && !op_last && next_expired;
      changed <= (advance && !op_last) || renew || restart;
      complete <= advance && op_last;
      progress <= restart ? 4'd1 : advance ? op_frag + 4'd1 : state.progress;
    end

  // sweeps waiting for a pass over the region, in the order they came
  scan_t      scans [4];
  logic [2:0] scan_write_at, scan_read_at, scan_next;
  logic       scan_push, scan_pop;
  scan_t      scan, scan_in;

  assign scan_in = {lane, slot, stamp, start_stamp, window_end, window_wrap, live, scan_pass};
  assign scan_full = scan_write_at - scan_read_at == 3'd4;
  assign scan_pending = scan_write_at != scan_read_at;
  assign scan_push = scan_request && !hold;
  assign scan_pop = phase == PUSH;
  assign scan_next = scan_read_at + 3'(scan_pop);

  // the head is kept in a register, loaded from the queue as it moves on, or
  // from the sweep coming in when the queue is empty
  always_ff @(posedge clk) begin
    if (scan_push) scans[scan_write_at[1:0]] <= scan_in;
    scan <= scan_push && scan_write_at == scan_next ? scan_in : scans[scan_next[1:0]];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scan_write_at <= '0;
      scan_read_at <= '0;
    end else begin
      if (scan_push) scan_write_at <= scan_write_at + 1'b1;
      if (scan_pop) scan_read_at <= scan_read_at + 1'b1;
    end

  // the pass visits the 1,024 entries of the lane's region in turn, one SRAM
  // word per eight clocks, and reads the state word only for a key of the
  // swept slot. each entry is finished before a hit is served.
  logic [9:0] scan_entry;
  logic [2:0] scan_pace;
  logic       scan_own, scan_last, scan_change;
  state_t     scan_state;
  logic [35:0] scan_word;

  assign scan_paced = scan_pace == 3'd0;
  assign scan_last = scan_entry == 10'h3ff;
  assign scan_state = word_state(scan_data);

  always_ff @(posedge clk or posedge rst)
    if (rst) scan_pace <= '0;
    else if (scan_reading) scan_pace <= 3'd7;
    else if (scan_pace != 3'd0) scan_pace <= scan_pace - 1'b1;

  assign scan_own = read_data[9:0] == scan.slot;

  // a release clears every entry of the slot, and a live sweep those of
  // other flows, and brings a far entry to S0 - 3, as it does with words
  logic [10:0] scan_behind, scan_far_stamp;
  logic        scan_current;

  always_ff @(posedge clk)
    if (phase == SCAN_DECIDE) begin
      scan_behind <= scan.stamp - scan_state.stamp;
      scan_current <= belongs(scan_state, scan.start_stamp, scan.window_end, scan.window_wrap);
      scan_far_stamp <= scan.stamp - 11'd3;
    end

  always_ff @(posedge clk)
    if (phase == SCAN_RULE) begin
      logic clear;
      clear = !scan.live || (!scan_behind[10] && scan_behind != 11'd0 && !scan_current);
      scan_change <= scan_state.progress != 4'd0 && (clear || (!scan_behind[10] && scan_behind[9:2] != 8'd0));
      scan_word <= clear ? '0 : {scan_data[35:30], scan_far_stamp, scan_data[18:0]};
    end

  assign scan_writing = phase == SCAN_WRITE && scan_change;

  // writes: the key word of a new entry, then the state word. a moved key
  // leaves its entry empty, and a key that it pushes out of the set takes a
  // free entry of its own bucket.
  logic write_key, write_state, write_empty, swap, write_victim_key, write_victim_state;

  assign promote = found && (op_room || victim_free);
  assign swap = found && !op_room && victim_free;
  assign write_key = phase == WRITE && count == 3'd0 && !promote && changed && !found && free;
  assign write_state = phase == WRITE && count == 3'd1 && !promote && changed && (found || free);
  assign write_victim_key = phase == WRITE && count == 3'd0 && swap;
  assign write_victim_state = phase == WRITE && count == 3'd1 && swap;
  assign write_empty = phase == WRITE && count == 3'd2 && promote;

  logic [19:0] scan_address;
  assign scan_address = {scan.lane, 7'h7f, scan_entry, phase != SCAN_KEY};

  logic victim_write, own_write;
  assign victim_write = write_victim_key || write_victim_state;
  assign own_write = write_key || write_state || write_empty;

  always_comb begin
    issue_valid = reading || own_write || victim_write || scan_reading || scan_writing;
    issue_write = own_write || victim_write || scan_writing;
    issue_address = reading ? base + 20'(count) : {own_row, place, !write_key};
    issue_data = write_key ? {12'd0, op_serial, op_sig, op_slot}
               : write_empty ? '0 : {progress, op_sig[1:0], op_end_stamp, op_end};
    if (victim_write) begin
      issue_address = {victim_row, victim_place, write_victim_state};
      issue_data = write_victim_key ? {12'd0, victim_serial, victim_sig, victim_slot}
                 : {victim_way[33:30], victim_sig[1:0], victim_way[29:0]};
    end
    if (scan_reading || scan_writing) begin
      issue_address = scan_address;
      issue_data = scan_word;
    end
  end

  // the scheduler waits while the engine has the bus and a cycle after each
  // engine access, and in the cycle before the engine's writes, because the
  // bus needs an idle cycle between a read and a write in either order
  assign pause = phase == READ || phase == RULE || phase == WRITE || scan_reading || phase == SCAN_RULE
              || phase == SCAN_WRITE || issued;

  // overflow bits, four to a LUT RAM word, so that one read port serves the
  // pipeline and, while it holds, the engine's read-modify-write. the port's
  // select and the engine's lane and slot are registered, to keep the phase
  // decode and the scan queue's LUT RAM out of the pipeline's read. bit_port
  // is high exactly while the engine serves or pushes.
  logic [3:0]  bit_words [1024];
  logic [3:0]  bit_word, bit_word_q;
  logic [11:0] bit_own;
  logic        bit_port;
  logic        bit_set, bit_clear_own;

  always_ff @(posedge clk)
    bit_own <= serving ? (swap ? {victim_lane, victim_slot} : {op_lane, op_slot}) : {scan.lane, scan.slot};

  always_ff @(posedge clk or posedge rst)
    if (rst) bit_port <= 1'b0;
    else bit_port <= (phase == IDLE && (request || (scan_pending && !scan.pass)))
                  || (serving && !(phase == WRITE && count == 3'd2)) || phase == PUSH_READ
                  || (phase == SCAN_KEY_WAIT && arrive_valid[READ_LATENCY-1] && !scan_own && scan_last)
                  || (phase == SCAN_WRITE && scan_last);

  assign bit_word = bit_words[bit_port ? bit_own[11:2] : bit_address[11:2]];
  assign bit_value = bit_word[bit_address[1:0]];
  assign bit_set = write_state || write_victim_state;
  assign bit_clear_own = phase == PUSH && !scan.live;

  always_ff @(posedge clk)
    bit_word_q <= bit_word;

  always_ff @(posedge clk)
    if (bit_clear) bit_words[bit_clear_word] <= '0;
    else if (bit_set) bit_words[bit_own[11:2]] <= bit_word_q | (4'd1 << bit_own[1:0]);
    else if (bit_clear_own) bit_words[bit_own[11:2]] <= bit_word_q & ~(4'd1 << bit_own[1:0]);

  assign promote_way = op_room ? op_room_way : replace;
  assign flip = swap;
  assign found_state = state;
  assign gap_next = after_frag ? gap_b : gap_a;
  assign gap_after = gap_b;
  assign facts = {negative, far, min_met, max_met, next_passed, next_open, at_frag, after_frag, own_unbounded};

  assign done = phase == DONE;
  assign match = complete;
  assign lost = changed && !found && !free;

  assign sweep_done = phase == PUSH;
  assign sweep_done_lane = scan.lane;
  assign sweep_done_slot = scan.slot;
  assign sweep_done_live = scan.live;
  assign busy = phase != IDLE || scan_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase <= IDLE;
      count <= '0;
      scan_entry <= '0;
      victim <= 1'b0;
    end else
      case (phase)
        IDLE:
          if (request) begin
            phase <= READ;
            count <= '0;
            victim <= 1'b0;
          end else if (scan_pending)
            phase <= phase_e'(scan.pass ? SCAN_KEY : PUSH_READ);
        READ: if (reading) begin
          count <= count + 1'b1;
          if (count == 3'd7) phase <= ARRIVE;
        end
        ARRIVE: if (arrive_valid[READ_LATENCY-1] && arrive_word[READ_LATENCY-1] == 3'd7) begin
          phase <= SERIAL;
          count <= '0;
        end
        SERIAL: begin
          count <= count + 1'b1;
          if (count == 3'd4) phase <= PICK;
        end
        PICK: begin
          count <= '0;
          if (!victim && holds != 4'd0 && !op_room) begin
            victim <= 1'b1;
            phase <= READ;
          end else
            phase <= GAP;
        end
        GAP: begin
          count <= count + 1'b1;
          if (count == 3'd2) phase <= FACTS;
        end
        FACTS: phase <= RULE;
        RULE: begin
          phase <= WRITE;
          count <= '0;
        end
        WRITE: begin
          count <= count + 1'b1;
          if (count == 3'd2) phase <= DONE;
        end
        SCAN_KEY: if (scan_reading) phase <= SCAN_KEY_WAIT;
        SCAN_KEY_WAIT:
          if (arrive_valid[READ_LATENCY-1]) begin
            if (scan_own) phase <= SCAN_STATE;
            else begin
              scan_entry <= scan_entry + 1'b1;
              phase <= phase_e'(scan_last ? PUSH_READ : IDLE);
            end
          end
        SCAN_STATE: if (scan_reading) phase <= SCAN_STATE_WAIT;
        SCAN_STATE_WAIT: if (arrive_valid[READ_LATENCY-1]) phase <= SCAN_DECIDE;
        SCAN_DECIDE: phase <= SCAN_RULE;
        SCAN_RULE: phase <= SCAN_WRITE;
        SCAN_WRITE: begin
          scan_entry <= scan_entry + 1'b1;
          phase <= phase_e'(scan_last ? PUSH_READ : IDLE);
        end
        PUSH_READ: phase <= PUSH;
        default: phase <= IDLE;
      endcase

endmodule
