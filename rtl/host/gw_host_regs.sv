module gw_host_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        write_valid,
  input  logic [15:0] write_address,
  input  logic [31:0] write_data,
  input  logic        fetch_valid,
  input  logic [15:0] fetch_address,
  output logic        fetch_done,
  output logic [31:0] fetch_data,
  input  logic        commit_valid,
  input  logic [15:0] commit_address,

  output logic        scan_enable,
  output logic [3:0]  flag_policy,
  output logic [15:0] idle_timeout,
  output logic [15:0] block_hold,
  output logic [7:0]  deadline,
  output logic        settings_written,
  input  logic        settings_busy,
  output logic [3:0]  reset_request,
  output logic        irq_n,

  input  logic        session_active,
  input  logic [3:0]  link_up,
  input  logic        scan_in_reset,
  input  logic        chain_in_reset,
  input  logic        tx_in_reset,

  output logic        table_select_write,
  output logic        table_address_write,
  output logic        table_data_write,
  output logic        table_status_write,
  input  logic [2:0]  table_select,
  input  logic [14:0] table_address,
  input  logic        table_busy,
  input  logic [2:0]  table_errors,

  input  logic [9:0]  event_count,
  output logic        event_fetch,
  output logic [1:0]  event_word,
  input  logic        event_done,
  input  logic [31:0] event_data,
  output logic        event_commit,

  input  logic [7:0]  flag_words,
  output logic        flag_read,
  output logic        flag_clear,
  output logic [6:0]  flag_word,
  input  logic        flag_done,
  input  logic [31:0] flag_data,

  output logic        count_read,
  output logic [6:0]  count_id,
  input  logic        count_done,
  input  logic [31:0] count_data
);

  localparam logic [31:0] IDENTITY = 32'h5341_5244;
  localparam logic [31:0] VERSION = 32'h0001_0000;
  localparam int COUNTERS = 103;

  localparam logic [4:0] ADDRESS_ID = 5'h00;
  localparam logic [4:0] ADDRESS_VERSION = 5'h01;
  localparam logic [4:0] ADDRESS_CONTROL = 5'h02;
  localparam logic [4:0] ADDRESS_STATUS = 5'h03;
  localparam logic [4:0] ADDRESS_RESET = 5'h04;
  localparam logic [4:0] ADDRESS_IRQ_ENABLE = 5'h05;
  localparam logic [4:0] ADDRESS_IRQ_STATUS = 5'h06;
  localparam logic [4:0] ADDRESS_FLAG_POLICY = 5'h08;
  localparam logic [4:0] ADDRESS_IDLE_TIMEOUT = 5'h09;
  localparam logic [4:0] ADDRESS_BLOCK_HOLD = 5'h0a;
  localparam logic [4:0] ADDRESS_DEADLINE = 5'h0b;
  localparam logic [4:0] ADDRESS_TABLE_SELECT = 5'h10;
  localparam logic [4:0] ADDRESS_TABLE_ADDRESS = 5'h11;
  localparam logic [4:0] ADDRESS_TABLE_STATUS = 5'h13;
  localparam logic [4:0] ADDRESS_EVENT_COUNT = 5'h18;
  localparam logic [4:0] ADDRESS_FLAG_WORDS = 5'h19;

  // registers sit in the first 32 words, and a burst stays inside the event
  // or table data window
  logic       write_register, fetch_register;
  logic [4:0] write_index, fetch_index;

  assign write_register = write_valid && write_address[15:5] == '0;
  assign fetch_register = fetch_address[15:5] == '0;
  assign write_index = write_address[4:0];
  assign fetch_index = fetch_address[4:0];

  function automatic logic in_flags(input logic [15:0] address);
    return address[15:7] == 9'h002;
  endfunction

  function automatic logic in_counts(input logic [15:0] address);
    return address[15:7] == 9'h004 && address[6:0] < 7'(COUNTERS);
  endfunction

  function automatic logic in_events(input logic [15:0] address);
    return address[15:14] == 2'b01;
  endfunction

  function automatic logic in_table_data(input logic [15:0] address);
    return address[15];
  endfunction

  // writes
  logic       irq_enable_event, irq_enable_flag;
  logic [6:0] reset_timer;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scan_enable <= 1'b0;
      flag_policy <= '0;
      idle_timeout <= 16'd2289;
      block_hold <= 16'd9155;
      deadline <= 8'd100;
      irq_enable_event <= 1'b0;
      irq_enable_flag <= 1'b0;
      reset_request <= '0;
      reset_timer <= '0;
    end else begin
      if (reset_request != '0) begin
        reset_timer <= reset_timer + 1'b1;
        if (reset_timer == 7'd127) reset_request <= '0;
      end
      if (write_register)
        case (write_index)
          ADDRESS_CONTROL: scan_enable <= write_data[0];
          ADDRESS_FLAG_POLICY: flag_policy <= write_data[3:0];
          ADDRESS_IDLE_TIMEOUT: idle_timeout <= write_data[15:0];
          ADDRESS_BLOCK_HOLD: block_hold <= write_data[15:0];
          ADDRESS_DEADLINE: deadline <= write_data[7:0];
          ADDRESS_IRQ_ENABLE: {irq_enable_flag, irq_enable_event} <= write_data[1:0];
          // every bit written as one is held for 128 clocks from this write
          ADDRESS_RESET:
            if (write_data[3:0] != '0) begin
              reset_request <= reset_request | write_data[3:0];
              reset_timer <= '0;
            end
          default: ;
        endcase
    end

  assign settings_written = write_register && (write_index == ADDRESS_CONTROL
    || write_index == ADDRESS_FLAG_POLICY || write_index == ADDRESS_IDLE_TIMEOUT
    || write_index == ADDRESS_BLOCK_HOLD || write_index == ADDRESS_DEADLINE);

  assign table_select_write = write_register && write_index == ADDRESS_TABLE_SELECT;
  assign table_address_write = write_register && write_index == ADDRESS_TABLE_ADDRESS;
  assign table_data_write = write_valid && in_table_data(write_address);
  assign table_status_write = write_register && write_index == ADDRESS_TABLE_STATUS;

  assign flag_clear = write_valid && in_flags(write_address);

  // reads
  logic [1:0] irq_status;
  logic       clearing;

  assign irq_status = {flag_words != '0, event_count != '0};
  assign clearing = scan_enable && !session_active && !scan_in_reset && !chain_in_reset;

  assign event_fetch = fetch_valid && in_events(fetch_address);
  assign event_word = fetch_address[1:0];
  assign event_commit = commit_valid && in_events(commit_address) && commit_address[1:0] == 2'd3;

  assign flag_read = fetch_valid && in_flags(fetch_address);
  assign flag_word = flag_read ? fetch_address[6:0] : write_address[6:0];

  assign count_read = fetch_valid && in_counts(fetch_address);
  assign count_id = fetch_address[6:0];

  logic        local_done;
  logic [31:0] local_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      local_done <= 1'b0;
      local_data <= '0;
      irq_n <= 1'b1;
    end else begin
      irq_n <= !((irq_status[0] && irq_enable_event) || (irq_status[1] && irq_enable_flag));
      local_done <= fetch_valid && !event_fetch && !flag_read && !count_read;
      if (!fetch_register) local_data <= '0;
      else case (fetch_index)
        ADDRESS_ID: local_data <= IDENTITY;
        ADDRESS_VERSION: local_data <= VERSION;
        ADDRESS_CONTROL: local_data <= 32'(scan_enable);
        ADDRESS_STATUS: local_data <= {17'b0, tx_in_reset, chain_in_reset, scan_in_reset,
                                       link_up, 3'b0, settings_busy, table_errors != '0,
                                       table_busy, clearing, session_active};
        ADDRESS_RESET: local_data <= 32'(reset_request);
        ADDRESS_IRQ_ENABLE: local_data <= {30'b0, irq_enable_flag, irq_enable_event};
        ADDRESS_IRQ_STATUS: local_data <= 32'(irq_status);
        ADDRESS_FLAG_POLICY: local_data <= 32'(flag_policy);
        ADDRESS_IDLE_TIMEOUT: local_data <= 32'(idle_timeout);
        ADDRESS_BLOCK_HOLD: local_data <= 32'(block_hold);
        ADDRESS_DEADLINE: local_data <= 32'(deadline);
        ADDRESS_TABLE_SELECT: local_data <= 32'(table_select);
        ADDRESS_TABLE_ADDRESS: local_data <= 32'(table_address);
        ADDRESS_TABLE_STATUS: local_data <= {21'b0, table_errors, 7'b0, table_busy};
        ADDRESS_EVENT_COUNT: local_data <= 32'(event_count);
        ADDRESS_FLAG_WORDS: local_data <= 32'(flag_words);
        default: local_data <= '0;
      endcase
    end

  assign fetch_done = local_done || event_done || flag_done || count_done;

  always_comb begin
    if (event_done) fetch_data = event_data;
    else if (flag_done) fetch_data = flag_data;
    else if (count_done) fetch_data = count_data;
    else fetch_data = local_data;
  end

endmodule
