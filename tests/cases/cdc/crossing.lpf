LOCATE COMP "clk_a" SITE "P6";
LOCATE COMP "clk_b" SITE "N6";
LOCATE COMP "d" SITE "P4";
LOCATE COMP "q" SITE "P5";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;
IOBUF PORT "d" IO_TYPE=LVCMOS33;
IOBUF PORT "q" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_a" 125 MHZ;
FREQUENCY PORT "clk_b" 50 MHZ;
