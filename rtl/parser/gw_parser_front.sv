module gw_parser_front (
  input  logic clk,
  input  logic rst,

  input  logic              in_valid,
  output logic              in_ready,
  input  gw_pkg::rx_beat_t  in_beat,
  input  logic              backlog,
  output logic              dropped,
  output logic              start_held,

  output logic              copy_valid,
  input  logic              copy_ready,
  output gw_pkg::rx_beat_t  copy_beat,

  // frame buffer
  output logic        buf_we,
  output logic [9:0]  buf_addr,
  output logic [15:0] buf_data,
  input  logic [10:0] free_ptr,

  // flow lookup, one per frame
  output logic        lookup_valid,
  input  logic        lookup_ready,
  output logic        lookup_one_frame,
  output logic [63:0] lookup_hash,
  output logic        lookup_dropped,

  // frame end, one per frame
  output logic        end_valid,
  input  logic        end_ready,
  output logic [10:0] end_start,
  output logic [10:0] end_stop,
  output logic        end_fin_rst,
  output logic [10:0] end_length,
  output logic [3:0]  end_status,

  // geometry of finished frames, and of the frame in progress
  output logic        desc_valid,
  input  logic        desc_room,
  output logic [10:0] desc_start,
  output logic [10:0] desc_end,
  output logic [9:0]  desc_beats,
  output logic        desc_lost,
  output logic        live_start_valid,
  output logic [10:0] live_start,
  output logic [10:0] live_limit
);

  import gw_pkg::*;

  localparam logic [63:0] POLY = 64'h42F0E1EBA9EA3693;
  localparam int HOLD_LIMIT = 16;

  // sixteen bits per clock, with the top word of the register folded back
  // through a fixed remainder per bit
  function automatic logic [63:0] remainder(input int bit_index);
    logic [63:0] x;
    x = {16'(1) << bit_index, 48'd0};
    for (int i = 0; i < 16; i++)
      x = {x[62:0], 1'b0} ^ (x[63] ? POLY : 64'd0);
    return x;
  endfunction

  function automatic logic [63:0] crc_step(input logic [63:0] state, input logic [15:0] word);
    logic [15:0] top;
    logic [63:0] next;
    top = state[63:48] ^ word;
    next = {state[47:0], 16'd0};
    for (int k = 0; k < 16; k++)
      if (top[k]) next = next ^ remainder(k);
    return next;
  endfunction

  typedef enum logic [1:0] {
    CLASS_NONE,
    CLASS_OTHER,
    CLASS_IPV4,
    CLASS_IPV6
  } class_e;

  logic [7:0] byte0, byte1;
  assign byte0 = in_beat.data[7:0];
  assign byte1 = in_beat.data[15:8];

  // per-frame state
  logic [9:0]  beat;
  logic [1:0]  tags;
  class_e      cls;
  logic [5:0]  rel3;
  logic [5:0]  l4_rel3;
  logic        l4_known, in_l4;
  logic [3:0]  rel4;
  logic [10:0] l4_pos;
  logic        header_bad, fragment;
  logic        tuple_fields, is_tcp, five_tuple;
  logic        ipend_known;
  logic [10:0] ipend;
  logic        start_valid;
  logic [10:0] start;
  logic        looked_up;
  logic        fin_rst_raw, flags_seen, flags_safe;
  logic [63:0] crc;

  logic [10:0] pos, rcv;
  assign pos = {beat, 1'b0};
  assign rcv = pos + (in_beat.keep[1] ? 11'd2 : in_beat.keep[0] ? 11'd1 : 11'd0);

  // where this beat lies
  logic        type_beat, vlan, is_v4, is_v6;
  logic [15:0] ether_type;
  logic        at_l4;
  logic [3:0]  cur_rel4;

  assign ether_type = {byte0, byte1};
  assign type_beat = cls == CLASS_NONE && beat == 10'd6 + {7'd0, tags, 1'b0};
  assign vlan = ether_type == 16'h8100 || ether_type == 16'h88A8;
  assign is_v4 = cls == CLASS_IPV4;
  assign is_v6 = cls == CLASS_IPV6;
  assign at_l4 = l4_known && (in_l4 || rel3 == l4_rel3);
  assign cur_rel4 = in_l4 ? rel4 : 4'd0;

  logic v4_ihl_beat, v4_len_beat, v4_frag_beat, v4_proto_beat, v4_addr_beat;
  logic v6_len_beat, v6_next_beat, v6_addr_beat;
  logic port_beat, flags_beat;
  logic [7:0] proto;
  logic proto_tcp, proto_udp;

  assign v4_ihl_beat = is_v4 && rel3 == 6'd0;
  assign v4_len_beat = is_v4 && rel3 == 6'd1;
  assign v4_frag_beat = is_v4 && rel3 == 6'd3;
  assign v4_proto_beat = is_v4 && !header_bad && rel3 == 6'd4;
  assign v4_addr_beat = is_v4 && !header_bad && rel3 >= 6'd6 && rel3 <= 6'd9;
  assign v6_len_beat = is_v6 && rel3 == 6'd2;
  assign v6_next_beat = is_v6 && rel3 == 6'd3;
  assign v6_addr_beat = is_v6 && rel3 >= 6'd4 && rel3 <= 6'd19;
  assign port_beat = at_l4 && tuple_fields && cur_rel4 <= 4'd1;
  assign flags_beat = at_l4 && is_tcp && cur_rel4 == 4'd6;

  assign proto = is_v4 ? byte1 : byte0;
  assign proto_tcp = proto == 8'd6;
  assign proto_udp = proto == 8'd17;

  // one-frame flows are known as soon as the class rules out a five-tuple
  logic one_frame_now, tuple_confirm, lookup_now, lookup_five;
  assign one_frame_now =
      (type_beat && !(vlan && tags != 2'd2) && ether_type != 16'h0800 && ether_type != 16'h86DD) ||
      (v4_ihl_beat && byte0[3:0] < 4'd5) ||
      (v4_proto_beat && (fragment || !(proto_tcp || proto_udp))) ||
      (v6_next_beat && !(proto_tcp || proto_udp));

  // the ports count as present once four more bytes follow them
  assign tuple_confirm = tuple_fields && !five_tuple && at_l4 && cur_rel4 == 4'd3 && in_beat.keep[1];
  assign lookup_five = five_tuple || tuple_confirm;
  assign lookup_now = !looked_up && (tuple_confirm || in_beat.last || one_frame_now);

  // acceptance. A frame is taken at its first beat only when none of its
  // later beats can wait: the flow table has taken the lookup before, which
  // also leaves at most one frame end pending, the descriptor queue has a
  // place and the frame buffer a word. Otherwise the first beat waits, and
  // once the receive FIFO backs up the frame is dropped: its beats are read
  // and classified but neither stored nor copied, and it leaves as an empty
  // frame marked dropped (the stub) with its own lookup, descriptor, copy
  // beat and end, so that its flow is flagged. The classifier keeps the
  // dropped frame's state, hash included, until the stub has left, and the
  // next frame waits at its first beat meanwhile, even with the FIFO backed
  // up.
  logic [10:0] wr_ptr, used;
  logic [9:0]  kept_beats;
  logic        at_start, dropping, clipping, backlog_seen, buffer_full;
  logic        room_to_start, drop_start, drop_beat, taking, fire, advance, clip, store;
  logic        stub_valid, stub_present, stub_fire, parse_reset;
  logic        spare_valid;
  logic        frame_waiting;
  logic [4:0]  wait_count;
  assign used = wr_ptr - free_ptr;
  assign room_to_start = !lookup_valid && desc_room && !buffer_full && !stub_valid;
  assign drop_start = at_start && !room_to_start && backlog_seen && !stub_valid;
  assign drop_beat = in_valid && (dropping || drop_start);
  assign taking = !dropping && (!at_start || room_to_start);
  assign fire = in_valid && taking && copy_ready;
  assign advance = fire || drop_beat;
  assign in_ready = dropping || drop_start || (taking && copy_ready);
  assign frame_waiting = lookup_valid && at_start && in_valid && !dropping;

  // the stub leaves between frames, once the lookup register, a descriptor
  // place and the spare end register are free
  assign stub_present = stub_valid && !lookup_valid && desc_room && !spare_valid;
  assign stub_fire = stub_present && copy_ready;
  assign copy_valid = (in_valid && taking) || stub_present;
  assign parse_reset = (fire && in_beat.last) || stub_fire;

  // the stub's copy beat carries whatever data is on the input
  always_comb begin
    copy_beat = in_beat;
    if (stub_present) begin
      copy_beat.keep = 2'b11;
      copy_beat.first = 1'b1;
      copy_beat.last = 1'b1;
      copy_beat.fcs_bad = 1'b0;
      copy_beat.runt = 1'b0;
      copy_beat.oversize = 1'b0;
      copy_beat.truncated = 1'b0;
    end
  end

  // a frame that outgrows the frame buffer keeps the beats it has stored, and
  // its scanned range is empty
  assign clip = clipping || buffer_full;
  assign store = fire && !clip;

  assign buf_we = store;
  assign buf_addr = wr_ptr[9:0];
  assign buf_data = in_beat.data;

  // the hash is complete two beats before the ports are confirmed
  logic [15:0] crc_word;
  logic        crc_feed;
  assign crc_word = v4_proto_beat ? {8'h04, byte1} : v6_next_beat ? {8'h06, byte0} : {byte0, byte1};
  assign crc_feed = v4_proto_beat || v6_next_beat || v4_addr_beat || v6_addr_beat || port_beat;

  // scanned range so far, holding back the four bytes that may be the fcs.
  // The candidates for the fcs position are counters, which keeps adders off
  // the last-beat path.
  logic [11:0] fcs_less [3];
  logic [11:0] fcs_raw;
  logic [10:0] fcs_pos, limit_now, start_final;
  assign fcs_raw = in_beat.keep[1] ? fcs_less[2] : in_beat.keep[0] ? fcs_less[1] : fcs_less[0];
  assign fcs_pos = fcs_raw[11] ? 11'd0 : fcs_raw[10:0];
  assign limit_now = (ipend_known && ipend < fcs_pos) ? ipend : fcs_pos;
  assign start_final = start_valid ? start : 11'd2046;

  logic flags_present;
  assign flags_present = flags_seen && (flags_safe || (cur_rel4 == 4'd8 && in_beat.keep[1]));

  // an empty last beat without truncated is the MAC's mark of a frame cut
  // for lack of space
  assign desc_valid = (fire && in_beat.last) || stub_fire;
  assign desc_start = start_final;
  assign desc_end = (clip || stub_present) ? 11'd0 : limit_now;
  assign desc_beats = stub_present ? 10'd0 : clipping ? kept_beats : buffer_full ? beat : beat + 10'd1;
  assign desc_lost = !stub_present && (clip || (in_beat.keep == 2'b00 && !in_beat.truncated));

  // the geometry of a frame in progress; a dropped frame has none
  assign live_start_valid = start_valid && !dropping && !stub_valid;
  assign live_start = start;

  // holding registers towards the flow table. Each frame end goes to a spare
  // register first and moves on when the one that the flow table reads is
  // free, so the last beat of a frame never waits for the end before it.
  logic        spare_fin_rst, end_free;
  logic [10:0] spare_start, spare_stop, spare_length;
  logic [3:0]  spare_status;
  assign end_free = !end_valid || end_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_one_frame <= 1'b0;
      lookup_hash <= '0;
      lookup_dropped <= 1'b0;
      stub_valid <= 1'b0;
      start_held <= 1'b0;
      wait_count <= '0;
      spare_valid <= 1'b0;
      spare_start <= '0;
      spare_stop <= '0;
      spare_fin_rst <= 1'b0;
      spare_length <= '0;
      spare_status <= '0;
      end_valid <= 1'b0;
      end_start <= '0;
      end_stop <= '0;
      end_fin_rst <= 1'b0;
      end_length <= '0;
      end_status <= '0;
    end else begin
      if (lookup_ready) lookup_valid <= 1'b0;
      // the stub's lookup comes from the kept state of its frame
      if ((fire && lookup_now) || stub_fire) begin
        lookup_valid <= 1'b1;
        lookup_one_frame <= stub_fire ? !five_tuple : !lookup_five;
        lookup_hash <= crc;
        lookup_dropped <= stub_fire;
      end
      if (drop_beat && in_beat.last) stub_valid <= 1'b1;
      else if (stub_fire) stub_valid <= 1'b0;
      // the flow table is behind the line once a stub waits for the lookup
      // register, or the next frame has waited for it at its first beat for
      // HOLD_LIMIT clocks
      if (!frame_waiting) wait_count <= '0;
      else if (wait_count != 5'h1f) wait_count <= wait_count + 5'd1;
      start_held <= lookup_valid && !lookup_ready
        && (stub_valid || (frame_waiting && wait_count >= 5'(HOLD_LIMIT - 1)));
      if (end_free) begin
        end_valid <= spare_valid;
        end_start <= spare_start;
        end_stop <= spare_stop;
        end_fin_rst <= spare_fin_rst;
        end_length <= spare_length;
        end_status <= spare_status;
      end
      // a stub ends empty, without FIN or status
      if (parse_reset) begin
        spare_valid <= 1'b1;
        spare_start <= start_final;
        spare_stop <= stub_fire ? 11'd0 : limit_now;
        spare_fin_rst <= !stub_fire && lookup_five && is_tcp && fin_rst_raw && flags_present;
        spare_length <= stub_fire ? 11'd0 : rcv;
        spare_status <= stub_fire ? 4'd0 : {in_beat.fcs_bad, in_beat.runt, in_beat.oversize, in_beat.truncated};
      end else if (end_free) begin
        spare_valid <= 1'b0;
      end
    end

  // frames dropped at their first beat, and frames cut short in the buffer.
  // The backlog comes from the MAC across the die and is registered here
  // before it reaches the ready. The buffer counts as full a clock early, at
  // 1,019 words, so that the subtraction stays off the ready; one word a
  // clock is stored at most, so no more than 1,020 are ever held.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      at_start <= 1'b1;
      backlog_seen <= 1'b0;
      buffer_full <= 1'b0;
      dropping <= 1'b0;
      dropped <= 1'b0;
      clipping <= 1'b0;
      kept_beats <= '0;
    end else begin
      backlog_seen <= backlog;
      buffer_full <= used >= 11'd1019;
      dropped <= drop_beat && !dropping;
      if (in_valid && in_ready) at_start <= in_beat.last;
      if (in_valid && (dropping || drop_start)) dropping <= !in_beat.last;
      if (fire) begin
        clipping <= clip && !in_beat.last;
        if (!clipping) kept_beats <= beat;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_ptr <= '0;
      live_limit <= '0;
      fcs_less[0] <= -12'sd4;
      fcs_less[1] <= -12'sd3;
      fcs_less[2] <= -12'sd2;
      beat <= '0;
      tags <= '0;
      cls <= CLASS_NONE;
      rel3 <= '0;
      l4_rel3 <= '0;
      l4_known <= 1'b0;
      in_l4 <= 1'b0;
      rel4 <= '0;
      l4_pos <= '0;
      header_bad <= 1'b0;
      fragment <= 1'b0;
      tuple_fields <= 1'b0;
      is_tcp <= 1'b0;
      five_tuple <= 1'b0;
      ipend_known <= 1'b0;
      ipend <= '0;
      start_valid <= 1'b0;
      start <= '0;
      looked_up <= 1'b0;
      fin_rst_raw <= 1'b0;
      flags_seen <= 1'b0;
      flags_safe <= 1'b0;
      crc <= '1;
    end else if (advance || stub_fire) begin
      if (store) wr_ptr <= wr_ptr + 11'd1;
      if (fire) live_limit <= in_beat.last || clip ? 11'd0 : limit_now;
      if (advance)
        for (int i = 0; i < 3; i++)
          fcs_less[i] <= in_beat.last ? 12'(i) - 12'd4 : fcs_less[i] + 12'd2;

      // a dropped frame keeps its state until its stub leaves
      if (parse_reset) begin
        beat <= '0;
        tags <= '0;
        cls <= CLASS_NONE;
        l4_known <= 1'b0;
        in_l4 <= 1'b0;
        header_bad <= 1'b0;
        fragment <= 1'b0;
        tuple_fields <= 1'b0;
        is_tcp <= 1'b0;
        five_tuple <= 1'b0;
        ipend_known <= 1'b0;
        start_valid <= 1'b0;
        looked_up <= 1'b0;
        fin_rst_raw <= 1'b0;
        flags_seen <= 1'b0;
        flags_safe <= 1'b0;
        crc <= '1;
      end else begin
        if (beat != 10'h3ff) beat <= beat + 10'd1;
        if (rel3 != 6'h3f) rel3 <= rel3 + 6'd1;
        if (crc_feed) crc <= crc_step(crc, crc_word);
        if (lookup_now) looked_up <= 1'b1;
        if (tuple_confirm) five_tuple <= 1'b1;
        if (at_l4) begin
          in_l4 <= 1'b1;
          if (cur_rel4 != 4'hf) rel4 <= cur_rel4 + 4'd1;
          if (cur_rel4 == 4'd8 && in_beat.keep[1]) flags_safe <= 1'b1;
        end

        // ethernet and vlan tags
        if (type_beat) begin
          rel3 <= '0;
          if (vlan && tags != 2'd2) begin
            tags <= tags + 2'd1;
          end else if (!vlan && ether_type == 16'h0800) begin
            cls <= CLASS_IPV4;
          end else if (!vlan && ether_type == 16'h86DD) begin
            cls <= CLASS_IPV6;
          end else begin
            cls <= CLASS_OTHER;
            start <= pos + 11'd2;
            start_valid <= 1'b1;
          end
        end

        // ipv4
        if (v4_ihl_beat) begin
          l4_rel3 <= {1'b0, byte0[3:0], 1'b0};
          l4_known <= byte0[3:0] >= 4'd5;
          header_bad <= byte0[3:0] < 4'd5;
        end
        if (v4_len_beat) begin
          ipend <= clamp(17'(pos) - 17'd2 + {1'b0, byte0, byte1});
          ipend_known <= 1'b1;
        end
        if (v4_frag_beat)
          fragment <= byte0[5] || byte0[4:0] != 5'd0 || byte1 != 8'd0;
        if (v4_proto_beat) begin
          tuple_fields <= !fragment && (proto_tcp || proto_udp);
          is_tcp <= !fragment && proto_tcp;
        end

        // ipv6
        if (v6_len_beat) begin
          ipend <= clamp(17'(pos) - 17'd4 + 17'd40 + {1'b0, byte0, byte1});
          ipend_known <= 1'b1;
        end
        if (v6_next_beat) begin
          l4_rel3 <= 6'd20;
          l4_known <= 1'b1;
          tuple_fields <= proto_tcp || proto_udp;
          is_tcp <= proto_tcp;
        end

        // transport header
        if (at_l4 && cur_rel4 == 4'd0) begin
          l4_pos <= pos;
          if (!tuple_fields) begin
            start <= pos;
            start_valid <= 1'b1;
          end else if (!is_tcp) begin
            start <= pos + 11'd8;
            start_valid <= 1'b1;
          end
        end
        // a data offset below five leaves the frame unscanned
        if (flags_beat) begin
          if (byte0[7:4] >= 4'd5) begin
            start <= l4_pos + {5'd0, byte0[7:4], 2'd0};
            start_valid <= 1'b1;
          end
          fin_rst_raw <= byte1[0] || byte1[2];
          flags_seen <= 1'b1;
        end
      end
    end

  function automatic logic [10:0] clamp(input logic [16:0] value);
    return (value[16:11] != 6'd0) ? 11'd2047 : value[10:0];
  endfunction

endmodule
