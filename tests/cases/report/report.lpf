FREQUENCY PORT "spi_sclk" 50 MHZ;
FREQUENCY PORT "host_clk" 50 MHZ;

LOCATE COMP "spi_sclk" SITE "H2";
IOBUF PORT "spi_sclk" IO_TYPE=LVCMOS33;
LOCATE COMP "host_clk" SITE "W2";
IOBUF PORT "host_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "d" SITE "J3";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "H1";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
LOCATE COMP "r" SITE "H3";
IOBUF PORT "r" IO_TYPE=LVCMOS33;
