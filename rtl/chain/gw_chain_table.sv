module gw_chain_table #(
  parameter int TABLE_LOG2 = 4,
  parameter int BATCH = 8,
  parameter int BATCH_WAIT = 16,
  parameter int READ_LATENCY = 7,
  parameter int WRITE_DONE = 3,
  parameter int TAG_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst,

  // lookup and allocation, from the second decode stage
  input  logic                  lookup_valid,
  input  logic [19:0]           lookup_address,
  input  logic [19:0]           next_address,
  input  logic [TAG_BITS-1:0]   lookup_tag,
  output logic [TABLE_LOG2-1:0] lookup_index,
  output logic                  lookup_bypass,
  output logic [TABLE_LOG2:0]   free_count,

  // queue head and K stage
  input  logic [TABLE_LOG2-1:0] head_index,
  output logic                  head_ready,
  input  logic [TABLE_LOG2-1:0] read_index,
  output logic [35:0]           read_word,

  // W1 stage
  input  logic                  update_valid,
  input  logic [TABLE_LOG2-1:0] update_index,
  input  logic [35:0]           update_word,
  input  logic                  release_valid,
  input  logic [TABLE_LOG2-1:0] release_index,
  input  logic [TAG_BITS-1:0]   release_tag,

  // clear
  input  logic                  clear_valid,
  input  logic [19:0]           clear_address,

  output logic                  issue_valid,
  output logic                  issue_write,
  output logic [19:0]           issue_address,
  output logic [35:0]           issue_data,
  input  logic [35:0]           read_data,

  output logic                  empty,
  output logic                  read_strobe,
  output logic                  write_strobe
);

  localparam int ENTRIES = 1 << TABLE_LOG2;

  logic [ENTRIES-1:0] valid, ready, dirty, queued, updated, referenced, settling;
  logic [ENTRIES-1:0][19:0] address;
  logic [ENTRIES-1:0][TAG_BITS-1:0] last_tag;
  logic [ENTRIES-1:0][1:0] settle;

  // lookup. hit is kept as a net, so that synthesis leaves the allocation
  // a short AND behind the match tree rather than folding it into the index
  // encoders.
  logic [ENTRIES-1:0] match, free, free_first;
  (* keep *) logic    hit;
  logic [TABLE_LOG2-1:0] hit_index, free_index;

  // the addresses are compared a cycle early with the op behind, and an entry
  // taken in that cycle is compared with the address it was given instead,
  // to keep the compare out of the allocation path
  logic [ENTRIES-1:0] early_match, taken, taken_last;
  logic               same_last;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) early_match[i] <= address[i] == next_address;
    same_last <= lookup_address == next_address;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) taken_last <= '0;
    else taken_last <= taken;

  always_comb
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = valid[i] && (taken_last[i] ? same_last : early_match[i]);
      free[i] = !valid[i];
    end

  always_comb begin : search
    logic [TABLE_LOG2-1:0] found_at, free_at;
    found_at = '0;
    free_at = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (match[i]) found_at = TABLE_LOG2'(i);
      if (free[i]) free_at = TABLE_LOG2'(i);
    end
    hit_index = found_at;
    free_index = free_at;
  end

  always_comb begin : first_free
    logic below;
    below = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_first[i] = free[i] && !below;
      below = below || free[i];
    end
  end

  assign hit = |match;
  assign lookup_index = hit ? hit_index : free_index;
  assign lookup_bypass = lookup_valid && hit;

  logic allocate;
  assign allocate = lookup_valid && !hit;

  assign head_ready = ready[head_index];

  // words sit in LUT RAM: the value read from the SRAM, and the value last
  // written, twice so that K and the scheduler can read it at once
  logic [35:0] returned [ENTRIES];
  logic [35:0] current_k [ENTRIES];
  logic [35:0] current_w [ENTRIES];
  logic [19:0] issue_table [ENTRIES];

  logic                  read_arrives;
  logic [TABLE_LOG2-1:0] arrive_index;
  logic                  reads_valid, writes_valid;
  logic [TABLE_LOG2-1:0] reads_head, writes_head;
  logic                  read_pop, write_pop, write_push;

  always_ff @(posedge clk) begin
    if (read_arrives) returned[arrive_index] <= read_data;
    if (update_valid) begin
      current_k[update_index] <= update_word;
      current_w[update_index] <= update_word;
    end
    // any free entry can take the address, so the write does not wait for
    // the hit. with no entry free, free_index points at a live one.
    if (free != '0) issue_table[free_index] <= lookup_address;
  end

  assign read_word = updated[read_index] ? current_k[read_index] : returned[read_index];

  // read and write queues of entries. each entry is queued at most once, so
  // neither queue can overflow. the scheduler keeps its own counts of them in
  // registers rather than wait for the fifo pointers to be subtracted.
  logic [TABLE_LOG2:0] reads_count, writes_count;

  /* verilator lint_off PINCONNECTEMPTY */
  gw_fifo #(.WIDTH(TABLE_LOG2), .DEPTH_LOG2(TABLE_LOG2)) read_queue (
    .clk(clk), .rst(rst),
    .wr_valid(allocate), .wr_ready(), .wr_data(free_index),
    .rd_valid(), .rd_ready(read_pop), .rd_data(reads_head),
    .level());

  gw_fifo #(.WIDTH(TABLE_LOG2), .DEPTH_LOG2(TABLE_LOG2)) write_queue (
    .clk(clk), .rst(rst),
    .wr_valid(write_push), .wr_ready(), .wr_data(update_index),
    .rd_valid(), .rd_ready(write_pop), .rd_data(writes_head),
    .level());
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reads_count <= '0;
      writes_count <= '0;
    end else begin
      reads_count <= reads_count + (TABLE_LOG2+1)'(allocate) - (TABLE_LOG2+1)'(read_pop);
      writes_count <= writes_count + (TABLE_LOG2+1)'(write_push) - (TABLE_LOG2+1)'(write_pop);
    end

  assign reads_valid = reads_count != '0;
  assign writes_valid = writes_count != '0;

  // scheduler: runs of reads, then a batch of writes once one is due
  localparam int BATCH_BITS = $clog2(BATCH + 1);
  localparam int WAIT_BITS = $clog2(BATCH_WAIT + 1);

  logic writing;
  logic [BATCH_BITS-1:0] batch;
  logic [WAIT_BITS-1:0]  write_age;
  logic due, batch_full;
  logic turn_to_write, turn_to_read;

  assign batch_full = batch == BATCH_BITS'(BATCH);
  assign due = writes_count >= (TABLE_LOG2+1)'(BATCH)
            || (writes_valid && write_age == WAIT_BITS'(BATCH_WAIT));

  always_comb begin
    read_pop = 1'b0;
    write_pop = 1'b0;
    turn_to_write = 1'b0;
    turn_to_read = 1'b0;
    if (clear_valid) begin
      // nothing else is in flight during a clear
    end else if (!writing) begin
      // read data leave the bus early enough for a write right behind them
      if (due && (!reads_valid || batch_full)) begin
        turn_to_write = 1'b1;
        write_pop = 1'b1;
      end else
        read_pop = reads_valid;
    end else begin
      if (writes_valid && (!batch_full || !reads_valid))
        write_pop = 1'b1;
      // the bus needs one idle cycle to turn from write to read, so the turn
      // cycle issues nothing
      else
        turn_to_read = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      writing <= 1'b0;
      batch <= '0;
      write_age <= '0;
    end else begin
      if (turn_to_write) begin
        writing <= 1'b1;
        batch <= BATCH_BITS'(1);
      end else if (turn_to_read) begin
        writing <= 1'b0;
        batch <= '0;
      end else if ((read_pop || write_pop) && !batch_full)
        batch <= batch + 1'b1;
      if (writes_valid && !write_pop) begin
        if (write_age != WAIT_BITS'(BATCH_WAIT)) write_age <= write_age + 1'b1;
      end else
        write_age <= '0;
    end

  assign issue_valid = clear_valid || read_pop || write_pop;
  assign issue_write = clear_valid || write_pop;
  assign issue_address = clear_valid ? clear_address : issue_table[read_pop ? reads_head : writes_head];
  assign issue_data = clear_valid ? '0 : current_w[writes_head];
  assign read_strobe = read_pop;
  assign write_strobe = write_pop;

  // returns and completions
  logic [READ_LATENCY-1:0] return_valid;
  logic [TABLE_LOG2-1:0]   return_index [READ_LATENCY];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      return_valid <= '0;
    end else
      return_valid <= {return_valid[READ_LATENCY-2:0], read_pop};

  always_ff @(posedge clk) begin
    return_index[0] <= reads_head;
    for (int i = 1; i < READ_LATENCY; i++) return_index[i] <= return_index[i-1];
  end

  assign read_arrives = return_valid[READ_LATENCY-1];
  assign arrive_index = return_index[READ_LATENCY-1];

  // a word changed in the cycle its older value is issued stays dirty and is
  // queued again, so only the newest value is left to write
  assign write_push = update_valid && (!queued[update_index] || (write_pop && writes_head == update_index));

  // entries
  logic [ENTRIES-1:0] retire;

  always_comb
    for (int i = 0; i < ENTRIES; i++)
      retire[i] = valid[i] && ready[i] && !dirty[i] && !queued[i] && !settling[i]
               && !referenced[i] && !match[i];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid <= '0;
      ready <= '0;
      dirty <= '0;
      queued <= '0;
      updated <= '0;
    end else
      for (int i = 0; i < ENTRIES; i++) begin
        if (taken[i]) begin
          valid[i] <= 1'b1;
          ready[i] <= 1'b0;
          updated[i] <= 1'b0;
        end else if (retire[i])
          valid[i] <= 1'b0;
        if (read_arrives && arrive_index == TABLE_LOG2'(i))
          ready[i] <= 1'b1;
        if (write_pop && writes_head == TABLE_LOG2'(i)) begin
          dirty[i] <= 1'b0;
          queued[i] <= 1'b0;
        end
        if (update_valid && update_index == TABLE_LOG2'(i)) begin
          dirty[i] <= 1'b1;
          queued[i] <= 1'b1;
          updated[i] <= 1'b1;
        end
      end

  // an entry is referenced until the newest op that looked it up has left
  // W1, which each op knows from the tag it got at lookup
  logic [ENTRIES-1:0] touched, released, issued;
  logic last_left;

  // last_tag is written a cycle late from registered enables, which keeps the
  // match tree off its wide enable. a release in that cycle cannot be the
  // last one, because the op that touched the entry is still queued.
  logic [ENTRIES-1:0]  touched_last;
  logic [TAG_BITS-1:0] tag_last;

  assign last_left = release_valid && last_tag[release_index] == release_tag;

  always_comb
    for (int i = 0; i < ENTRIES; i++) begin
      taken[i] = allocate && free_first[i];
      touched[i] = taken[i] || (lookup_valid && match[i]);
      released[i] = last_left && release_index == TABLE_LOG2'(i) && !touched_last[i];
      issued[i] = write_pop && writes_head == TABLE_LOG2'(i);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      referenced <= '0;
      settle <= '0;
    end else
      for (int i = 0; i < ENTRIES; i++) begin
        if (touched[i]) referenced[i] <= 1'b1;
        else if (released[i]) referenced[i] <= 1'b0;
        // the SRAM holds a write WRITE_DONE cycles after its issue
        if (issued[i]) settle[i] <= 2'(WRITE_DONE);
        else if (settle[i] != 2'd0) settle[i] <= settle[i] - 1'b1;
      end

  always_ff @(posedge clk or posedge rst)
    if (rst) touched_last <= '0;
    else touched_last <= touched;

  always_ff @(posedge clk) begin
    tag_last <= lookup_tag;
    for (int i = 0; i < ENTRIES; i++)
      if (touched_last[i]) last_tag[i] <= tag_last;
  end

  always_comb
    for (int i = 0; i < ENTRIES; i++)
      settling[i] = settle[i] != 2'd0;

  // every free entry follows the lookup address, so the one taken holds it
  // without an enable from the match tree
  always_ff @(posedge clk)
    for (int i = 0; i < ENTRIES; i++)
      if (free[i])
        address[i] <= lookup_address;

  logic [TABLE_LOG2:0] free_total;

  always_comb begin : count
    logic [TABLE_LOG2:0] total;
    total = '0;
    for (int i = 0; i < ENTRIES; i++)
      total = total + (TABLE_LOG2+1)'(free[i]);
    free_total = total;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) free_count <= (TABLE_LOG2+1)'(ENTRIES);
    else free_count <= free_total;

  assign empty = valid == '0 && !reads_valid && !writes_valid && return_valid == '0;

endmodule
