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
  input  logic [19:0]           compare_address [2],
  input  logic [TAG_BITS-1:0]   lookup_tag,
  input  logic                  lookup_blank,   // for the allocation of the cycle before
  output logic [TABLE_LOG2-1:0] lookup_index,
  output logic                  lookup_bypass,
  output logic [TABLE_LOG2:0]   free_count,

  // queue head and K stage; K holds the op that was at the head the cycle
  // before. ready_next tells whether the words of three entries will be at
  // hand in the next cycle.
  input  logic [TABLE_LOG2-1:0] head_index,
  input  logic [TABLE_LOG2-1:0] ready_index [3],
  output logic [2:0]            ready_next,
  input  logic [TABLE_LOG2-1:0] read_index,
  output logic [35:0]           read_word,
  output logic                  read_blank,
  input  logic                  read_hold,

  // W1 stage
  input  logic                  update_valid,
  input  logic [TABLE_LOG2-1:0] update_index,
  input  logic [35:0]           update_word,
  input  logic                  release_valid,
  input  logic [TABLE_LOG2-1:0] release_index,
  input  logic [TAG_BITS-1:0]   release_tag,

  // the overflow engine has the bus
  input  logic                  pause,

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

  logic [ENTRIES-1:0] valid, ready, queued, updated, blank, referenced, settling;
  logic [ENTRIES-1:0][19:0] address;
  logic [WRITE_DONE-1:0][ENTRIES-1:0] settle;

  // lookup. hit is kept as a net, so that synthesis leaves the allocation
  // a short AND behind the match tree rather than folding it into the index
  // encoders.
  logic [ENTRIES-1:0] match, free;
  (* keep *) logic    hit;
  logic [TABLE_LOG2-1:0] hit_index, free_index;

  // the addresses are compared a cycle early with the op behind, and an entry
  // taken in that cycle is compared with the address it was given instead,
  // to keep the compare out of the allocation path
  logic [ENTRIES-1:0] early_match, taken, taken_last;
  logic               same_last;

  for (genvar i = 0; i < ENTRIES; i++) begin : compare
    logic equal;
    gw_chain_equal #(.WIDTH(20)) address_equal (.a(address[i]), .b(compare_address[i / (ENTRIES / 2)]), .equal(equal));

    always_ff @(posedge clk)
      early_match[i] <= equal;
  end

  always_ff @(posedge clk)
    same_last <= lookup_address == next_address;

  always_ff @(posedge clk or posedge rst)
    if (rst) taken_last <= '0;
    else taken_last <= taken;

  always_comb
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = valid[i] && (taken_last[i] ? same_last : early_match[i]);
      free[i] = !valid[i];
    end

  // an address is in the table at most once, so the match index is an OR of
  // the matching entries rather than a priority encoder
  always_comb begin : search
    logic [TABLE_LOG2-1:0] found_at;
    found_at = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (match[i]) found_at = found_at | TABLE_LOG2'(i);
    hit_index = found_at;
  end

  // the entry for an allocation is the lowest or the highest free entry of
  // the cycle before, whichever the allocation of that cycle did not take, so
  // that no search of the free entries sits behind the lookup. the grant's
  // margin leaves two free entries before every allocation.
  logic [ENTRIES-1:0]    low_free, high_free, low_free_q, high_free_q, choice;
  logic [TABLE_LOG2-1:0] low_at, high_at, low_at_q, high_at_q, taken_at_q;
  logic                  two_free, one_free_q, two_free_q;
  logic                  allocated_q, take_high;

  // both are searched in groups of four entries, to keep the search shallow
  localparam int GROUPS = ENTRIES / 4;

  always_comb begin : lowest_and_highest
    logic [GROUPS-1:0] group_free, group_many, group_low, group_high, below, above;
    logic [GROUPS-1:0][1:0] local_low, local_high;
    logic [TABLE_LOG2-3:0] low_group, high_group;
    logic [GROUPS-1:0] groups_seen;
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = free[4*g +: 4] != 4'd0;
      group_many[g] = (free[4*g] && free[4*g+1]) || (free[4*g] && free[4*g+2]) || (free[4*g] && free[4*g+3])
                   || (free[4*g+1] && free[4*g+2]) || (free[4*g+1] && free[4*g+3])
                   || (free[4*g+2] && free[4*g+3]);
      local_low[g] = free[4*g] ? 2'd0 : free[4*g+1] ? 2'd1 : free[4*g+2] ? 2'd2 : 2'd3;
      local_high[g] = free[4*g+3] ? 2'd3 : free[4*g+2] ? 2'd2 : free[4*g+1] ? 2'd1 : 2'd0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      below[g] = 1'b0;
      above[g] = 1'b0;
      for (int other = 0; other < GROUPS; other++) begin
        if (other < g) below[g] = below[g] || group_free[other];
        if (other > g) above[g] = above[g] || group_free[other];
      end
    end
    group_low = group_free & ~below;
    group_high = group_free & ~above;
    low_group = '0;
    high_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_low[g]) low_group = low_group | (TABLE_LOG2-2)'(g);
      if (group_high[g]) high_group = high_group | (TABLE_LOG2-2)'(g);
    end
    low_at = {low_group, local_low[low_group]};
    high_at = {high_group, local_high[high_group]};
    for (int i = 0; i < ENTRIES; i++) begin
      low_free[i] = group_low[i / 4] && local_low[i / 4] == 2'(i % 4);
      high_free[i] = group_high[i / 4] && local_high[i / 4] == 2'(i % 4);
    end
    // two free entries or more: in two groups, or two in one group
    groups_seen = group_free & below;
    two_free = groups_seen != '0 || group_many != '0;
  end

  always_ff @(posedge clk) begin
    low_free_q <= low_free;
    high_free_q <= high_free;
    low_at_q <= low_at;
    high_at_q <= high_at;
    one_free_q <= free != '0;
    two_free_q <= two_free;
    taken_at_q <= free_index;
  end

  assign take_high = allocated_q && taken_at_q == low_at_q;
  assign choice = take_high ? high_free_q : low_free_q;
  assign free_index = take_high ? high_at_q : low_at_q;

  assign hit = |match;
  assign lookup_index = hit ? hit_index : free_index;
  assign lookup_bypass = lookup_valid && hit;

  // a blank entry is ready with a zero word from the cycle after its
  // allocation and issues no read
  logic allocate;
  assign allocate = lookup_valid && !hit;

  always_ff @(posedge clk or posedge rst)
    if (rst) allocated_q <= 1'b0;
    else allocated_q <= allocate;

  // words sit in LUT RAM: the value read from the SRAM, and the value last
  // written, twice so that K and the scheduler can read it at once
  logic [35:0] returned [ENTRIES];
  logic [35:0] current_k [ENTRIES];
  logic [35:0] current_w [ENTRIES];
  logic [19:0] issue_table [ENTRIES];

  logic                  read_arrives;
  logic [TABLE_LOG2-1:0] arrive_index;
  logic                  reads_valid, writes_valid;
  logic [TABLE_LOG2-1:0] reads_head, writes_head, reads_next, writes_next;
  logic [19:0]           reads_address, writes_address;
  logic                  read_pop, write_pop, write_push;

  always_ff @(posedge clk) begin
    if (read_arrives) returned[arrive_index] <= read_data;
    if (update_valid) begin
      current_k[update_index] <= update_word;
      current_w[update_index] <= update_word;
    end
    // the chosen entry takes the address whether the lookup hits or not
    if (take_high ? two_free_q : one_free_q) issue_table[free_index] <= lookup_address;
  end

  // which copy K reads is decided at the head, with the update of that cycle,
  // and kept while K holds
  logic read_updated;

  always_ff @(posedge clk)
    if (!read_hold) begin
      read_updated <= updated[head_index] || (update_valid && update_index == head_index);
      read_blank <= blank[head_index];
    end

  assign read_word = read_updated ? current_k[read_index] : read_blank ? '0 : returned[read_index];

  // read and write queues of entries. each entry is queued at most once, so
  // neither queue can overflow. the scheduler keeps its own counts of them in
  // registers rather than wait for the fifo pointers to be subtracted.
  logic [TABLE_LOG2:0] reads_count, writes_count;

  /* verilator lint_off PINCONNECTEMPTY */
  // a read joins its queue a cycle after the allocation, once the entry is
  // known not to be blank
  logic fetch;
  assign fetch = allocated_q && !lookup_blank;

  gw_chain_index_queue #(.WIDTH(TABLE_LOG2), .DEPTH_LOG2(TABLE_LOG2)) read_queue (
    .clk(clk), .rst(rst), .push(fetch), .push_data(taken_at_q),
    .pop(read_pop), .valid(), .head(reads_head), .next(reads_next));

  gw_chain_index_queue #(.WIDTH(TABLE_LOG2), .DEPTH_LOG2(TABLE_LOG2)) write_queue (
    .clk(clk), .rst(rst), .push(write_push), .push_data(update_index),
    .pop(write_pop), .valid(), .head(writes_head), .next(writes_next));
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reads_count <= '0;
      writes_count <= '0;
    end else begin
      reads_count <= reads_count + (TABLE_LOG2+1)'(fetch) - (TABLE_LOG2+1)'(read_pop);
      writes_count <= writes_count + (TABLE_LOG2+1)'(write_push) - (TABLE_LOG2+1)'(write_pop);
    end

  assign reads_valid = reads_count != '0;
  assign writes_valid = writes_count != '0;

  // scheduler: runs of reads, then a batch of writes once one is due
  localparam int BATCH_BITS = $clog2(BATCH + 1);
  localparam int WAIT_BITS = $clog2(BATCH_WAIT + 1);

  logic writing, read_last;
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
    end else if (pause) begin
      // the overflow engine takes the bus ahead of the queues
    end else if (!writing) begin
      // the bus needs an idle cycle between a read and a write in either
      // order, so a turn right behind a read issues nothing
      if (due && (!reads_valid || batch_full)) begin
        turn_to_write = 1'b1;
        write_pop = !read_last;
      end else
        read_pop = reads_valid;
    end else begin
      if (writes_valid && (!batch_full || !reads_valid))
        write_pop = 1'b1;
      // the turn cycle issues nothing
      else
        turn_to_read = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      writing <= 1'b0;
      read_last <= 1'b0;
      batch <= '0;
      write_age <= '0;
    end else begin
      read_last <= read_pop;
      if (turn_to_write) begin
        writing <= 1'b1;
        batch <= BATCH_BITS'(write_pop);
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
  // the addresses of both queue heads are read as the heads are loaded, so
  // that the issue only picks one
  always_ff @(posedge clk) begin
    reads_address <= issue_table[reads_next];
    writes_address <= issue_table[writes_next];
  end

  assign issue_address = clear_valid ? clear_address : read_pop ? reads_address : writes_address;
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

  always_comb
    for (int k = 0; k < 3; k++)
      ready_next[k] = ready[ready_index[k]] || (read_arrives && arrive_index == ready_index[k])
                   || (allocated_q && lookup_blank && taken_at_q == ready_index[k]);

  // a word changed in the cycle its older value is issued stays dirty and is
  // queued again, so only the newest value is left to write. an entry is
  // dirty exactly while it is queued, so one flag serves for both.
  assign write_push = update_valid && (!queued[update_index] || (write_pop && writes_head == update_index));

  // entries
  logic [ENTRIES-1:0] retire;

  // only a lookup in this cycle holds an entry, because an idle lane leaves
  // its last beat's address in D1
  always_comb
    for (int i = 0; i < ENTRIES; i++)
      retire[i] = valid[i] && ready[i] && !queued[i] && !settling[i]
               && !referenced[i] && !(lookup_valid && match[i]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid <= '0;
      ready <= '0;
      queued <= '0;
      updated <= '0;
      blank <= '0;
    end else
      for (int i = 0; i < ENTRIES; i++) begin
        if (taken[i]) begin
          valid[i] <= 1'b1;
          ready[i] <= 1'b0;
          updated[i] <= 1'b0;
          blank[i] <= 1'b0;
        end else if (retire[i])
          valid[i] <= 1'b0;
        if (read_arrives && arrive_index == TABLE_LOG2'(i))
          ready[i] <= 1'b1;
        if (taken_last[i] && lookup_blank) begin
          ready[i] <= 1'b1;
          blank[i] <= 1'b1;
        end
        if (write_pop && writes_head == TABLE_LOG2'(i))
          queued[i] <= 1'b0;
        if (update_valid && update_index == TABLE_LOG2'(i)) begin
          queued[i] <= 1'b1;
          updated[i] <= 1'b1;
        end
      end

  // an entry is referenced until the newest op that looked it up has left
  // W1, which each op knows from the tag it got at lookup
  logic [ENTRIES-1:0] touched, released, issued;
  logic last_left;

  // last_tag is written a cycle late, which keeps the match tree off its
  // write. a release in that cycle cannot be the last one, because the op
  // that touched the entry is still queued. a lookup touches exactly the
  // entry that lookup_index names.
  logic [TAG_BITS-1:0]   last_tag [ENTRIES];
  logic [ENTRIES-1:0]    touched_last;
  logic                  touched_any;
  logic [TABLE_LOG2-1:0] touched_at;
  logic [TAG_BITS-1:0]   tag_last;

  assign last_left = release_valid && last_tag[release_index] == release_tag;

  always_comb
    for (int i = 0; i < ENTRIES; i++) begin
      taken[i] = allocate && choice[i];
      touched[i] = taken[i] || (lookup_valid && match[i]);
      released[i] = last_left && release_index == TABLE_LOG2'(i) && !touched_last[i];
      issued[i] = write_pop && writes_head == TABLE_LOG2'(i);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      referenced <= '0;
      settle <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++)
        if (touched[i]) referenced[i] <= 1'b1;
        else if (released[i]) referenced[i] <= 1'b0;
      // the SRAM holds a write WRITE_DONE cycles after its issue, which a
      // shift of the issues marks without a counter for each entry
      settle <= {settle[WRITE_DONE-2:0], issued};
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) touched_last <= '0;
    else touched_last <= touched;

  always_ff @(posedge clk or posedge rst)
    if (rst) touched_any <= 1'b0;
    else touched_any <= touched != '0;

  always_ff @(posedge clk) begin
    tag_last <= lookup_tag;
    touched_at <= lookup_index;
    if (touched_any) last_tag[touched_at] <= tag_last;
  end

  always_comb begin
    settling = '0;
    for (int k = 0; k < WRITE_DONE; k++) settling = settling | settle[k];
  end

  // every free entry follows the lookup address, so the one taken holds it
  // without an enable from the match tree
  always_ff @(posedge clk)
    for (int i = 0; i < ENTRIES; i++)
      if (free[i])
        address[i] <= lookup_address;

  logic [TABLE_LOG2:0] free_total;

  // counted in groups of four and then summed in pairs, because a chain of
  // single-bit adds maps to several hundred LUTs
  always_comb begin : count
    logic [ENTRIES/4-1:0][2:0] group_count;
    logic [ENTRIES/8-1:0][3:0] pair_count;
    logic [TABLE_LOG2:0] total;
    for (int g = 0; g < ENTRIES / 4; g++)
      group_count[g] = 3'(free[4*g]) + 3'(free[4*g+1]) + 3'(free[4*g+2]) + 3'(free[4*g+3]);
    for (int g = 0; g < ENTRIES / 8; g++)
      pair_count[g] = 4'(group_count[2*g]) + 4'(group_count[2*g+1]);
    total = '0;
    for (int g = 0; g < ENTRIES / 8; g++)
      total = total + (TABLE_LOG2+1)'(pair_count[g]);
    free_total = total;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) free_count <= (TABLE_LOG2+1)'(ENTRIES);
    else free_count <= free_total;

  // registered, and from the registered count of free entries, so that the
  // clear's drain does not follow the table's flags
  always_ff @(posedge clk or posedge rst)
    if (rst) empty <= 1'b1;
    else empty <= free_count == (TABLE_LOG2+1)'(ENTRIES) && !reads_valid && !writes_valid && return_valid == '0;

endmodule
