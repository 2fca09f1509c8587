module report_pair (
    input  spi_sclk,
    input  host_clk,
    input  d,
    output q,
    output r
);

    reg       shift;
    reg [1:0] to_host;
    reg       host_bit;
    reg [1:0] to_sclk;

    always @(posedge spi_sclk)
        shift <= d;

    // two-flop synchronizers in each direction
    always @(posedge host_clk) begin
        to_host  <= {to_host[0], shift};
        host_bit <= to_host[1] ^ d;
    end

    always @(posedge spi_sclk)
        to_sclk <= {to_sclk[0], host_bit};

    assign q = to_host[1];
    assign r = to_sclk[1];

endmodule
