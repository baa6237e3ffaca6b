# Uplink combiner pins and clocks, LFE5U-85F CABGA381

# Configuration bank 8
SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON;

# Reference clock, 30.72 MHz, bank 6 LLC_GPLL0T_IN
LOCATE COMP "ref_clk" SITE "P3";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "ref_clk" 30.72 MHZ;

# Oscillator, 25 MHz, bank 0 ULC_GPLL1T_IN
LOCATE COMP "osc_clk" SITE "A6";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc_clk" 25 MHZ;

# Derived clocks
FREQUENCY NET "clk_datapath" 122.88 MHZ;
FREQUENCY NET "clk_solver" 92.16 MHZ;
FREQUENCY NET "clk_control" 61.44 MHZ;
FREQUENCY NET "clk_tx" 125 MHZ;

# Link L, bank 6, forwarded clock on PCLKT6_0
LOCATE COMP "link_l_clk" SITE "H2";
IOBUF PORT "link_l_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_l_clk" 245.76 MHZ;
# The divided link clocks have no net in the top level, so they are named by
# their path in the joined netlist
FREQUENCY NET "u_link.side[0].link.link_clk" 122.88 MHZ;

LOCATE COMP "link_l_frame" SITE "J4";
LOCATE COMP "link_l_data[0]" SITE "J3";
LOCATE COMP "link_l_data[1]" SITE "K2";
LOCATE COMP "link_l_data[2]" SITE "H1";
LOCATE COMP "link_l_data[3]" SITE "K4";
LOCATE COMP "link_l_data[4]" SITE "L4";
LOCATE COMP "link_l_data[5]" SITE "M4";
LOCATE COMP "link_l_data[6]" SITE "N4";
LOCATE COMP "link_l_data[7]" SITE "N3";
IOBUF PORT "link_l_frame" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_l_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_l_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_l_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_l_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_l_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_l_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_l_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_l_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Link R, bank 2, forwarded clock on PCLKT2_0
LOCATE COMP "link_r_clk" SITE "J20";
IOBUF PORT "link_r_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_r_clk" 245.76 MHZ;
FREQUENCY NET "u_link.side[1].link.link_clk" 122.88 MHZ;

LOCATE COMP "link_r_frame" SITE "J19";
LOCATE COMP "link_r_data[0]" SITE "G19";
LOCATE COMP "link_r_data[1]" SITE "J18";
LOCATE COMP "link_r_data[2]" SITE "E20";
LOCATE COMP "link_r_data[3]" SITE "F20";
LOCATE COMP "link_r_data[4]" SITE "C20";
LOCATE COMP "link_r_data[5]" SITE "D20";
LOCATE COMP "link_r_data[6]" SITE "H18";
LOCATE COMP "link_r_data[7]" SITE "J17";
IOBUF PORT "link_r_frame" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_r_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_r_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_r_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_r_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_r_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_r_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_r_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_r_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# RGMII port 0, bank 0, receive clock on PCLKT0_0
LOCATE COMP "rgmii0_rxc" SITE "B11";
IOBUF PORT "rgmii0_rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii0_rxc" 125 MHZ;

LOCATE COMP "rgmii0_rx_ctl" SITE "C11";
LOCATE COMP "rgmii0_rxd[0]" SITE "A10";
LOCATE COMP "rgmii0_rxd[1]" SITE "A11";
LOCATE COMP "rgmii0_rxd[2]" SITE "A9";
LOCATE COMP "rgmii0_rxd[3]" SITE "B10";
IOBUF PORT "rgmii0_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_rxd[3]" IO_TYPE=LVCMOS25;

LOCATE COMP "rgmii0_txc" SITE "B9";
LOCATE COMP "rgmii0_tx_ctl" SITE "C10";
LOCATE COMP "rgmii0_txd[0]" SITE "D10";
LOCATE COMP "rgmii0_txd[1]" SITE "E10";
LOCATE COMP "rgmii0_txd[2]" SITE "C9";
LOCATE COMP "rgmii0_txd[3]" SITE "D9";
IOBUF PORT "rgmii0_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii0_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii0_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii0_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii0_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii0_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII port 1, bank 1, receive clock on PCLKT1_0
LOCATE COMP "rgmii1_rxc" SITE "B12";
IOBUF PORT "rgmii1_rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii1_rxc" 125 MHZ;

LOCATE COMP "rgmii1_rx_ctl" SITE "C12";
LOCATE COMP "rgmii1_rxd[0]" SITE "D11";
LOCATE COMP "rgmii1_rxd[1]" SITE "E11";
LOCATE COMP "rgmii1_rxd[2]" SITE "D12";
LOCATE COMP "rgmii1_rxd[3]" SITE "E12";
IOBUF PORT "rgmii1_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_rxd[3]" IO_TYPE=LVCMOS25;

LOCATE COMP "rgmii1_txc" SITE "A12";
LOCATE COMP "rgmii1_tx_ctl" SITE "A13";
LOCATE COMP "rgmii1_txd[0]" SITE "B13";
LOCATE COMP "rgmii1_txd[1]" SITE "C13";
LOCATE COMP "rgmii1_txd[2]" SITE "D13";
LOCATE COMP "rgmii1_txd[3]" SITE "E13";
IOBUF PORT "rgmii1_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii1_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii1_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii1_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii1_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii1_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# Control clock interfaces: PHY management, bank 0
LOCATE COMP "mdc" SITE "A7";
LOCATE COMP "mdio" SITE "A8";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;

# Control clock interfaces: transceiver L SPI and reset, bank 7
LOCATE COMP "trx_l_sclk" SITE "C4";
LOCATE COMP "trx_l_mosi" SITE "B4";
LOCATE COMP "trx_l_miso" SITE "A3";
LOCATE COMP "trx_l_cs_n" SITE "B3";
LOCATE COMP "trx_l_rst_n" SITE "E4";
IOBUF PORT "trx_l_sclk" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "trx_l_mosi" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "trx_l_miso" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
IOBUF PORT "trx_l_cs_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "trx_l_rst_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# Control clock interfaces: transceiver R SPI and reset, bank 3
LOCATE COMP "trx_r_sclk" SITE "N19";
LOCATE COMP "trx_r_mosi" SITE "N20";
LOCATE COMP "trx_r_miso" SITE "P19";
LOCATE COMP "trx_r_cs_n" SITE "P18";
LOCATE COMP "trx_r_rst_n" SITE "P20";
IOBUF PORT "trx_r_sclk" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "trx_r_mosi" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "trx_r_miso" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
IOBUF PORT "trx_r_cs_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "trx_r_rst_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# Control clock interfaces: PHY resets, banks 7 and 3
LOCATE COMP "phy0_rst_n" SITE "D5";
LOCATE COMP "phy1_rst_n" SITE "R20";
IOBUF PORT "phy0_rst_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "phy1_rst_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# Control clock interfaces: board controller QSPI and interrupt, bank 7
LOCATE COMP "qspi_sck" SITE "A2";
LOCATE COMP "qspi_cs_n" SITE "B1";
LOCATE COMP "qspi_io[0]" SITE "C1";
LOCATE COMP "qspi_io[1]" SITE "D1";
LOCATE COMP "qspi_io[2]" SITE "D2";
LOCATE COMP "qspi_io[3]" SITE "E1";
LOCATE COMP "irq_n" SITE "C2";
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS25;
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "irq_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW OPENDRAIN=ON;

# Asynchronous inputs: board reset and slot sync, bank 7
LOCATE COMP "rst_n" SITE "F4";
LOCATE COMP "slot_sync" SITE "E3";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "slot_sync" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
