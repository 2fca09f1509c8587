`timescale 1ns/1ps
module tb_chain #(
  parameter int CLEAR_ADDRESSES = 4096,
  parameter bit IO_CELLS = 1'b1
);

  import gw_pkg::*;

  localparam realtime PERIOD = 11.111;
  localparam int BEATS = 1 << 17;

  logic clk = 1'b0;
  logic rst = 1'b0;
  initial #0.5 rst = 1'b1;
  always #(PERIOD / 2) clk = !clk;

  logic tw_valid;
  table_write_t tw;
  logic [3:0] in_valid, in_ready, out_valid, out_ready;
  hit_beat_t [3:0] in_beat;
  result_beat_t [3:0] out_beat;
  logic clear_req, clear_done;
  logic [7:0] stat_strobe;
  logic sram_clk, sram_ce_n, sram_adv_ld, sram_we_n, sram_oe_n;
  logic [19:0] sram_addr;
  wire [35:0] sram_dq;

  gw_chain #(.UNIT(0), .CLEAR_ADDRESSES(CLEAR_ADDRESSES), .IO_CELLS(IO_CELLS)) dut (.*);

  int sram_errors, sram_reads, sram_writes;

  sram_model sram (
    .clk(sram_clk), .addr(sram_addr), .dq(sram_dq), .ce_n(sram_ce_n), .adv_ld(sram_adv_ld),
    .we_n(sram_we_n), .oe_n(sram_oe_n), .host_drive(dut.port.drive_fall), .active(!rst),
    .errors(sram_errors), .reads(sram_reads), .writes(sram_writes));

  // a shortened clear leaves the upper addresses to the SRAM model
  logic clearing_q;
  always @(posedge clk) begin
    clearing_q <= dut.clear_state == 3'd2;
    if (clearing_q && dut.clear_state != 3'd2 && CLEAR_ADDRESSES < (1 << 20))
      sram.erase_from(CLEAR_ADDRESSES);
  end

  // stimulus
  string stimulus_path, observed_path;
  int stimulus, observed;
  longint cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  logic [1:0]  beat_kind [4][BEATS];
  logic [PAYLOAD_BITS-1:0] beat_payload [4][BEATS];
  int          beat_idle [4][BEATS];
  int          queued [4];
  int          sent [4];
  int          ready_percent = 100;

  // lanes
  longint first_hit = -1, last_hit = 0;
  int hits_accepted = 0;

  for (genvar l = 0; l < 4; l++) begin : lane
    int wait_count;
    initial begin
      in_valid[l] = 1'b0;
      in_beat[l] = '0;
      wait_count = 0;
    end

    always @(posedge clk) begin
      if (in_valid[l] && in_ready[l]) begin
        if (in_beat[l].kind == HIT_HIT) begin
          if (first_hit < 0) first_hit = cycle;
          last_hit = cycle;
          hits_accepted++;
        end
        sent[l]++;
        wait_count = 0;
      end
      #0.1;
      if (sent[l] < queued[l]) begin
        if (wait_count >= beat_idle[l][sent[l]]) begin
          in_valid[l] = 1'b1;
          in_beat[l].kind = hit_kind_e'(beat_kind[l][sent[l]]);
          in_beat[l].payload = beat_payload[l][sent[l]];
        end else begin
          in_valid[l] = 1'b0;
          wait_count++;
        end
      end else
        in_valid[l] = 1'b0;
    end

    int seed;
    initial seed = 11 + l;

    always @(posedge clk) begin
      if (out_valid[l] && out_ready[l])
        $fdisplay(observed, "O %0d %0d %019x %0d", l, out_beat[l].kind, out_beat[l].payload, cycle);
      #0.1;
      out_ready[l] = ($urandom(seed) % 100) < ready_percent;
      seed = seed + 7919;
    end
  end

  // statistics
  int stat_count [8];
  int engine_ops = 0;
  always @(posedge clk)
    if (!rst && dut.engine_return) engine_ops++;
  always @(posedge clk)
    for (int i = 0; i < 8; i++)
      if (stat_strobe[i] === 1'b1) stat_count[i]++;

  // checks on the unit itself
  always @(posedge clk)
    if (!rst) begin
      if ((^{in_ready, out_valid, clear_done, stat_strobe}) === 1'bx) begin
        $display("%t unknown control output", $realtime);
        errors++;
      end
      for (int l = 0; l < 4; l++)
        if (out_valid[l] && (^out_beat[l]) === 1'bx) begin
          $display("%t unknown result on lane %0d", $realtime, l);
          errors++;
        end
      // an allocation takes a free entry
      if (dut.table_unit.allocate && dut.table_unit.valid[dut.table_unit.free_index]) begin
        $display("%t allocation of entry %0d, which is in use", $realtime, dut.table_unit.free_index);
        errors++;
      end
      // the gap entry read at L must be for the progress C finds
      if (dut.c_valid && dut.c_op.kind == 3'd0 && !dut.c_forwarded && !dut.c_engine
          && dut.c_state.progress != dut.c_predicted) begin
        $display("%t gap read for progress %0d, state has %0d", $realtime,
                 dut.c_predicted, dut.c_state.progress);
        errors++;
      end
    end

  // the gap bits as the host loaded them, and the serial of each lane and slot
  // as its last chained marker left it
  logic [32:0] gap_image [4096];
  bit          gap_known [4096];
  logic [2:0]  serial_image [4096];
  bit          serial_known [4096];

  always @(posedge clk)
    if (tw_valid && tw.table_id == TABLE_GAP && tw.addr[14:13] == 2'b00) begin
      if (tw.addr[0]) gap_image[tw.addr[12:1]][32] = tw.data[0];
      else gap_image[tw.addr[12:1]][31:0] = tw.data;
      gap_known[tw.addr[12:1]] = 1'b1;
    end

  // the next gap that C2 hands on with a state is g_p of that state
  logic [11:0] gap_base;
  assign gap_base = dut.c_op.chain - 12'(dut.c_op.frag);

  always @(posedge clk)
    if (!rst && dut.c_valid && dut.c_op.kind == 3'd0) begin
      if (dut.c_state.progress != 4'd0 && dut.gap_next !== gap_image[gap_base + 12'(dut.c_state.progress)]) begin
        $display("%t next gap %09x for progress %0d of sig %0d, g_p is %09x", $realtime, dut.gap_next,
                 dut.c_state.progress, dut.c_op.sig, gap_image[gap_base + 12'(dut.c_state.progress)]);
        errors++;
      end
      if (dut.changed && dut.gap_after !== gap_image[gap_base + 12'(dut.c_new_state.progress)]) begin
        $display("%t next gap %09x after progress %0d of sig %0d, g_p is %09x", $realtime, dut.gap_after,
                 dut.c_new_state.progress, dut.c_op.sig, gap_image[gap_base + 12'(dut.c_new_state.progress)]);
        errors++;
      end
    end

  for (genvar l = 0; l < 4; l++) begin : serials
    frame_marker_t marker;
    assign marker = in_beat[l].payload;
    always @(posedge clk)
      if (in_valid[l] && in_ready[l] && in_beat[l].kind == HIT_MARKER && marker.chained) begin
        serial_image[{2'(l), marker.slot}] = marker.serial;
        serial_known[{2'(l), marker.slot}] = 1'b1;
      end
  end

  function automatic logic [35:0] gap_word(int entry);
    logic [35:0] word;
    if (entry < 2048)
      word = {dut.gap_table.rows[0].top_column.storage[entry], dut.gap_table.rows[0].columns[2].ram.storage[entry],
              dut.gap_table.rows[0].columns[1].ram.storage[entry], dut.gap_table.rows[0].columns[0].ram.storage[entry]};
    else
      word = {dut.gap_table.rows[1].top_column.storage[entry - 2048],
              dut.gap_table.rows[1].columns[2].ram.storage[entry - 2048],
              dut.gap_table.rows[1].columns[1].ram.storage[entry - 2048],
              dut.gap_table.rows[1].columns[0].ram.storage[entry - 2048]};
    return word;
  endfunction

  task automatic check_gap_table();
    logic [35:0] word;
    for (int entry = 0; entry < 4096; entry++) begin
      word = gap_word(entry);
      if (gap_known[entry] && word[32:0] !== gap_image[entry]) begin
        $display("gap entry %0d holds %09x, loaded %09x", entry, word[32:0], gap_image[entry]);
        errors++;
      end
      if (serial_known[entry] && word[35:33] !== serial_image[entry]) begin
        $display("serial of lane %0d slot %0d is %0d, its last marker had %0d", entry / 1024, entry % 1024,
                 word[35:33], serial_image[entry]);
        errors++;
      end
    end
  endtask

  // the overflow bits' read port follows the engine's phase
  always @(posedge clk)
    if (!rst && dut.engine.bit_port !== (dut.engine.serving || dut.engine.pushing)) begin
      $display("%t overflow bit port %b in engine phase %0d", $realtime, dut.engine.bit_port, dut.engine.phase);
      errors++;
    end

  // the engine reads no earlier than three cycles after its last write
  longint engine_write = -10;
  always @(posedge clk)
    if (!rst && dut.engine.issue_valid) begin
      if (dut.engine.issue_write) engine_write = cycle;
      else if (cycle - engine_write < 3) begin
        $display("%t engine read %0d cycles after its write", $realtime, cycle - engine_write);
        errors++;
      end
    end

  // sweep words are granted at most once per 24 cycles for a live sweep and
  // once per 8 for a release sweep; the words of one sweep follow each other
  longint last_sweep_word = -1;
  longint sweep_gap = -1;
  longint first_sweep_word = -1;
  longint word_span [2] = '{0, 0};
  always @(posedge clk)
    if (!rst && dut.grant[4] && !dut.sweep_stash_phase) begin
      // the longest time from a sweep's first word to its last, release and live
      if (dut.sweep_count == 9'd0) first_sweep_word = cycle;
      if (dut.sweep_count == 9'd255 && cycle - first_sweep_word > word_span[dut.sweep_head.live])
        word_span[dut.sweep_head.live] = cycle - first_sweep_word;
      if (last_sweep_word >= 0) begin
        if (cycle - last_sweep_word < (dut.sweep_head.live ? 24 : 8)) begin
          $display("%t %s sweep word %0d cycles after the last", $realtime,
                   dut.sweep_head.live ? "live" : "release", cycle - last_sweep_word);
          errors++;
        end
        if (sweep_gap < 0 || cycle - last_sweep_word < sweep_gap) sweep_gap = cycle - last_sweep_word;
      end
      last_sweep_word = cycle;
    end

  // with one sweep of each lane out, a SWEEP beat never waits for the sweep
  // queue to have room
  int sweeps_out [4] = '{0, 0, 0, 0};
  always @(posedge clk)
    if (!rst) begin
      for (int l = 0; l < 4; l++) begin
        if (in_valid[l] && in_ready[l] && in_beat[l].kind == HIT_SWEEP) sweeps_out[l]++;
        if (out_valid[l] && out_ready[l] && out_beat[l].kind == RESULT_SWEEP_DONE) sweeps_out[l]--;
      end
      for (int l = 0; l < 4; l++)
        if (in_valid[l] && in_beat[l].kind == HIT_SWEEP && !dut.sweep_room_q && sweeps_out[l] == 0
            && sweeps_out[0] <= 1 && sweeps_out[1] <= 1 && sweeps_out[2] <= 1 && sweeps_out[3] <= 1) begin
          $display("%t SWEEP beat of lane %0d waits for the sweep queue", $realtime, l);
          errors++;
        end
    end

`ifdef CHAIN_TRACE
  always @(posedge clk) begin
    if (dut.c_valid)
      $display("%0d C2 kind %0d lane %0d sig %0d entry %0d frag %0d state %0d/%05x forwarded %b changed %b",
               cycle, dut.c_op.kind, dut.c_op.lane, dut.c_op.sig, dut.c_op.entry, dut.c_op.frag,
               dut.c_state.progress, dut.c_state.finish, dut.c_forwarded, dut.changed);
    if (dut.queue_pop)
      $display("%0d pop kind %0d sig %0d entry %0d", cycle, dut.head.kind, dut.head.sig, dut.head.entry);
    if (dut.engine_hold && !dut.engine_hold_q)
      $display("%0d hold", cycle);
    if (dut.table_unit.issue_valid && !dut.table_unit.clear_valid)
      $display("%0d issue %s %05x", cycle, dut.table_unit.issue_write ? "write" : "read",
               dut.table_unit.issue_address);
    if (dut.table_unit.read_arrives)
      $display("%0d arrive %0d %09x", cycle, dut.table_unit.arrive_index, dut.table_unit.read_data);
  end
`endif

  // control
  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk);
      if (stat_strobe[7] && out_valid == '0) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic wait_sent();
    bit done;
    done = 0;
    while (!done) begin
      @(posedge clk);
      done = 1;
      for (int l = 0; l < 4; l++)
        if (sent[l] < queued[l]) done = 0;
    end
  endtask

  initial begin
    byte word;
    int lane, kind, idle, value, code;
    logic [PAYLOAD_BITS-1:0] payload;
    logic [19:0] address;
    logic [31:0] data;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) stimulus_path = "stimulus.txt";
    if (!$value$plusargs("observed=%s", observed_path)) observed_path = "observed.txt";
    stimulus = $fopen(stimulus_path, "r");
    observed = $fopen(observed_path, "w");
    if (stimulus == 0 || observed == 0) begin
      $display("cannot open %s or %s", stimulus_path, observed_path);
      $finish;
    end
    for (int l = 0; l < 4; l++) begin
      queued[l] = 0;
      sent[l] = 0;
    end
    tw_valid = 1'b0;
    tw = '0;
    clear_req = 1'b0;
    repeat (10) @(posedge clk);
    #1 rst = 1'b0;
    repeat (2) @(posedge clk);

    forever begin
      code = $fscanf(stimulus, " %c", word);
      if (code != 1 || word == "E") break;
      case (word)
        "T": begin
          code = $fscanf(stimulus, "%h %h", address, data);
          @(posedge clk);
          #0.1;
          tw_valid = 1'b1;
          tw.table_id = address[17:15];
          tw.addr = address[14:0];
          tw.data = data;
          @(posedge clk);
          #0.1 tw_valid = 1'b0;
        end
        "S": begin
          code = $fscanf(stimulus, "%d", value);
          @(posedge clk);
          #0.1 clear_req = value[0];
        end
        "A": while (!clear_done) @(posedge clk);
        "N": begin
          code = $fscanf(stimulus, "%d", value);
          repeat (value) @(posedge clk);
        end
        "R": code = $fscanf(stimulus, "%d", ready_percent);
        "Q": wait_sent();
        "M": begin
          code = $fscanf(stimulus, "%h", address);
          $fdisplay(observed, "W %05x %09x", address, sram.memory[address]);
        end
        "D": begin
          wait_sent();
          wait_idle();
        end
        "B": begin
          code = $fscanf(stimulus, "%d %d %h %d", lane, kind, payload, idle);
          beat_kind[lane][queued[lane]] = 2'(kind);
          beat_payload[lane][queued[lane]] = payload;
          beat_idle[lane][queued[lane]] = idle;
          queued[lane]++;
        end
        default: begin
          $display("unknown stimulus word %c", word);
          errors++;
        end
      endcase
    end

    wait_sent();
    wait_idle();
    check_gap_table();
    $fdisplay(observed, "H %0d %0d %0d", first_hit, last_hit, hits_accepted);
    $fdisplay(observed, "C %0d %0d %0d %0d %0d %0d %0d %0d", stat_count[0], stat_count[1],
              stat_count[2], stat_count[3], stat_count[4], stat_count[5], stat_count[6], cycle);
    $fdisplay(observed, "P %0d", sweep_gap);
    $fdisplay(observed, "L %0d %0d", word_span[0], word_span[1]);
    $fdisplay(observed, "V %0d", engine_ops);
    $fdisplay(observed, "X %0d %0d", errors, sram_errors);
    $fclose(observed);
    $finish;
  end

  initial begin
    longint limit;
    if (!$value$plusargs("cycles=%d", limit)) limit = 8000000;
    wait (cycle > limit);
    $display("timeout after %0d cycles", limit);
    $fdisplay(observed, "X timeout");
    $fclose(observed);
    $finish;
  end

endmodule
