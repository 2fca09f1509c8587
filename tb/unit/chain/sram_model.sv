// Pipelined NoBL SRAM, 1M x 36, from the figures assumed in the rates
// document: read data valid from tCO after the edge that follows the
// address to tOH after the next, so that it is taken at the second edge;
// write data taken at the second edge.
`timescale 1ns/1ps
module sram_model #(
  parameter realtime T_CO = 3.0,
  parameter realtime T_OH = 1.3,
  parameter realtime T_CLZ = 1.3,
  parameter realtime T_CHZ = 3.0,
  parameter realtime T_H = 0.4
) (
  input  logic        clk,
  input  logic [19:0] addr,
  inout  wire  [35:0] dq,
  input  logic        ce_n,
  input  logic        adv_ld,
  input  logic        we_n,
  input  logic        oe_n,
  input  logic        host_drive,
  input  logic        active,
  output int          errors,
  output int          reads,
  output int          writes
);

  logic [35:0] memory [1 << 20];
  bit          written [1 << 20];

  logic        read_1, read_2, write_1, write_2;
  logic [19:0] address_1, address_2;

  logic [19:0] read_address;
  logic [35:0] out_value;
  logic        out_enable;
  assign dq = out_enable ? out_value : 'z;

  initial begin
    errors = 0;
    reads = 0;
    writes = 0;
    out_enable = 1'b0;
    out_value = 'x;
    read_1 = 1'b0;
    read_2 = 1'b0;
    write_1 = 1'b0;
    write_2 = 1'b0;
  end

  // Inputs are taken T_H after the rising edge and must equal their value in
  // the low half before it, which checks the window and steps over the
  // zero-time glitch of the behavioural ODDRX1F at the edge.
  logic [19:0] addr_low, addr_in;
  logic        ce_n_low, we_n_low, ce_n_in, we_n_in;
  logic [35:0] dq_low, dq_in;

  always @(negedge clk) begin
    #1.0;
    addr_low = addr;
    ce_n_low = ce_n;
    we_n_low = we_n;
    dq_low = dq;
  end

  always @(posedge clk) begin
    #(T_H);
    addr_in = addr;
    ce_n_in = ce_n;
    we_n_in = we_n;
    dq_in = dq;
    if (active && ({addr_in, ce_n_in, we_n_in} !== {addr_low, ce_n_low, we_n_low})) begin
      $display("%t sram: address or control moved inside the window", $realtime);
      errors++;
    end
    if (!ce_n_in && adv_ld) begin
      $display("%t sram: burst advance, which the board ties off", $realtime);
      errors++;
    end
    if (active && ((^{ce_n_in, we_n_in, adv_ld}) === 1'bx || (!ce_n_in && (^addr_in) === 1'bx))) begin
      $display("%t sram: unknown control or address %b %b %h", $realtime, ce_n_in, we_n_in, addr_in);
      errors++;
    end

    // write data two edges after the address
    if (write_2) begin
      if ((^dq_in) === 1'bx || dq_in !== dq_low) begin
        $display("%t sram: write data unknown or moving at %05x: %h %h", $realtime, address_2, dq_in, dq_low);
        errors++;
      end
      memory[address_2] = dq_in;
`ifdef CHAIN_TRACE
      $display("%t sram write %05x %09x", $realtime, address_2, dq_in);
`endif
      written[address_2] = 1'b1;
      writes++;
    end

    // the bus needs an idle clock from a write to a read and from a read to
    // a write
    if (active && write_1 && !ce_n_in && we_n_in) begin
      $display("%t sram: read %05x in the clock after a write", $realtime, addr_in);
      errors++;
    end
    if (active && read_1 && !ce_n_in && !we_n_in) begin
      $display("%t sram: write %05x in the clock after a read", $realtime, addr_in);
      errors++;
    end

    read_2 = read_1;
    write_2 = write_1;
    address_2 = address_1;
    read_1 = !ce_n_in && we_n_in;
    write_1 = !ce_n_in && !we_n_in;
    address_1 = addr_in;
  end

  always @(posedge clk) begin
    // read data driven for the address taken at the edge before
    if (read_1) begin
      read_address = address_1;
      if (!written[read_address]) begin
        $display("%t sram: read of %05x before any write", $realtime, read_address);
        errors++;
      end
      reads++;
      if (out_enable) begin
        #(T_OH) out_value = 'x;
        #(T_CO - T_OH) out_value = memory[read_address];
`ifdef CHAIN_TRACE
        $display("%t sram read %05x %09x", $realtime, read_address, out_value);
`endif
      end else begin
        #(T_CLZ);
        out_enable = 1'b1;
        out_value = 'x;
        #(T_CO - T_CLZ) out_value = memory[read_address];
`ifdef CHAIN_TRACE
        $display("%t sram read %05x %09x", $realtime, read_address, out_value);
`endif
      end
    end else if (out_enable) begin
      #(T_OH) out_value = 'x;
      #(T_CHZ - T_OH) out_enable = 1'b0;
    end
  end

  // the rest of a clear that the testbench shortened
  task automatic erase_from(input int first);
    for (int a = first; a < (1 << 20); a++) begin
      memory[a] = '0;
      written[a] = 1'b1;
    end
  endtask

  // contention: both sides drive the bus
  always @(out_enable or host_drive)
    if (out_enable && host_drive) begin
      $display("%t sram: bus driven by both sides", $realtime);
      errors++;
    end

  // the output enable is held active, as the unit drives it
  always @(posedge clk)
    if (oe_n === 1'b1 && read_1) begin
      $display("%t sram: read with the outputs disabled", $realtime);
      errors++;
    end

endmodule
