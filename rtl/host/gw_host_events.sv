module gw_host_events (
  input  logic         clk,
  input  logic         rst,

  input  logic         write_valid,
  input  logic [118:0] write_record,
  output logic         full,
  output logic [9:0]   count,

  input  logic         selected,
  input  logic         fetch_valid,
  input  logic [1:0]   fetch_word,
  output logic         fetch_done,
  output logic [31:0]  fetch_data,
  input  logic         commit_valid
);

  logic [9:0] head, tail;

  assign count = tail - head;
  assign full = count[9];

  // the word after a window's last word is fetched while that word is still
  // being shifted out, so it is taken from the entry behind the head
  logic       pop_armed;
  logic       view_active, view_valid;
  logic [9:0] view_entry;
  logic       new_view;
  logic [9:0] fetch_entry;
  logic       fetch_valid_entry;

  always_comb begin
    new_view = fetch_word == 2'd0 || !view_active;
    if (new_view) begin
      fetch_entry = head + 10'(pop_armed);
      fetch_valid_entry = pop_armed ? count > 10'd1 : count != '0;
    end else begin
      fetch_entry = view_entry;
      fetch_valid_entry = view_valid;
    end
  end

  logic       reply_pending, reply_valid;
  logic [1:0] reply_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head <= '0;
      tail <= '0;
      pop_armed <= 1'b0;
      view_active <= 1'b0;
      view_valid <= 1'b0;
      view_entry <= '0;
      reply_pending <= 1'b0;
      reply_valid <= 1'b0;
      reply_word <= '0;
    end else begin
      if (write_valid && !full) tail <= tail + 1'b1;

      reply_pending <= fetch_valid;
      if (!selected) begin
        view_active <= 1'b0;
        pop_armed <= 1'b0;
      end else begin
        if (commit_valid && pop_armed) begin
          head <= head + 1'b1;
          pop_armed <= 1'b0;
        end
        if (fetch_valid) begin
          view_active <= 1'b1;
          view_entry <= fetch_entry;
          view_valid <= fetch_valid_entry;
          reply_valid <= fetch_valid_entry;
          reply_word <= fetch_word;
          if (fetch_word == 2'd3) pop_armed <= fetch_valid_entry;
        end
      end
    end

  logic [118:0] entry;

  // A read of the entry being written only happens for an empty slot, whose
  // data is replaced by zero, so the collision logic is left out.
  (* no_rw_check *) logic [118:0] records [512];

  always_ff @(posedge clk) begin
    if (write_valid && !full) records[tail[8:0]] <= write_record;
    if (fetch_valid) entry <= records[fetch_entry[8:0]];
  end

  // record: lane, slot, signature, flow hash, end offset
  logic [31:0] word;

  always_comb
    case (reply_word)
      2'd0: word = {2'b10, entry[118:117], 2'b00, entry[116:107], 5'b0, entry[106:96]};
      2'd1: word = entry[95:64];
      2'd2: word = entry[63:32];
      default: word = entry[31:0];
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch_done <= 1'b0;
      fetch_data <= '0;
    end else begin
      fetch_done <= reply_pending;
      if (reply_pending) fetch_data <= reply_valid ? word : '0;
    end

endmodule
