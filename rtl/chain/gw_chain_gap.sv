// word c holds {serial, unbounded, max, min}: the gap before fragment c in
// bits 32:0, and in bits 35:33 the flow serial of the lane and slot {lane, slot} = c
module gw_chain_gap (
  input  logic        clk,
  input  logic        rst,

  input  logic        tw_valid,
  input  gw_pkg::table_write_t tw,

  input  logic [11:0] a_address,
  output logic [35:0] a_data,
  input  logic [11:0] b_address,
  output logic [35:0] b_data,

  input  logic        serial_read,
  input  logic        serial_valid,
  input  logic [11:0] serial_entry,
  input  logic [2:0]  serial
);

  // each host word holds part of an entry. the low word fills the three low
  // columns and part of the top one, and the high word only touches the top
  // column, so only that column is merged: a write reads the entry on port B
  // and writes the merged column on port A two cycles later, from a register,
  // because the block RAM output leaves no time for the merge in front of the
  // write. the two merges still to be written are forwarded to a word of the
  // same entry. tables are loaded outside a session, when the pipeline reads
  // nothing.
  logic        load, load_q;
  logic [11:0] load_entry_q;
  logic        load_high_q;
  logic [31:0] load_data_q;
  logic [35:0] merged_q;
  logic [8:0]  merged_prev;
  logic        merged_valid_q, merged_valid_prev, merged_high_q;
  logic [11:0] merged_entry_q, merged_entry_prev;

  assign load = tw_valid && tw.table_id == gw_pkg::TABLE_GAP && tw.addr[14:13] == 2'b00;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      load_q <= 1'b0;
      merged_valid_q <= 1'b0;
      merged_valid_prev <= 1'b0;
    end else begin
      load_q <= load;
      merged_valid_q <= load_q;
      merged_valid_prev <= merged_valid_q;
    end

  always_ff @(posedge clk) begin
    load_entry_q <= tw.addr[12:1];
    load_high_q <= tw.addr[0];
    load_data_q <= tw.data;
  end

  logic [8:0]  current;
  logic [35:0] merged;

  assign current = (merged_valid_q && merged_entry_q == load_entry_q) ? merged_q[35:27]
                 : (merged_valid_prev && merged_entry_prev == load_entry_q) ? merged_prev : b_data[35:27];
  assign merged = load_high_q ? {current[8:6], load_data_q[0], current[4:0], load_data_q[26:0]}
                              : {current[8:5], load_data_q};

  always_ff @(posedge clk) begin
    merged_q <= merged;
    merged_high_q <= load_high_q;
    merged_entry_q <= load_entry_q;
    merged_prev <= merged_q[35:27];
    merged_entry_prev <= merged_entry_q;
  end

  // a serial write reads the word on port B and writes the column that holds
  // bits 35:27 two cycles later on port A, keeping the gap bits it read. the
  // gap bits do not change in a session, so nothing is forwarded, and the
  // pipeline keeps port A free for that cycle.
  logic        serial_q, serial_write_q;
  logic [11:0] serial_entry_q, serial_entry_write_q;
  logic [2:0]  serial_data_q;
  logic [8:0]  serial_column_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      serial_q <= 1'b0;
      serial_write_q <= 1'b0;
    end else begin
      serial_q <= serial_valid && !load;
      serial_write_q <= serial_q;
    end

  always_ff @(posedge clk) begin
    serial_entry_q <= serial_entry;
    serial_data_q <= serial;
    serial_entry_write_q <= serial_entry_q;
    serial_column_q <= {serial_data_q, b_data[32:27]};
  end

  logic [11:0] port_a, port_b;
  assign port_a = merged_valid_q ? merged_entry_q : serial_write_q ? serial_entry_write_q : a_address;
  // serial_read picks the port B address without waiting for the pipeline to
  // move, and serial_valid starts the write. a marker held in L1 reads its
  // word again each cycle, which nothing uses.
  assign port_b = load ? tw.addr[12:1] : serial_read ? serial_entry : b_address;

  // yosys gives each read port its own copy of an inferred memory, which would
  // double the table, so the block RAMs are placed by hand: two rows of 2,048
  // entries and four 9-bit columns, port A read or write, port B read
  logic [35:0] a_row [2];
  logic [35:0] b_row [2];
  logic        a_high, b_high;

  always_ff @(posedge clk) begin
    a_high <= port_a[11];
    b_high <= port_b[11];
  end

  for (genvar row = 0; row < 2; row++) begin : rows
    for (genvar column = 0; column < 3; column++) begin : columns
      gw_chain_gap_ram ram (
        .clk(clk),
        .a_address(port_a[10:0]),
        .a_write(merged_valid_q && !merged_high_q && merged_entry_q[11] == row[0]),
        .a_data_in(merged_q[9*column +: 9]),
        .a_data_out(a_row[row][9*column +: 9]),
        .b_address(port_b[10:0]),
        .b_data_out(b_row[row][9*column +: 9]));
    end

    gw_chain_gap_ram top_column (
      .clk(clk),
      .a_address(port_a[10:0]),
      .a_write(merged_valid_q ? merged_entry_q[11] == row[0] : serial_write_q && serial_entry_write_q[11] == row[0]),
      .a_data_in(merged_valid_q ? merged_q[35:27] : serial_column_q),
      .a_data_out(a_row[row][35:27]),
      .b_address(port_b[10:0]),
      .b_data_out(b_row[row][35:27]));
  end

  assign a_data = a_row[a_high];
  assign b_data = b_row[b_high];

endmodule
