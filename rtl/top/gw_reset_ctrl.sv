// runs on the board oscillator, so a request can reset any pll domain
// including the host domain that raised it
module gw_reset_ctrl (
  input  logic clk25,
  input  logic rst_n,
  input  logic locked,
  input  logic [3:0] request,     // host_clk levels: scan, chain, tx, host
  output logic [3:0] domain_reset // asynchronous assert, to each domain's reset synchronizer
);

  // lengths in clk25 cycles. The tx reset is kept to 640 ns (80 tx clocks)
  // because the frame buffers must hold every frame decided while it lasts.
  localparam logic [7:0] STRETCH = 8'd128;
  localparam logic [7:0] STRETCH_TX = 8'd16;
  localparam int DOMAIN_TX = 2;

  logic       power_on;
  logic [7:0] power_count;
  logic       board_reset;
  logic [3:0] request_sync, request_seen;
  logic [3:0][7:0] stretch;

  // board reset and pll lock
  gw_reset_sync pin_sync (.clk(clk25), .rst_in(!rst_n || !locked), .rst_out(board_reset));

  always_ff @(posedge clk25 or posedge board_reset)
    if (board_reset) begin
      power_count <= '0;
      power_on <= 1'b1;
    end else if (power_on) begin
      power_count <= power_count + 1'b1;
      if (&power_count) power_on <= 1'b0;
    end

  // requests
  gw_sync #(.WIDTH(4)) request_synchronizer (
    .clk(clk25), .rst(board_reset), .d(request), .q(request_sync));

  always_ff @(posedge clk25 or posedge board_reset)
    if (board_reset) begin
      request_seen <= '0;
      stretch <= '0;
    end else begin
      request_seen <= request_sync;
      for (int domain = 0; domain < 4; domain++)
        if (request_sync[domain] && !request_seen[domain])
          stretch[domain] <= domain == DOMAIN_TX ? STRETCH_TX : STRETCH;
        else if (stretch[domain] != '0)
          stretch[domain] <= stretch[domain] - 1'b1;
    end

  // registered so that the asynchronous resets never see a glitch
  always_ff @(posedge clk25 or posedge board_reset)
    if (board_reset) domain_reset <= '1;
    else
      for (int domain = 0; domain < 4; domain++)
        domain_reset[domain] <= power_on || (stretch[domain] != '0);

endmodule
