module gw_host_counters (
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        scan_clk,
  input  logic        scan_count_rst,
  input  logic        chain_clk,
  input  logic        chain_count_rst,
  input  logic        tx_clk,
  input  logic        tx_count_rst,

  input  logic [44:0] scan_strobe,
  input  logic [7:0]  tx_strobe,
  input  logic [15:0] chain_strobe,

  input  logic        cause_valid,
  input  logic [1:0]  cause_lane,
  input  logic [7:0]  causes,
  input  logic        event_written,
  input  logic        event_lost,

  input  logic        read_valid,
  input  logic [6:0]  read_id,
  output logic        read_done,
  output logic [31:0] read_data
);

  // The late-frame and receive-drop counters of the scan strobes 44:37
  // follow the others, so that the earlier counters keep their numbers.
  localparam int SCAN_COUNT = 45;
  localparam int SCAN_LOW = 37;
  localparam int TX_COUNT = 8;
  localparam int CHAIN_COUNT = 16;
  localparam int CAUSE_COUNT = 32;
  localparam int TX_BASE = SCAN_LOW;
  localparam int CHAIN_BASE = TX_BASE + TX_COUNT;
  localparam int CAUSE_BASE = CHAIN_BASE + CHAIN_COUNT;
  localparam int WRITTEN_ID = CAUSE_BASE + CAUSE_COUNT;
  localparam int LOST_ID = WRITTEN_ID + 1;
  localparam int LATE_BASE = LOST_ID + 1;
  localparam int COUNTERS = LATE_BASE + SCAN_COUNT - SCAN_LOW;

  // every counter is visited once per pass of COUNTERS host clocks, so a
  // front counter only needs to hold the strobes of one pass, which are at
  // most 1.6 per host clock from scan, 1.8 from chain, 2.5 from tx and 1 from
  // the host side
  localparam int SCAN_WIDTH = 8;
  localparam int CHAIN_WIDTH = 8;
  localparam int TX_WIDTH = 9;
  localparam int LOCAL_WIDTH = 7;

  // front counters in their own clocks
  logic [SCAN_COUNT*SCAN_WIDTH-1:0]   scan_gray, scan_gray_host;
  logic [TX_COUNT*TX_WIDTH-1:0]       tx_gray, tx_gray_host;
  logic [CHAIN_COUNT*CHAIN_WIDTH-1:0] chain_gray, chain_gray_host;

  gw_host_strobe_count #(.COUNT(SCAN_COUNT), .WIDTH(SCAN_WIDTH)) scan_front (
    .clk(scan_clk), .rst(scan_count_rst), .strobe(scan_strobe), .gray(scan_gray));
  gw_host_strobe_count #(.COUNT(TX_COUNT), .WIDTH(TX_WIDTH)) tx_front (
    .clk(tx_clk), .rst(tx_count_rst), .strobe(tx_strobe), .gray(tx_gray));
  gw_host_strobe_count #(.COUNT(CHAIN_COUNT), .WIDTH(CHAIN_WIDTH)) chain_front (
    .clk(chain_clk), .rst(chain_count_rst), .strobe(chain_strobe), .gray(chain_gray));

  gw_sync #(.WIDTH(SCAN_COUNT*SCAN_WIDTH)) scan_sync (
    .clk(host_clk), .rst(host_rst), .d(scan_gray), .q(scan_gray_host));
  gw_sync #(.WIDTH(TX_COUNT*TX_WIDTH)) tx_sync (
    .clk(host_clk), .rst(host_rst), .d(tx_gray), .q(tx_gray_host));
  gw_sync #(.WIDTH(CHAIN_COUNT*CHAIN_WIDTH)) chain_sync (
    .clk(host_clk), .rst(host_rst), .d(chain_gray), .q(chain_gray_host));

  // host side front counters
  logic [CAUSE_COUNT-1:0][LOCAL_WIDTH-1:0] cause_total;
  logic [LOCAL_WIDTH-1:0] written_total, lost_total;

  for (genvar c = 0; c < CAUSE_COUNT; c++) begin : cause
    always_ff @(posedge host_clk or posedge host_rst)
      if (host_rst) cause_total[c] <= '0;
      else if (cause_valid && cause_lane == 2'(c / 8) && causes[c % 8])
        cause_total[c] <= cause_total[c] + 1'b1;
  end

  always_ff @(posedge host_clk or posedge host_rst)
    if (host_rst) begin
      written_total <= '0;
      lost_total <= '0;
    end else begin
      if (event_written) written_total <= written_total + 1'b1;
      if (event_lost) lost_total <= lost_total + 1'b1;
    end

  // front values by counter id
  logic [COUNTERS-1:0][8:0] front;

  always_comb begin
    for (int i = 0; i < SCAN_LOW; i++)
      front[i] = 9'(scan_gray_host[i*SCAN_WIDTH +: SCAN_WIDTH]);
    for (int i = SCAN_LOW; i < SCAN_COUNT; i++)
      front[LATE_BASE+i-SCAN_LOW] = 9'(scan_gray_host[i*SCAN_WIDTH +: SCAN_WIDTH]);
    for (int i = 0; i < TX_COUNT; i++)
      front[TX_BASE+i] = 9'(tx_gray_host[i*TX_WIDTH +: TX_WIDTH]);
    for (int i = 0; i < CHAIN_COUNT; i++)
      front[CHAIN_BASE+i] = 9'(chain_gray_host[i*CHAIN_WIDTH +: CHAIN_WIDTH]);
    for (int i = 0; i < CAUSE_COUNT; i++)
      front[CAUSE_BASE+i] = 9'(cause_total[i]);
    front[WRITTEN_ID] = 9'(written_total);
    front[LOST_ID] = 9'(lost_total);
  end

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // stage a, a host read ahead of the sweep
  logic [6:0] sweep_id;
  logic       first_pass;
  logic [6:0] select_id;
  assign select_id = read_valid ? read_id : sweep_id;

  // The select is registered one-hot beside a copy of every front value, so
  // the pick in stage b works from registers alone and a front value is
  // taken in the clock of its select.
  logic       b_valid, b_read, b_fresh;
  logic [6:0] b_id;
  logic [COUNTERS-1:0] b_hot;
  logic [COUNTERS-1:0][8:0] b_front;

  always_ff @(posedge host_clk or posedge host_rst)
    if (host_rst) begin
      sweep_id <= '0;
      first_pass <= 1'b1;
      b_valid <= 1'b0;
      b_read <= 1'b0;
      b_fresh <= 1'b0;
      b_id <= '0;
      b_hot <= '0;
      b_front <= '0;
    end else begin
      if (!read_valid) begin
        if (sweep_id == 7'(COUNTERS - 1)) begin
          sweep_id <= '0;
          first_pass <= 1'b0;
        end else begin
          sweep_id <= sweep_id + 1'b1;
        end
      end
      b_valid <= 1'b1;
      b_read <= read_valid;
      // the stored words are not cleared at reset, so a counter that the
      // first pass has not reached yet reads as zero
      b_fresh <= first_pass && select_id >= sweep_id;
      b_id <= select_id;
      for (int i = 0; i < COUNTERS; i++) b_hot[i] <= select_id == 7'(i);
      b_front <= front;
    end

  // stage b, pick and decode the front value and read the stored count
  logic [8:0] gray_pick, binary_pick;

  always_comb begin
    gray_pick = '0;
    binary_pick = '0;
    for (int i = 0; i < COUNTERS; i++)
      if (i >= CAUSE_BASE && i < LATE_BASE) binary_pick |= b_front[i] & {9{b_hot[i]}};
      else gray_pick |= b_front[i] & {9{b_hot[i]}};
  end

  logic       c_valid, c_read, c_fresh;
  logic [6:0] c_id;
  logic [8:0] c_front;
  logic [8:0] c_mask;
  logic [31:0] stored;

  always_ff @(posedge host_clk or posedge host_rst)
    if (host_rst) begin
      c_valid <= 1'b0;
      c_read <= 1'b0;
      c_fresh <= 1'b0;
      c_id <= '0;
      c_front <= '0;
      c_mask <= '0;
    end else begin
      c_valid <= b_valid;
      c_read <= b_read;
      c_fresh <= b_fresh;
      c_id <= b_id;
      c_front <= gray_to_binary(gray_pick) | binary_pick;
      if (b_id >= 7'(CAUSE_BASE) && b_id < 7'(LATE_BASE)) c_mask <= 9'h07f;
      else c_mask <= b_id >= 7'(TX_BASE) && b_id < 7'(CHAIN_BASE) ? 9'h1ff : 9'h0ff;
    end

  // stage c, add the strobes since the last visit. A visit right behind
  // another to the same counter reads the count from before that write and
  // still gets the right sum, because the low bits of a count always equal
  // the front value it was last brought up to.
  logic [31:0] old_count, new_count;
  logic [8:0]  delta;

  assign old_count = c_fresh ? '0 : stored;
  assign delta = (c_front - old_count[8:0]) & c_mask;
  assign new_count = old_count + 32'(delta);

  always_ff @(posedge host_clk or posedge host_rst)
    if (host_rst) begin
      read_done <= 1'b0;
      read_data <= '0;
    end else begin
      read_done <= c_read;
      if (c_read) read_data <= new_count;
    end

  // The counts sit in LUT RAM, read a clock ahead of their write, so a read
  // of the address being written still returns the count before the write.
  (* ram_style = "distributed" *) logic [31:0] counts [COUNTERS];

  always_ff @(posedge host_clk) begin
    if (c_valid) counts[c_id] <= new_count;
    if (b_valid) stored <= counts[b_id];
  end

endmodule
