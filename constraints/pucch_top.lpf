# configuration bank 8 runs at 3.3 V, and the flash clock goes through USRMCLK
SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON;

# reference clock, bank 7 PLL input
LOCATE COMP "ref_clk" SITE "C2";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "ref_clk" 25.000000 MHz;

# PLL outputs after their global buffers (nextpnr derives these from ref_clk as well)
FREQUENCY NET "dp_clk" 75.000000 MHz;
FREQUENCY NET "eth_clk" 125.000000 MHz;
FREQUENCY NET "mem_clk" 100.000000 MHz;

# the two links of a side share one bank, because only the two edge clocks
# of one bank reach both CLKDIVF of the side in nextpnr-ecp5
# link 0, bank 6, clock on PCLKT6_0
LOCATE COMP "link0_clk_p" SITE "H2";
LOCATE COMP "link0_data_p[0]" SITE "K2";
LOCATE COMP "link0_data_p[1]" SITE "K3";
LOCATE COMP "link0_data_p[2]" SITE "L2";
LOCATE COMP "link0_data_p[3]" SITE "K1";
LOCATE COMP "link0_data_p[4]" SITE "N1";
IOBUF PORT "link0_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link0_clk_p" 250.000000 MHz;
FREQUENCY NET "chain[0].receiver.link_clk" 125.000000 MHz;

# link 1, bank 6, clock on PCLKT6_1
LOCATE COMP "link1_clk_p" SITE "H3";
LOCATE COMP "link1_data_p[0]" SITE "N3";
LOCATE COMP "link1_data_p[1]" SITE "P4";
LOCATE COMP "link1_data_p[2]" SITE "P6";
LOCATE COMP "link1_data_p[3]" SITE "R4";
LOCATE COMP "link1_data_p[4]" SITE "R6";
IOBUF PORT "link1_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link1_clk_p" 250.000000 MHz;
FREQUENCY NET "chain[1].receiver.link_clk" 125.000000 MHz;

# link 2, bank 3, clock on PCLKT3_0
LOCATE COMP "link2_clk_p" SITE "H25";
LOCATE COMP "link2_data_p[0]" SITE "K25";
LOCATE COMP "link2_data_p[1]" SITE "K24";
LOCATE COMP "link2_data_p[2]" SITE "L25";
LOCATE COMP "link2_data_p[3]" SITE "K26";
LOCATE COMP "link2_data_p[4]" SITE "N26";
IOBUF PORT "link2_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link2_clk_p" 250.000000 MHz;
FREQUENCY NET "chain[2].receiver.link_clk" 125.000000 MHz;

# link 3, bank 3, clock on PCLKT3_1
LOCATE COMP "link3_clk_p" SITE "H24";
LOCATE COMP "link3_data_p[0]" SITE "N24";
LOCATE COMP "link3_data_p[1]" SITE "P23";
LOCATE COMP "link3_data_p[2]" SITE "P21";
LOCATE COMP "link3_data_p[3]" SITE "R23";
LOCATE COMP "link3_data_p[4]" SITE "R21";
IOBUF PORT "link3_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link3_clk_p" 250.000000 MHz;
FREQUENCY NET "chain[3].receiver.link_clk" 125.000000 MHz;

# RGMII receive, bank 0, clocked by eth_rxc on PCLKT0_0
LOCATE COMP "eth_rxc" SITE "A12";
LOCATE COMP "eth_rx_ctl" SITE "A13";
LOCATE COMP "eth_rxd[0]" SITE "E11";
LOCATE COMP "eth_rxd[1]" SITE "D11";
LOCATE COMP "eth_rxd[2]" SITE "C11";
LOCATE COMP "eth_rxd[3]" SITE "B11";
IOBUF PORT "eth_rxc" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "eth_rx_ctl" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "eth_rxd[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "eth_rxd[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "eth_rxd[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "eth_rxd[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "eth_rxc" 125.000000 MHz;
# the receive clock reaches its logic through a DCCA, whose output nextpnr does not constrain from the port
FREQUENCY NET "eth_rx_clock" 125.000000 MHz;

# RGMII transmit, bank 1, clocked by eth_clk with eth_txc from eth_txc_clk
LOCATE COMP "eth_txc" SITE "E13";
LOCATE COMP "eth_tx_ctl" SITE "E14";
LOCATE COMP "eth_txd[0]" SITE "D13";
LOCATE COMP "eth_txd[1]" SITE "D14";
LOCATE COMP "eth_txd[2]" SITE "C13";
LOCATE COMP "eth_txd[3]" SITE "C14";
IOBUF PORT "eth_txc" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth_tx_ctl" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth_txd[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth_txd[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth_txd[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth_txd[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# PHY management and status, bank 4
LOCATE COMP "eth_mdc" SITE "AA22";
LOCATE COMP "eth_mdio" SITE "AA23";
LOCATE COMP "eth_phy_rst_n" SITE "AB24";
LOCATE COMP "led[0]" SITE "AA24";
LOCATE COMP "led[1]" SITE "AB25";
LOCATE COMP "led[2]" SITE "AA25";
LOCATE COMP "led[3]" SITE "AE25";
LOCATE COMP "reconfig_n" SITE "AD25";
IOBUF PORT "eth_mdc" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "eth_mdio" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "eth_phy_rst_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
# reconfig_n only pulls PROGRAMN low, the board holds it high
IOBUF PORT "reconfig_n" IO_TYPE=LVCMOS33 OPENDRAIN=ON DRIVE=4 SLEWRATE=SLOW;

# SPI flash, bank 8 configuration pins
LOCATE COMP "flash_cs_n" SITE "AB2";
LOCATE COMP "flash_mosi" SITE "AE2";
LOCATE COMP "flash_miso" SITE "AD2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 PULLMODE=UP;
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33 PULLMODE=UP;

# SDRAM clock and command, bank 1, forwarded from mem_clk_pin
LOCATE COMP "sdram_clk" SITE "C16";
LOCATE COMP "sdram_cke" SITE "A16";
LOCATE COMP "sdram_cs_n" SITE "A17";
LOCATE COMP "sdram_ras_n" SITE "B17";
LOCATE COMP "sdram_cas_n" SITE "C17";
LOCATE COMP "sdram_we_n" SITE "D17";
LOCATE COMP "sdram_ba[0]" SITE "E16";
LOCATE COMP "sdram_ba[1]" SITE "B16";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM address, banks 0 and 1
LOCATE COMP "sdram_addr[0]" SITE "D9";
LOCATE COMP "sdram_addr[1]" SITE "C9";
LOCATE COMP "sdram_addr[2]" SITE "E10";
LOCATE COMP "sdram_addr[3]" SITE "D10";
LOCATE COMP "sdram_addr[4]" SITE "C10";
LOCATE COMP "sdram_addr[5]" SITE "B10";
LOCATE COMP "sdram_addr[6]" SITE "A10";
LOCATE COMP "sdram_addr[7]" SITE "A11";
LOCATE COMP "sdram_addr[8]" SITE "B13";
LOCATE COMP "sdram_addr[9]" SITE "B14";
LOCATE COMP "sdram_addr[10]" SITE "A14";
LOCATE COMP "sdram_addr[11]" SITE "A15";
LOCATE COMP "sdram_addr[12]" SITE "D16";
IOBUF PORT "sdram_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM data bytes 0 and 1, bank 0
LOCATE COMP "sdram_dq[0]" SITE "A2";
LOCATE COMP "sdram_dq[1]" SITE "A3";
LOCATE COMP "sdram_dq[2]" SITE "B4";
LOCATE COMP "sdram_dq[3]" SITE "A4";
LOCATE COMP "sdram_dq[4]" SITE "D5";
LOCATE COMP "sdram_dq[5]" SITE "C5";
LOCATE COMP "sdram_dq[6]" SITE "E6";
LOCATE COMP "sdram_dq[7]" SITE "D6";
LOCATE COMP "sdram_dqm[0]" SITE "C6";
LOCATE COMP "sdram_dq[8]" SITE "B6";
LOCATE COMP "sdram_dq[9]" SITE "A5";
LOCATE COMP "sdram_dq[10]" SITE "A6";
LOCATE COMP "sdram_dq[11]" SITE "A8";
LOCATE COMP "sdram_dq[12]" SITE "A9";
LOCATE COMP "sdram_dq[13]" SITE "B8";
LOCATE COMP "sdram_dq[14]" SITE "C8";
LOCATE COMP "sdram_dq[15]" SITE "E8";
LOCATE COMP "sdram_dqm[1]" SITE "D8";

# SDRAM data bytes 2 and 3, bank 1
LOCATE COMP "sdram_dqm[2]" SITE "E17";
LOCATE COMP "sdram_dqm[3]" SITE "C18";
LOCATE COMP "sdram_dq[16]" SITE "D18";
LOCATE COMP "sdram_dq[17]" SITE "E19";
LOCATE COMP "sdram_dq[18]" SITE "D19";
LOCATE COMP "sdram_dq[19]" SITE "C19";
LOCATE COMP "sdram_dq[20]" SITE "B19";
LOCATE COMP "sdram_dq[21]" SITE "A18";
LOCATE COMP "sdram_dq[22]" SITE "A19";
LOCATE COMP "sdram_dq[23]" SITE "A21";
LOCATE COMP "sdram_dq[24]" SITE "A22";
LOCATE COMP "sdram_dq[25]" SITE "B21";
LOCATE COMP "sdram_dq[26]" SITE "C21";
LOCATE COMP "sdram_dq[27]" SITE "D21";
LOCATE COMP "sdram_dq[28]" SITE "E21";
LOCATE COMP "sdram_dq[29]" SITE "C22";
LOCATE COMP "sdram_dq[30]" SITE "D22";
LOCATE COMP "sdram_dq[31]" SITE "A23";

IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
