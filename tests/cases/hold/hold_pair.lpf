# CLOCK
LOCATE COMP "clk" SITE "W2";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 100 MHZ;

# GATE AND CAPTURE OUTPUT
LOCATE COMP "gate" SITE "P2";
LOCATE COMP "q" SITE "AA23";
IOBUF PORT "gate" IO_TYPE=LVCMOS25;
IOBUF PORT "q" IO_TYPE=LVCMOS33;

# SHIFT REGISTER
LOCATE COMP "d[0]" SITE "A2";
LOCATE COMP "d[1]" SITE "A3";
LOCATE COMP "d[2]" SITE "B4";
LOCATE COMP "d[3]" SITE "A4";
LOCATE COMP "d[4]" SITE "D5";
LOCATE COMP "d[5]" SITE "C5";
LOCATE COMP "d[6]" SITE "E6";
LOCATE COMP "d[7]" SITE "D6";
LOCATE COMP "d[8]" SITE "C6";
LOCATE COMP "d[9]" SITE "B6";
LOCATE COMP "d[10]" SITE "A5";
LOCATE COMP "d[11]" SITE "A6";
LOCATE COMP "d[12]" SITE "A8";
LOCATE COMP "d[13]" SITE "A9";
LOCATE COMP "d[14]" SITE "B8";
LOCATE COMP "d[15]" SITE "C8";
LOCATE COMP "shift_out[0]" SITE "E13";
LOCATE COMP "shift_out[1]" SITE "E14";
LOCATE COMP "shift_out[2]" SITE "D13";
LOCATE COMP "shift_out[3]" SITE "D14";
LOCATE COMP "shift_out[4]" SITE "C13";
LOCATE COMP "shift_out[5]" SITE "C14";
LOCATE COMP "shift_out[6]" SITE "B13";
LOCATE COMP "shift_out[7]" SITE "B14";
LOCATE COMP "shift_out[8]" SITE "A14";
LOCATE COMP "shift_out[9]" SITE "A15";
LOCATE COMP "shift_out[10]" SITE "D16";
LOCATE COMP "shift_out[11]" SITE "E16";
LOCATE COMP "shift_out[12]" SITE "B16";
LOCATE COMP "shift_out[13]" SITE "C16";
LOCATE COMP "shift_out[14]" SITE "A16";
LOCATE COMP "shift_out[15]" SITE "A17";
IOBUF PORT "d[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[8]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[9]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[10]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[11]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[12]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[13]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[14]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[15]" IO_TYPE=LVCMOS33;
IOBUF PORT "shift_out[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "shift_out[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "shift_out[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "shift_out[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "shift_out[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "shift_out[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "shift_out[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "shift_out[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "shift_out[8]" IO_TYPE=LVCMOS33;
IOBUF PORT "shift_out[9]" IO_TYPE=LVCMOS33;
IOBUF PORT "shift_out[10]" IO_TYPE=LVCMOS33;
IOBUF PORT "shift_out[11]" IO_TYPE=LVCMOS33;
IOBUF PORT "shift_out[12]" IO_TYPE=LVCMOS33;
IOBUF PORT "shift_out[13]" IO_TYPE=LVCMOS33;
IOBUF PORT "shift_out[14]" IO_TYPE=LVCMOS33;
IOBUF PORT "shift_out[15]" IO_TYPE=LVCMOS33;
