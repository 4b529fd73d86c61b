# DETECTOR CHIP 0, BANK 7
LOCATE COMP "chip0_clk_p" SITE "N6";
IOBUF PORT "chip0_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "chip0_clk_p" 240 MHZ;

LOCATE COMP "chip0_data_p[0]" SITE "M6";
LOCATE COMP "chip0_data_p[1]" SITE "K5";
LOCATE COMP "chip0_data_p[2]" SITE "H4";
LOCATE COMP "chip0_data_p[3]" SITE "J6";
LOCATE COMP "chip0_data_p[4]" SITE "F5";
LOCATE COMP "chip0_data_p[5]" SITE "E4";
LOCATE COMP "chip0_data_p[6]" SITE "F2";
LOCATE COMP "chip0_data_p[7]" SITE "V3";
IOBUF PORT "chip0_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip0_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip0_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip0_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip0_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip0_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip0_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip0_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# DETECTOR CHIP 1, BANK 6
LOCATE COMP "chip1_clk_p" SITE "H2";
IOBUF PORT "chip1_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "chip1_clk_p" 240 MHZ;

# Pair N1/N2 is left free because N2 is the bank's VREF1 pin.
LOCATE COMP "chip1_data_p[0]" SITE "K2";
LOCATE COMP "chip1_data_p[1]" SITE "K3";
LOCATE COMP "chip1_data_p[2]" SITE "L2";
LOCATE COMP "chip1_data_p[3]" SITE "K1";
LOCATE COMP "chip1_data_p[4]" SITE "N3";
LOCATE COMP "chip1_data_p[5]" SITE "P4";
LOCATE COMP "chip1_data_p[6]" SITE "P6";
LOCATE COMP "chip1_data_p[7]" SITE "R4";
IOBUF PORT "chip1_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip1_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip1_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip1_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip1_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip1_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip1_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip1_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# DETECTOR CHIP 2, BANK 2
LOCATE COMP "chip2_clk_p" SITE "N21";
IOBUF PORT "chip2_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "chip2_clk_p" 240 MHZ;

LOCATE COMP "chip2_data_p[0]" SITE "M21";
LOCATE COMP "chip2_data_p[1]" SITE "K22";
LOCATE COMP "chip2_data_p[2]" SITE "H23";
LOCATE COMP "chip2_data_p[3]" SITE "J21";
LOCATE COMP "chip2_data_p[4]" SITE "F22";
LOCATE COMP "chip2_data_p[5]" SITE "E23";
LOCATE COMP "chip2_data_p[6]" SITE "F25";
LOCATE COMP "chip2_data_p[7]" SITE "V24";
IOBUF PORT "chip2_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip2_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip2_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip2_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip2_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip2_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip2_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip2_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# DETECTOR CHIP 3, BANK 3
LOCATE COMP "chip3_clk_p" SITE "H25";
IOBUF PORT "chip3_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "chip3_clk_p" 240 MHZ;

# Pair N25/N26 is left free because N25 is the bank's VREF1 pin.
LOCATE COMP "chip3_data_p[0]" SITE "K25";
LOCATE COMP "chip3_data_p[1]" SITE "K24";
LOCATE COMP "chip3_data_p[2]" SITE "L25";
LOCATE COMP "chip3_data_p[3]" SITE "K26";
LOCATE COMP "chip3_data_p[4]" SITE "N24";
LOCATE COMP "chip3_data_p[5]" SITE "P23";
LOCATE COMP "chip3_data_p[6]" SITE "P21";
LOCATE COMP "chip3_data_p[7]" SITE "R23";
IOBUF PORT "chip3_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip3_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip3_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip3_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip3_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip3_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip3_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "chip3_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# REFERENCE CLOCK AND T0, BANK 6
LOCATE COMP "ref_clk" SITE "W2";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "ref_clk" 40 MHZ;

LOCATE COMP "t0_p" SITE "P2";
IOBUF PORT "t0_p" IO_TYPE=LVDS;

# SDRAM, BANKS 0 AND 1
LOCATE COMP "sdram_a[0]" SITE "A2";
LOCATE COMP "sdram_a[1]" SITE "A3";
LOCATE COMP "sdram_a[2]" SITE "B4";
LOCATE COMP "sdram_a[3]" SITE "A4";
LOCATE COMP "sdram_a[4]" SITE "D5";
LOCATE COMP "sdram_a[5]" SITE "C5";
LOCATE COMP "sdram_a[6]" SITE "E6";
LOCATE COMP "sdram_a[7]" SITE "D6";
LOCATE COMP "sdram_a[8]" SITE "C6";
LOCATE COMP "sdram_a[9]" SITE "B6";
LOCATE COMP "sdram_a[10]" SITE "A5";
LOCATE COMP "sdram_a[11]" SITE "A6";
LOCATE COMP "sdram_ba[0]" SITE "A8";
LOCATE COMP "sdram_ba[1]" SITE "A9";
LOCATE COMP "sdram_cke" SITE "B8";
LOCATE COMP "sdram_clk" SITE "C8";
LOCATE COMP "sdram_cs_n" SITE "E13";
LOCATE COMP "sdram_ras_n" SITE "E14";
LOCATE COMP "sdram_cas_n" SITE "D13";
LOCATE COMP "sdram_we_n" SITE "D14";

LOCATE COMP "sdram_dq[0]" SITE "C13";
LOCATE COMP "sdram_dq[1]" SITE "C14";
LOCATE COMP "sdram_dq[2]" SITE "B13";
LOCATE COMP "sdram_dq[3]" SITE "B14";
LOCATE COMP "sdram_dq[4]" SITE "A14";
LOCATE COMP "sdram_dq[5]" SITE "A15";
LOCATE COMP "sdram_dq[6]" SITE "D16";
LOCATE COMP "sdram_dq[7]" SITE "E16";
LOCATE COMP "sdram_dqm[0]" SITE "B16";
LOCATE COMP "sdram_dq[8]" SITE "C16";
LOCATE COMP "sdram_dq[9]" SITE "A16";
LOCATE COMP "sdram_dq[10]" SITE "A17";
LOCATE COMP "sdram_dq[11]" SITE "B17";
LOCATE COMP "sdram_dq[12]" SITE "C17";
LOCATE COMP "sdram_dq[13]" SITE "D17";
LOCATE COMP "sdram_dq[14]" SITE "E17";
LOCATE COMP "sdram_dq[15]" SITE "C18";
LOCATE COMP "sdram_dqm[1]" SITE "D18";
LOCATE COMP "sdram_dq[16]" SITE "E19";
LOCATE COMP "sdram_dq[17]" SITE "D19";
LOCATE COMP "sdram_dq[18]" SITE "C19";
LOCATE COMP "sdram_dq[19]" SITE "B19";
LOCATE COMP "sdram_dq[20]" SITE "A18";
LOCATE COMP "sdram_dq[21]" SITE "A19";
LOCATE COMP "sdram_dq[22]" SITE "A21";
LOCATE COMP "sdram_dq[23]" SITE "A22";
LOCATE COMP "sdram_dqm[2]" SITE "B21";
LOCATE COMP "sdram_dq[24]" SITE "C21";
LOCATE COMP "sdram_dq[25]" SITE "D21";
LOCATE COMP "sdram_dq[26]" SITE "E21";
LOCATE COMP "sdram_dq[27]" SITE "C22";
LOCATE COMP "sdram_dq[28]" SITE "D22";
LOCATE COMP "sdram_dq[29]" SITE "A23";
LOCATE COMP "sdram_dq[30]" SITE "B23";
LOCATE COMP "sdram_dq[31]" SITE "A24";
LOCATE COMP "sdram_dqm[3]" SITE "A25";

IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# RGMII PHY, BANK 0
LOCATE COMP "eth_rxc" SITE "A12";
IOBUF PORT "eth_rxc" IO_TYPE=LVCMOS33;
FREQUENCY PORT "eth_rxc" 125 MHZ;

LOCATE COMP "eth_rx_ctl" SITE "C11";
LOCATE COMP "eth_rxd[0]" SITE "B11";
LOCATE COMP "eth_rxd[1]" SITE "E11";
LOCATE COMP "eth_rxd[2]" SITE "D11";
LOCATE COMP "eth_rxd[3]" SITE "A13";
IOBUF PORT "eth_rx_ctl" IO_TYPE=LVCMOS33;
IOBUF PORT "eth_rxd[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "eth_rxd[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "eth_rxd[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "eth_rxd[3]" IO_TYPE=LVCMOS33;

LOCATE COMP "eth_txc" SITE "A11";
LOCATE COMP "eth_tx_ctl" SITE "A10";
LOCATE COMP "eth_txd[0]" SITE "E10";
LOCATE COMP "eth_txd[1]" SITE "D10";
LOCATE COMP "eth_txd[2]" SITE "C10";
LOCATE COMP "eth_txd[3]" SITE "B10";
IOBUF PORT "eth_txc" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "eth_tx_ctl" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "eth_txd[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "eth_txd[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "eth_txd[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "eth_txd[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

LOCATE COMP "eth_mdc" SITE "D9";
LOCATE COMP "eth_mdio" SITE "C9";
LOCATE COMP "eth_rst_n" SITE "E8";
IOBUF PORT "eth_mdc" IO_TYPE=LVCMOS33;
IOBUF PORT "eth_mdio" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "eth_rst_n" IO_TYPE=LVCMOS33;

# SCAN MARKERS, RESET AND LEDS, BANK 4
LOCATE COMP "line_marker" SITE "AA22";
LOCATE COMP "frame_marker" SITE "AA23";
LOCATE COMP "reset_n" SITE "AB24";
IOBUF PORT "line_marker" IO_TYPE=LVCMOS33;
IOBUF PORT "frame_marker" IO_TYPE=LVCMOS33;
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

LOCATE COMP "led[0]" SITE "AB25";
LOCATE COMP "led[1]" SITE "AA25";
LOCATE COMP "led[2]" SITE "AE25";
LOCATE COMP "led[3]" SITE "AD25";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;

# INTERNAL CLOCKS
# Net names as synthesis leaves them. nextpnr skips a line whose net does not
# exist with only a warning, so scripts/check_clocks.py fails every pack and
# place-and-route run on such a line.
FREQUENCY NET "path[0].rx_clk" 120 MHZ;
FREQUENCY NET "path[1].rx_clk" 120 MHZ;
FREQUENCY NET "path[2].rx_clk" 120 MHZ;
FREQUENCY NET "path[3].rx_clk" 120 MHZ;
FREQUENCY NET "core_clk" 90 MHZ;
FREQUENCY NET "time_clk" 160 MHZ;
FREQUENCY NET "sdram_clk_int" 100 MHZ;
FREQUENCY NET "eth_tx_clk" 125 MHZ;
FREQUENCY NET "eth_rx_clk" 125 MHZ;
