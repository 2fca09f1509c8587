module gw_parser_out (
  input  logic clk,
  input  logic rst,

  // frame markers and sweeps in stream order
  input  logic        item_valid,
  output logic        item_ready,
  input  logic        item_sweep,
  input  logic [9:0]  item_slot,
  input  logic [10:0] item_stamp,
  input  logic [10:0] item_start,
  input  logic [31:0] item_offset,
  input  logic [15:0] item_seq,
  input  logic        item_flag,
  input  logic        item_fresh,
  input  logic        item_one_frame,
  input  logic [2:0]  item_serial,
  input  logic [4:0]  item_carry,
  input  logic [31:0] item_carry_offset,
  input  logic [10:0] item_carry_stamp,

  // geometry of finished frames, and of the frame in progress
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [10:0] desc_start,
  input  logic [10:0] desc_end,
  input  logic [9:0]  desc_beats,
  input  logic        desc_lost,
  input  logic        live_start_valid,
  input  logic [10:0] live_start,
  input  logic [10:0] live_limit,

  // frame buffer
  output logic        buf_rd_en,
  output logic [9:0]  buf_rd_addr,
  input  logic [15:0] buf_rd_data,
  output logic [10:0] free_ptr,

  // carried bytes, byte 30 the newest
  output logic                  carry_enable,
  output logic                  carry_write,
  output logic [9:0]            carry_slot,
  output logic [30:0][7:0]      carry_write_data,
  input  logic [30:0][7:0]      carry_read_data,

  output logic               scan_valid,
  input  logic               scan_ready,
  output gw_pkg::scan_beat_t scan_beat
);

  import gw_pkg::*;

  // where the bytes of a data beat come from
  typedef enum logic [1:0] {
    FROM_CARRY,
    FROM_BUFFER,
    FROM_SPLIT
  } source_e;

  // frame walk, with the geometry registered one cycle behind its sources
  logic        final_geometry, geo_valid, geo_lost;
  logic [10:0] geo_start, geo_limit;
  logic        desc_empty;

  // a finished frame with an empty range has both ends at zero
  assign desc_empty = desc_start >= desc_end;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      final_geometry <= 1'b0;
      geo_valid <= 1'b0;
      geo_lost <= 1'b0;
      geo_start <= '0;
      geo_limit <= '0;
    end else begin
      final_geometry <= desc_valid;
      geo_lost <= desc_valid && desc_lost;
      geo_valid <= desc_valid || live_start_valid;
      geo_start <= !desc_valid ? live_start : desc_empty ? 11'd0 : desc_start;
      geo_limit <= !desc_valid ? live_limit : desc_empty ? 11'd0 : desc_end;
    end

  // the range only grows, so one byte in it settles that the frame has some
  logic has_bytes, geometry_known;
  assign has_bytes = geo_valid && geo_start < geo_limit;
  assign geometry_known = has_bytes || final_geometry;

  // marker fields; a frame with no bytes of its own carries none
  logic [4:0]    carry_count;
  frame_marker_t marker;
  sweep_marker_t sweep;
  frame_end_t    frame_end;
  logic [15:0]   seq;

  assign carry_count = has_bytes ? item_carry : 5'd0;

  assign marker.fresh = item_fresh;
  assign marker.serial = item_serial;
  assign marker.carry = carry_count;
  assign marker.slot = item_slot;
  assign marker.stamp = has_bytes ? item_carry_stamp : item_stamp;
  assign marker.start_stamp = item_start;
  assign marker.offset = has_bytes ? item_carry_offset : item_offset;
  assign marker.seq = item_seq;
  assign marker.chained = item_flag;
  assign sweep.slot = item_slot;
  assign sweep.stamp = item_stamp;
  assign sweep.start_stamp = item_start;
  assign sweep.live = item_flag;
  assign frame_end.seq = seq;
  assign frame_end.lost = geo_lost;

  // output register. A beat from the frame buffer takes its bytes from the
  // buffer's own output register, which holds while the beat waits.
  logic                    out_valid;
  scan_kind_e              out_kind;
  logic [PAYLOAD_BITS-1:0] out_payload;
  logic [1:0]              out_keep;
  source_e                 out_source;
  logic [7:0]              low_byte, high_byte;
  logic                    advance;
  logic [15:0]             out_data;

  assign advance = !out_valid || scan_ready;
  assign scan_valid = out_valid;

  always_comb begin
    case (out_source)
      FROM_CARRY: out_data = {high_byte, low_byte};
      FROM_SPLIT: out_data = {buf_rd_data[7:0], low_byte};
      default: out_data = buf_rd_data;
    endcase
    if (!out_keep[1]) out_data[15:8] = 8'd0;
  end

  always_comb begin
    scan_beat = '0;
    scan_beat.kind = out_kind;
    scan_beat.payload = out_payload;
    if (out_kind == BEAT_DATA) begin
      scan_beat.keep = out_keep;
      scan_beat.data = out_data;
    end
  end

  // frame state
  logic        in_frame, keep_carry, settle;
  logic [1:0]  ending;
  logic [4:0]  carry_left, skip;
  logic [9:0]  frame_slot;
  logic [10:0] pos, pos_two, base;
  logic [9:0]  word;

  logic beat_full, beat_tail, beat_done, carry_ready, walk_ready, turning, carry_beat;
  assign beat_full = pos_two <= geo_limit;
  assign beat_tail = final_geometry && !beat_full && pos < geo_limit;
  assign beat_done = final_geometry && pos >= geo_limit;

  // the carry word is in the window the cycle after the marker, and turns
  // until its first carried byte is in byte 0
  assign turning = in_frame && !settle && carry_left != 5'd0 && skip != 5'd0;
  assign carry_ready = !settle && skip == 5'd0;
  assign walk_ready = in_frame && (carry_left == 5'd0 || carry_ready);
  assign carry_beat = in_frame && carry_ready && carry_left > 5'd1;

  logic                    push, marker_push;
  scan_kind_e              push_kind;
  logic [PAYLOAD_BITS-1:0] push_payload;
  logic [1:0]              push_keep;
  source_e                 push_source;
  logic [1:0]              step;

  always_comb begin
    push = 1'b0;
    marker_push = 1'b0;
    push_kind = BEAT_DATA;
    push_payload = '0;
    push_keep = 2'b11;
    push_source = FROM_BUFFER;
    step = 2'd0;
    item_ready = 1'b0;
    desc_ready = 1'b0;
    buf_rd_en = 1'b0;
    buf_rd_addr = base[9:0] + word;
    if (advance) begin
      if (!in_frame && ending == 2'b00) begin
        if (item_valid && item_sweep) begin
          push = 1'b1;
          push_kind = BEAT_SWEEP;
          push_payload = PAYLOAD_BITS'(sweep);
          item_ready = 1'b1;
        end else if (item_valid && geometry_known) begin
          push = 1'b1;
          marker_push = 1'b1;
          push_kind = BEAT_MARKER;
          push_payload = PAYLOAD_BITS'(marker);
          item_ready = 1'b1;
        end
      end else if (walk_ready) begin
        if (carry_beat) begin
          push = 1'b1;
          push_source = FROM_CARRY;
        end else if (carry_left == 5'd1) begin
          // the last carried byte shares its beat with the first frame byte
          push = 1'b1;
          push_source = FROM_SPLIT;
          buf_rd_en = 1'b1;
          step = 2'd1;
        end else if (beat_full || beat_tail) begin
          push = 1'b1;
          push_keep = beat_full ? 2'b11 : 2'b01;
          if (pos[0]) push_source = FROM_SPLIT;
          buf_rd_en = !(pos[0] && beat_tail);
          step = beat_full ? 2'd2 : 2'd1;
        end else if (beat_done) begin
          push = 1'b1;
          push_kind = BEAT_END;
          push_payload = PAYLOAD_BITS'(frame_end);
          desc_ready = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_frame <= 1'b0;
      settle <= 1'b0;
      ending <= '0;
      keep_carry <= 1'b0;
      carry_left <= '0;
      skip <= '0;
      frame_slot <= '0;
      pos <= '0;
      pos_two <= 11'd2;
      word <= '0;
      base <= '0;
      seq <= '0;
      out_valid <= 1'b0;
      out_kind <= BEAT_DATA;
      out_payload <= '0;
      out_keep <= '0;
      out_source <= FROM_BUFFER;
    end else begin
      settle <= marker_push;
      ending <= {ending[0], push && push_kind == BEAT_END};

      if (marker_push) begin
        in_frame <= 1'b1;
        seq <= item_seq;
        frame_slot <= item_slot;
        keep_carry <= item_flag && !item_one_frame && has_bytes;
        carry_left <= carry_count;
        skip <= 5'd31 - carry_count;
        pos <= geo_start;
        pos_two <= geo_start + 11'd2;
        word <= geo_start[10:1];
      end

      if (turning) skip <= skip - (skip == 5'd1 ? 5'd1 : 5'd2);

      // carried bytes, then the frame's own
      if (push && push_kind == BEAT_DATA) begin
        if (push_source == FROM_CARRY) begin
          carry_left <= carry_left - 5'd2;
        end else begin
          carry_left <= 5'd0;
          pos <= pos + 11'(step);
          pos_two <= pos_two + 11'(step);
          if (buf_rd_en) word <= word + 10'd1;
        end
      end

      if (push && push_kind == BEAT_END) begin
        in_frame <= 1'b0;
        base <= base + {1'b0, desc_beats};
      end

      if (advance) begin
        out_valid <= push;
        out_kind <= push_kind;
        out_payload <= push_payload;
        out_keep <= push_keep;
        out_source <= push_source;
      end
    end

  // The window holds the newest 31 bytes of the lane's data beats, byte 30
  // the newest, and a frame of the flow that follows needs at most as many
  // as this frame has sent. Carried bytes leave from byte 0 and go back in at
  // byte 30, so the window turns exactly once with a full carry. Its controls
  // come from registers and scan_ready alone, because each drives 248 bits.
  logic [30:0][7:0] window;
  logic             load, turn_two, turn_one, take, taken, taken_two;
  logic [15:0]      taken_data;

  assign load = settle && carry_left != 5'd0;
  assign turn_two = (turning && skip != 5'd1) || (carry_beat && advance);
  assign turn_one = turning && skip == 5'd1;
  assign take = out_valid && scan_ready && out_kind == BEAT_DATA && out_source != FROM_CARRY;

  // a beat's bytes go into the window a clock after they leave, which keeps
  // the frame buffer's slow output away from the window's 248 inputs
  always_ff @(posedge clk or posedge rst)
    if (rst) taken <= 1'b0;
    else taken <= take;

  always_ff @(posedge clk)
    if (take) begin
      taken_data <= out_data;
      taken_two <= out_keep[1];
    end

  always_ff @(posedge clk) begin
    if (push && push_kind == BEAT_DATA && push_source != FROM_BUFFER) begin
      low_byte <= pos[0] ? buf_rd_data[15:8] : window[0];
      high_byte <= window[1];
    end

    if (load) window <= carry_read_data;
    else if (turn_two) window <= {window[1], window[0], window[30:2]};
    else if (turn_one) window <= {window[0], window[30:1]};
    else if (taken && taken_two) window <= {taken_data[15:8], taken_data[7:0], window[30:2]};
    else if (taken) window <= {taken_data[7:0], window[30:1]};
  end

  // the frame's carry is written two cycles after its end beat, once its
  // last beat is in the window. The next marker waits for the write, and in
  // the meantime the geometry catches up with the next frame.
  logic write_due;
  always_ff @(posedge clk or posedge rst)
    if (rst) write_due <= 1'b0;
    else write_due <= ending[0] && keep_carry;

  assign carry_enable = !in_frame;
  assign carry_write = write_due;
  assign carry_slot = write_due ? frame_slot : item_slot;
  assign carry_write_data = window;

  // buffer space is returned behind the walk
  logic [9:0] walked;
  assign walked = (pos[10:1] < geo_limit[10:1]) ? pos[10:1] : geo_limit[10:1];

  always_ff @(posedge clk or posedge rst)
    if (rst) free_ptr <= '0;
    else free_ptr <= base + ((in_frame && geo_valid) ? {1'b0, walked} : 11'd0);

endmodule
