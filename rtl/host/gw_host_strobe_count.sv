module gw_host_strobe_count #(
  parameter int COUNT = 1,
  parameter int WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [COUNT-1:0]       strobe,
  output logic [COUNT*WIDTH-1:0] gray
);

  // The count is kept in Gray code alone, so only one bit moves per strobe.
  // The parity of the count picks the bit to flip: bit 0 after an even count,
  // otherwise the bit above the lowest one, and the top bit on the wrap.
  for (genvar i = 0; i < COUNT; i++) begin : front
    logic             odd, lower_clear;
    logic [WIDTH-1:0] code, flip;

    always_comb begin
      flip[0] = !odd;
      lower_clear = 1'b1;
      for (int b = 1; b < WIDTH - 1; b++) begin
        flip[b] = odd && code[b-1] && lower_clear;
        lower_clear = lower_clear && !code[b-1];
      end
      flip[WIDTH-1] = odd && lower_clear;
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        odd <= 1'b0;
        code <= '0;
      end else if (strobe[i]) begin
        odd <= !odd;
        code <= code ^ flip;
      end

    assign gray[i*WIDTH +: WIDTH] = code;
  end

endmodule
