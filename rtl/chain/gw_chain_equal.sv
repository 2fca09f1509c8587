// a == b on a carry chain, two bits to each half of a CCU2C, because the
// LUT tree that synthesis builds for a wide compare takes about twice the
// cells. the half after the last pair passes the carry out.
module gw_chain_equal #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             equal
);

`ifdef SYNTHESIS
  localparam int PAIRS = (WIDTH + 1) / 2;
  localparam int CELLS = PAIRS / 2 + 1;

  logic [2*PAIRS-1:0] a_wide, b_wide;
  logic [2*CELLS-1:0][3:0] inputs;
  logic [2*CELLS-1:0] sums;
  logic [CELLS:0] carry;

  assign a_wide = (2*PAIRS)'(a);
  assign b_wide = (2*PAIRS)'(b);

  always_comb
    for (int half = 0; half < 2 * CELLS; half++)
      inputs[half] = half < PAIRS ? {b_wide[2*half+1], a_wide[2*half+1], b_wide[2*half], a_wide[2*half]} : 4'd0;

  assign carry[0] = 1'b1;

  // a half that holds a pair passes the carry when both bits match and
  // generates none; the half after the last pair shows the carry on its sum
  for (genvar link = 0; link < CELLS; link++) begin : links
    localparam bit [15:0] INIT0 = 2 * link < PAIRS ? 16'h9009 : 16'h0000;
    localparam bit [15:0] INIT1 = 2 * link + 1 < PAIRS ? 16'h9009 : 16'h0000;
    CCU2C #(
      .INIT0(INIT0), .INIT1(INIT1),
      .INJECT1_0(2 * link < PAIRS ? "YES" : "NO"), .INJECT1_1(2 * link + 1 < PAIRS ? "YES" : "NO")
    ) chain (
      .CIN(carry[link]),
      .A0(inputs[2*link][0]), .B0(inputs[2*link][1]), .C0(inputs[2*link][2]), .D0(inputs[2*link][3]),
      .A1(inputs[2*link+1][0]), .B1(inputs[2*link+1][1]), .C1(inputs[2*link+1][2]), .D1(inputs[2*link+1][3]),
      .S0(sums[2*link]), .S1(sums[2*link+1]), .COUT(carry[link+1]));
  end

  assign equal = sums[PAIRS];
`else
  assign equal = a == b;
`endif

endmodule

`ifdef SYNTHESIS
// port and parameter list of the device cell for read_slang, which the flow's
// cell list does not hold; synth_ecp5 keeps the instances as that cell
(* blackbox *)
module CCU2C #(
  parameter [15:0] INIT0 = 16'h0000,
  parameter [15:0] INIT1 = 16'h0000,
  parameter INJECT1_0 = "YES",
  parameter INJECT1_1 = "YES"
) (
  input  logic CIN, A0, B0, C0, D0, A1, B1, C1, D1,
  output logic S0, S1, COUT
);
endmodule
`endif
