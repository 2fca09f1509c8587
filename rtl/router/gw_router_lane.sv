module gw_router_lane (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     active,
  input  logic                     hit_valid,
  output logic                     hit_ready,
  input  gw_pkg::hit_beat_t        hit_beat,
  output logic [1:0]               push_valid,
  input  logic [1:0]               push_ready,
  input  logic [1:0]               push_crowded,
  output gw_pkg::hit_beat_t [1:0]  push_beat,
  output logic                     overflow
);

  import gw_pkg::*;

  hit_t          hit;
  frame_marker_t marker;
  logic          slot_parity;
  logic          in_frame;
  logic [1:0]    lost;
  logic [1:0]    sent;
  logic          sel;
  logic          drop;
  logic          accept;
  logic          is_hit;
  logic          framed_hit;
  logic          control;
  logic          crowded;
  logic          room;
  logic          live;

  assign hit = hit_t'(hit_beat.payload[$bits(hit_t)-1:0]);
  assign marker = frame_marker_t'(hit_beat.payload);
  assign sel = slot_parity ^ (^hit.sig[10:2]);

  // END carries the unit's own lost hits
  always_comb begin
    push_beat[0] = hit_beat;
    push_beat[1] = hit_beat;
    if (hit_beat.kind == HIT_END) begin
      push_beat[0].payload[0] = hit_beat.payload[0] | lost[0];
      push_beat[1].payload[0] = hit_beat.payload[0] | lost[1];
    end
  end

  // a HIT of an open frame goes to unit sel, and a MARKER, a SWEEP or the END
  // of an open frame to both. a HIT or END outside a frame is taken and dropped
  assign is_hit = hit_beat.kind == HIT_HIT;
  assign framed_hit = is_hit && in_frame;
  assign control = !is_hit && (in_frame || hit_beat.kind != HIT_END);
  assign crowded = sel ? push_crowded[1] : push_crowded[0];
  assign room = sel ? push_ready[1] : push_ready[0];
  assign live = !rst && active;

  assign accept = !rst && (!active || (framed_hit ? crowded || room : !control || &(sent | push_ready)));
  assign drop = live && hit_valid && framed_hit && crowded;

  for (genvar unit = 0; unit < 2; unit++) begin : g_push
    assign push_valid[unit] = live && hit_valid
                              && (framed_hit ? sel == 1'(unit) && !crowded && room : control && !sent[unit]);
  end

  assign hit_ready = accept;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_parity <= 1'b0;
      in_frame <= 1'b0;
      lost <= '0;
      sent <= '0;
      overflow <= 1'b0;
    end else begin
      overflow <= drop;
      if (!active) begin
        in_frame <= 1'b0;
        lost <= '0;
        sent <= '0;
      end else if (hit_valid) begin
        if (accept) sent <= '0;
        else sent <= sent | (push_valid & push_ready);

        if (accept)
          case (hit_beat.kind)
            HIT_MARKER: begin
              slot_parity <= ^marker.slot;
              in_frame <= 1'b1;
              lost <= '0;
            end
            HIT_HIT:
              if (drop) lost[sel] <= 1'b1;
            HIT_END: begin
              in_frame <= 1'b0;
              lost <= '0;
            end
            default: ;
          endcase
      end
    end

endmodule
