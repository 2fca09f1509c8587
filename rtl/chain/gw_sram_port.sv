module gw_sram_port #(
  parameter bit IO_CELLS = 1'b1
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        issue_valid,
  input  logic        issue_write,
  input  logic [19:0] issue_address,
  input  logic [35:0] issue_data,
  output logic [35:0] read_data,

  output logic        sram_clk,
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_adv_ld,
  output logic        sram_we_n,
  output logic        sram_oe_n
);

  // command
  logic [19:0] address_q, address_prev;
  logic        ce_n_q, ce_n_prev;
  logic        we_n_q, we_n_prev;
  logic        oe_n_q, oe_n_prev;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      address_q <= '0;
      address_prev <= '0;
      ce_n_q <= 1'b1;
      ce_n_prev <= 1'b1;
      we_n_q <= 1'b1;
      we_n_prev <= 1'b1;
      oe_n_q <= 1'b1;
      oe_n_prev <= 1'b1;
    end else begin
      if (issue_valid) address_q <= issue_address;
      address_prev <= address_q;
      ce_n_q <= !issue_valid;
      ce_n_prev <= ce_n_q;
      we_n_q <= !(issue_valid && issue_write);
      we_n_prev <= we_n_q;
      oe_n_q <= 1'b0;
      oe_n_prev <= oe_n_q;
    end

  // write data, two SRAM cycles behind the address
  logic [2:0]  write_pipe;
  logic        drive_q;
  logic [35:0] data_1, data_2, data_3, data_prev;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pipe <= '0;
      drive_q <= 1'b0;
    end else begin
      write_pipe <= {write_pipe[1:0], issue_valid && issue_write};
      drive_q <= write_pipe[2];
    end

  always_ff @(posedge clk) begin
    data_1 <= issue_data;
    data_2 <= data_1;
    data_3 <= data_2;
    data_prev <= data_3;
  end

  // the bus enable turns at the falling edge, with the data. the path from
  // drive_q is half a cycle with no logic in it.
  logic drive_fall;

  // no reset here, because drive_q clears with the reset and reaches this
  // flop at the next falling edge, while a reset on this flop would be a
  // half-cycle recovery path from every reset copy
  always_ff @(negedge clk)
    drive_fall <= drive_q;

  logic [35:0] dq_out, dq_in;

  // each ODDRX1F gets the previous value on D0 and the new one on D1, so the
  // pin changes at the falling edge and is centred on the rising edge of the
  // forwarded clock, with half a cycle of setup and of hold at the SRAM
  if (IO_CELLS) begin : cells
    ODDRX1F clock_out (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));
    ODDRX1F ce_out (.SCLK(clk), .RST(1'b0), .D0(ce_n_prev), .D1(ce_n_q), .Q(sram_ce_n));
    ODDRX1F we_out (.SCLK(clk), .RST(1'b0), .D0(we_n_prev), .D1(we_n_q), .Q(sram_we_n));
    ODDRX1F oe_out (.SCLK(clk), .RST(1'b0), .D0(oe_n_prev), .D1(oe_n_q), .Q(sram_oe_n));
    ODDRX1F adv_out (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b0), .Q(sram_adv_ld));

    for (genvar i = 0; i < 20; i++) begin : address
      ODDRX1F pin (.SCLK(clk), .RST(1'b0), .D0(address_prev[i]), .D1(address_q[i]), .Q(sram_addr[i]));
    end

    for (genvar i = 0; i < 36; i++) begin : data
      logic fall_unused;
      ODDRX1F out_cell (.SCLK(clk), .RST(1'b0), .D0(data_prev[i]), .D1(data_3[i]), .Q(dq_out[i]));
      IDDRX1F in_cell (.SCLK(clk), .RST(1'b0), .D(sram_dq[i]), .Q0(dq_in[i]), .Q1(fall_unused));
    end
  end else begin : fabric
    // the same cycles in plain registers, for the out-of-context run
    logic [19:0] address_r, address_fall;
    logic        ce_n_r, we_n_r, oe_n_r;
    logic        ce_n_fall, we_n_fall, oe_n_fall;
    logic [35:0] data_r, data_fall, capture;

    always_ff @(posedge clk) begin
      address_r <= address_q;
      ce_n_r <= ce_n_q;
      we_n_r <= we_n_q;
      oe_n_r <= oe_n_q;
      data_r <= data_3;
      capture <= sram_dq;
      dq_in <= capture;
    end

    always_ff @(negedge clk) begin
      address_fall <= address_r;
      ce_n_fall <= ce_n_r;
      we_n_fall <= we_n_r;
      oe_n_fall <= oe_n_r;
      data_fall <= data_r;
    end

    assign sram_clk = clk;
    assign sram_addr = address_fall;
    assign sram_ce_n = ce_n_fall;
    assign sram_we_n = we_n_fall;
    assign sram_oe_n = oe_n_fall;
    assign sram_adv_ld = 1'b0;
    assign dq_out = data_fall;
  end

  assign sram_dq = drive_fall ? dq_out : 'z;
  assign read_data = dq_in;

endmodule
