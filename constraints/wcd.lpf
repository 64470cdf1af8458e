# Pin and I/O constraints of wcd_top, shared by both variants

# Reference clock, bank 0 primary clock pin
LOCATE COMP "osc_25" SITE "A12";
IOBUF PORT "osc_25" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_25" 25 MHZ;

# Board reset and controller strap, bank 0
LOCATE COMP "rst_n" SITE "A13";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "ctrl_id" SITE "D11";
IOBUF PORT "ctrl_id" IO_TYPE=LVCMOS33 PULLMODE=NONE;

# Register bus, bank 0. SCLK is oversampled by the 50 MHz register clock, so it
# needs no clock pin.
LOCATE COMP "spi_sclk" SITE "E11";
IOBUF PORT "spi_sclk" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "spi_cs_n" SITE "C11";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_mosi" SITE "B11";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "spi_miso" SITE "A11";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "irq_n" SITE "A10";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# SRAM A, banks 0 and 1, 133.33 MHz
LOCATE COMP "sa_dq[0]" SITE "A2";
IOBUF PORT "sa_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[1]" SITE "A3";
IOBUF PORT "sa_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[2]" SITE "B4";
IOBUF PORT "sa_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[3]" SITE "A4";
IOBUF PORT "sa_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[4]" SITE "D5";
IOBUF PORT "sa_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[5]" SITE "C5";
IOBUF PORT "sa_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[6]" SITE "E6";
IOBUF PORT "sa_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[7]" SITE "D6";
IOBUF PORT "sa_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[8]" SITE "C6";
IOBUF PORT "sa_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[9]" SITE "B6";
IOBUF PORT "sa_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[10]" SITE "A5";
IOBUF PORT "sa_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[11]" SITE "A6";
IOBUF PORT "sa_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[12]" SITE "A8";
IOBUF PORT "sa_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[13]" SITE "A9";
IOBUF PORT "sa_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[14]" SITE "B8";
IOBUF PORT "sa_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[15]" SITE "C8";
IOBUF PORT "sa_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[16]" SITE "E8";
IOBUF PORT "sa_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[17]" SITE "D8";
IOBUF PORT "sa_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[18]" SITE "D9";
IOBUF PORT "sa_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[19]" SITE "C9";
IOBUF PORT "sa_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[20]" SITE "E10";
IOBUF PORT "sa_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[21]" SITE "D10";
IOBUF PORT "sa_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[22]" SITE "C10";
IOBUF PORT "sa_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[23]" SITE "B10";
IOBUF PORT "sa_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[24]" SITE "E13";
IOBUF PORT "sa_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[25]" SITE "E14";
IOBUF PORT "sa_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[26]" SITE "D13";
IOBUF PORT "sa_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[27]" SITE "D14";
IOBUF PORT "sa_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[28]" SITE "C13";
IOBUF PORT "sa_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[29]" SITE "C14";
IOBUF PORT "sa_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[30]" SITE "B13";
IOBUF PORT "sa_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[31]" SITE "B14";
IOBUF PORT "sa_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[32]" SITE "A14";
IOBUF PORT "sa_dq[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[33]" SITE "A15";
IOBUF PORT "sa_dq[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[34]" SITE "D16";
IOBUF PORT "sa_dq[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[35]" SITE "E16";
IOBUF PORT "sa_dq[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[0]" SITE "B16";
IOBUF PORT "sa_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[1]" SITE "C16";
IOBUF PORT "sa_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[2]" SITE "A16";
IOBUF PORT "sa_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[3]" SITE "A17";
IOBUF PORT "sa_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[4]" SITE "B17";
IOBUF PORT "sa_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[5]" SITE "C17";
IOBUF PORT "sa_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[6]" SITE "D17";
IOBUF PORT "sa_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[7]" SITE "E17";
IOBUF PORT "sa_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[8]" SITE "C18";
IOBUF PORT "sa_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[9]" SITE "D18";
IOBUF PORT "sa_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[10]" SITE "E19";
IOBUF PORT "sa_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[11]" SITE "D19";
IOBUF PORT "sa_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[12]" SITE "C19";
IOBUF PORT "sa_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[13]" SITE "B19";
IOBUF PORT "sa_addr[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[14]" SITE "A18";
IOBUF PORT "sa_addr[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[15]" SITE "A19";
IOBUF PORT "sa_addr[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[16]" SITE "A21";
IOBUF PORT "sa_addr[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[17]" SITE "A22";
IOBUF PORT "sa_addr[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[18]" SITE "B21";
IOBUF PORT "sa_addr[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[19]" SITE "C21";
IOBUF PORT "sa_addr[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_clk" SITE "D21";
IOBUF PORT "sa_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_ce_n" SITE "E21";
IOBUF PORT "sa_ce_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_we_n" SITE "C22";
IOBUF PORT "sa_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_adv" SITE "D22";
IOBUF PORT "sa_adv" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_oe_n" SITE "A23";
IOBUF PORT "sa_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SRAM B, banks 3 and 4, 133.33 MHz
LOCATE COMP "sb_dq[0]" SITE "H24";
IOBUF PORT "sb_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[1]" SITE "J24";
IOBUF PORT "sb_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[2]" SITE "H25";
IOBUF PORT "sb_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[3]" SITE "H26";
IOBUF PORT "sb_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[4]" SITE "K25";
IOBUF PORT "sb_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[5]" SITE "J26";
IOBUF PORT "sb_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[6]" SITE "K24";
IOBUF PORT "sb_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[7]" SITE "L24";
IOBUF PORT "sb_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[8]" SITE "L25";
IOBUF PORT "sb_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[9]" SITE "M26";
IOBUF PORT "sb_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[10]" SITE "K26";
IOBUF PORT "sb_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[11]" SITE "L26";
IOBUF PORT "sb_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[12]" SITE "N26";
IOBUF PORT "sb_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[13]" SITE "N25";
IOBUF PORT "sb_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[14]" SITE "N24";
IOBUF PORT "sb_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[15]" SITE "M24";
IOBUF PORT "sb_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[16]" SITE "P23";
IOBUF PORT "sb_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[17]" SITE "P22";
IOBUF PORT "sb_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[18]" SITE "P21";
IOBUF PORT "sb_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[19]" SITE "N23";
IOBUF PORT "sb_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[20]" SITE "R23";
IOBUF PORT "sb_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[21]" SITE "T22";
IOBUF PORT "sb_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[22]" SITE "R21";
IOBUF PORT "sb_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[23]" SITE "T23";
IOBUF PORT "sb_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[24]" SITE "V23";
IOBUF PORT "sb_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[25]" SITE "U22";
IOBUF PORT "sb_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[26]" SITE "U21";
IOBUF PORT "sb_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[27]" SITE "U23";
IOBUF PORT "sb_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[28]" SITE "W23";
IOBUF PORT "sb_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[29]" SITE "V21";
IOBUF PORT "sb_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[30]" SITE "W22";
IOBUF PORT "sb_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[31]" SITE "W21";
IOBUF PORT "sb_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[32]" SITE "T24";
IOBUF PORT "sb_dq[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[33]" SITE "U24";
IOBUF PORT "sb_dq[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[34]" SITE "R24";
IOBUF PORT "sb_dq[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[35]" SITE "P24";
IOBUF PORT "sb_dq[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[0]" SITE "P25";
IOBUF PORT "sb_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[1]" SITE "P26";
IOBUF PORT "sb_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[2]" SITE "T25";
IOBUF PORT "sb_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[3]" SITE "R26";
IOBUF PORT "sb_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[4]" SITE "V26";
IOBUF PORT "sb_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[5]" SITE "U25";
IOBUF PORT "sb_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[6]" SITE "U26";
IOBUF PORT "sb_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[7]" SITE "T26";
IOBUF PORT "sb_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[8]" SITE "V24";
IOBUF PORT "sb_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[9]" SITE "W26";
IOBUF PORT "sb_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[10]" SITE "W25";
IOBUF PORT "sb_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[11]" SITE "W24";
IOBUF PORT "sb_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[12]" SITE "AA22";
IOBUF PORT "sb_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[13]" SITE "AA23";
IOBUF PORT "sb_addr[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[14]" SITE "AB24";
IOBUF PORT "sb_addr[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[15]" SITE "AA24";
IOBUF PORT "sb_addr[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[16]" SITE "AB25";
IOBUF PORT "sb_addr[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[17]" SITE "AA25";
IOBUF PORT "sb_addr[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[18]" SITE "AE25";
IOBUF PORT "sb_addr[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[19]" SITE "AD25";
IOBUF PORT "sb_addr[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_clk" SITE "AF25";
IOBUF PORT "sb_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_ce_n" SITE "AE26";
IOBUF PORT "sb_ce_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_we_n" SITE "AD26";
IOBUF PORT "sb_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_adv" SITE "AC26";
IOBUF PORT "sb_adv" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_oe_n" SITE "AB26";
IOBUF PORT "sb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# Host link receive, bank 6 on C sites. The forwarded clock sits on a PCLK
# pair that reaches the bank 6 edge clocks. Receive and transmit share bank 6
# because each side of the die has one CLKDIVF per edge clock index, and two
# banks would both take index 0.
LOCATE COMP "hrx_clk" SITE "H2";
IOBUF PORT "hrx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "hrx_clk" 250 MHZ;
LOCATE COMP "hrx_data[0]" SITE "K1";
IOBUF PORT "hrx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "hrx_data[1]" SITE "N3";
IOBUF PORT "hrx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "hrx_data[2]" SITE "P6";
IOBUF PORT "hrx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "hrx_data[3]" SITE "R6";
IOBUF PORT "hrx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "hrx_data[4]" SITE "U6";
IOBUF PORT "hrx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "hrx_data[5]" SITE "W5";
IOBUF PORT "hrx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "hrx_data[6]" SITE "R3";
IOBUF PORT "hrx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "hrx_data[7]" SITE "T2";
IOBUF PORT "hrx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Host link transmit, bank 6, true LVDS outputs on A sites
LOCATE COMP "htx_clk" SITE "P2";
IOBUF PORT "htx_clk" IO_TYPE=LVDS;
LOCATE COMP "htx_data[0]" SITE "K2";
IOBUF PORT "htx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "htx_data[1]" SITE "L2";
IOBUF PORT "htx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "htx_data[2]" SITE "N1";
IOBUF PORT "htx_data[2]" IO_TYPE=LVDS;
LOCATE COMP "htx_data[3]" SITE "P4";
IOBUF PORT "htx_data[3]" IO_TYPE=LVDS;
LOCATE COMP "htx_data[4]" SITE "R4";
IOBUF PORT "htx_data[4]" IO_TYPE=LVDS;
LOCATE COMP "htx_data[5]" SITE "V4";
IOBUF PORT "htx_data[5]" IO_TYPE=LVDS;
LOCATE COMP "htx_data[6]" SITE "W4";
IOBUF PORT "htx_data[6]" IO_TYPE=LVDS;
LOCATE COMP "htx_data[7]" SITE "T3";
IOBUF PORT "htx_data[7]" IO_TYPE=LVDS;

# Mirror link receive, bank 2, forwarded clock on a PCLK pair
LOCATE COMP "mrx_clk" SITE "N21";
IOBUF PORT "mrx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "mrx_clk" 250 MHZ;
LOCATE COMP "mrx_data[0]" SITE "B26";
IOBUF PORT "mrx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "mrx_data[1]" SITE "E24";
IOBUF PORT "mrx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "mrx_data[2]" SITE "E23";
IOBUF PORT "mrx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "mrx_data[3]" SITE "H23";
IOBUF PORT "mrx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Mirror link transmit, bank 2, true LVDS outputs on A sites
LOCATE COMP "mtx_clk" SITE "D25";
IOBUF PORT "mtx_clk" IO_TYPE=LVDS;
LOCATE COMP "mtx_data[0]" SITE "D23";
IOBUF PORT "mtx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "mtx_data[1]" SITE "F25";
IOBUF PORT "mtx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "mtx_data[2]" SITE "F22";
IOBUF PORT "mtx_data[2]" IO_TYPE=LVDS;
LOCATE COMP "mtx_data[3]" SITE "J21";
IOBUF PORT "mtx_data[3]" IO_TYPE=LVDS;
