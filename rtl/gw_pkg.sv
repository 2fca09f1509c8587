package gw_pkg;

  // sizes
  localparam int LANES = 4;
  localparam int SLOTS = 1024;
  localparam int SIGS = 2048;
  localparam int FRAGS = 4096;
  localparam int FRAG_PAIRS = 16384;
  localparam int BUCKETS = 4096;
  localparam int MAX_FRAME = 1536;

  // table ids
  localparam logic [2:0] TABLE_BITMAP = 3'd1;
  localparam logic [2:0] TABLE_BUCKET = 3'd2;
  localparam logic [2:0] TABLE_META = 3'd3;
  localparam logic [2:0] TABLE_BYTES = 3'd4;
  localparam logic [2:0] TABLE_GAP = 3'd5;

  // flag causes
  localparam int CAUSE_QUEUE_OVERFLOW = 0;
  localparam int CAUSE_STASH_FULL = 1;
  localparam int CAUSE_LATE = 2;
  localparam int CAUSE_FLOW_TABLE_FULL = 3;
  localparam int CAUSE_FRAME_BUFFER_FULL = 4;
  localparam int CAUSE_EVENT_LOST = 5;
  localparam int CAUSE_STATE_DISCARD = 6;
  localparam int CAUSE_LINK_LOSS = 7;

  // anchor hash matrix
  function automatic logic [15:0] anchor_q(input int index);
    case (index)
       0: return 16'h7928;
       1: return 16'hdff9;
       2: return 16'h2bb8;
       3: return 16'h3ce0;
       4: return 16'h210b;
       5: return 16'hdef2;
       6: return 16'h5ab9;
       7: return 16'h862b;
       8: return 16'h27af;
       9: return 16'h24dc;
      10: return 16'h404b;
      11: return 16'hb637;
      12: return 16'h92fa;
      13: return 16'h7451;
      14: return 16'h1cdf;
      15: return 16'h73ae;
      16: return 16'hf3d2;
      17: return 16'h24d5;
      18: return 16'h87b5;
      19: return 16'h895e;
      20: return 16'h29aa;
      21: return 16'h0f97;
      22: return 16'hbd04;
      23: return 16'hfa3e;
      24: return 16'h90e6;
      25: return 16'ha4c4;
      26: return 16'h3e68;
      27: return 16'hccd8;
      28: return 16'ha437;
      29: return 16'hd9f9;
      30: return 16'h4fdd;
      31: return 16'hd09f;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] anchor_hash(input logic [31:0] word);
    logic [15:0] hash;
    hash = '0;
    for (int i = 0; i < 32; i++)
      if (word[i]) hash ^= anchor_q(i);
    return hash;
  endfunction

  // receive stream, MAC to parser; byte 0 is data[7:0] and comes first
  typedef struct packed {
    logic [15:0] data;
    logic [1:0]  keep;
    logic        first;
    logic        last;
    logic        fcs_bad;
    logic        runt;
    logic        oversize;
    logic        truncated;
  } rx_beat_t;

  // transmit stream, verdict unit to MAC
  typedef struct packed {
    logic [15:0] data;
    logic [1:0]  keep;
    logic        last;
  } tx_beat_t;

  typedef struct packed {
    logic        fresh;
    logic [2:0]  serial;
    logic [4:0]  carry;
    logic [9:0]  slot;
    logic [10:0] stamp;
    logic [10:0] start_stamp;
    logic [31:0] offset;
    logic [15:0] seq;
    logic        chained;
  } frame_marker_t;

  typedef struct packed {
    logic [9:0]  slot;
    logic [10:0] stamp;
    logic [10:0] start_stamp;
    logic        live;
  } sweep_marker_t;

  typedef struct packed {
    logic [10:0] sig;
    logic [3:0]  frag;
    logic        last;
    logic [11:0] chain;
    logic [10:0] start;
    logic [4:0]  len_m1;
    logic [15:0] index;
  } hit_t;

  typedef struct packed {
    logic [15:0] seq;
    logic        lost;
  } frame_end_t;

  typedef enum logic [1:0] {
    BEAT_MARKER = 2'd0,
    BEAT_DATA = 2'd1,
    BEAT_END = 2'd2,
    BEAT_SWEEP = 2'd3
  } scan_kind_e;

  localparam int PAYLOAD_BITS = $bits(frame_marker_t);

  // parser to scanner, and scanner to verifier with candidates added
  typedef struct packed {
    scan_kind_e  kind;
    logic [PAYLOAD_BITS-1:0] payload;
    logic [15:0] data;
    logic [1:0]  keep;
    logic [1:0]  cand;
    logic [11:0] cand_first1;
    logic [11:0] cand_first0;
  } scan_beat_t;

  typedef enum logic [1:0] {
    HIT_MARKER = 2'd0,
    HIT_HIT = 2'd1,
    HIT_END = 2'd2,
    HIT_SWEEP = 2'd3
  } hit_kind_e;

  // verifier to router, router to chaining unit
  typedef struct packed {
    hit_kind_e kind;
    logic [PAYLOAD_BITS-1:0] payload;
  } hit_beat_t;

  typedef enum logic [1:0] {
    RESULT_MATCH = 2'd0,
    RESULT_DONE = 2'd1,
    RESULT_SWEEP_DONE = 2'd2
  } result_kind_e;

  typedef struct packed {
    logic [10:0] sig;
    logic [15:0] index;
    logic [31:0] end_offset;
    logic [15:0] seq;
  } match_result_t;

  typedef struct packed {
    logic [15:0] seq;
    logic [7:0]  causes;
  } done_result_t;

  typedef struct packed {
    logic [9:0]  slot;
    logic        live;
  } sweep_result_t;

  localparam int RESULT_BITS = $bits(match_result_t);

  // chaining unit to verdict unit
  typedef struct packed {
    result_kind_e kind;
    logic [RESULT_BITS-1:0] payload;
  } result_beat_t;

  // parser to verdict unit, once per frame after its last byte
  typedef struct packed {
    logic [9:0]  slot;
    logic [31:0] seq;
    logic [63:0] flow_hash;
    logic [10:0] length;
    logic        chained;
    logic        one_frame;
    logic        no_slot;
    logic        dropped;
    logic        blocked;
    logic        flagged;
    logic        fcs_bad;
    logic        runt;
    logic        oversize;
    logic        truncated;
  } frame_info_t;

  // verdict unit to host
  typedef struct packed {
    logic        is_event;
    logic [1:0]  lane;
    logic [9:0]  slot;
    logic [10:0] sig;
    logic [63:0] flow_hash;
    logic [31:0] end_offset;
    logic [7:0]  causes;
  } report_t;

  // host to table holders
  typedef struct packed {
    logic [2:0]  table_id;
    logic [14:0] addr;
    logic [31:0] data;
  } table_write_t;

endpackage
