# ---------------------------------------------------------------------------
# dyer.lpf : pins, I/O standards and clocks, LFE5U-85F CABGA381
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================
FREQUENCY PORT "clk_25m"            25.0 MHz;
FREQUENCY PORT "phy0_rxc"          125.0 MHz;
FREQUENCY PORT "phy1_rxc"          125.0 MHz;
FREQUENCY PORT "phy2_rxc"          125.0 MHz;
FREQUENCY PORT "phy3_rxc"          125.0 MHz;
FREQUENCY PORT "host_clk"           60.0 MHz;

# PLL outputs, by their net names in the flattened dyer_top
FREQUENCY NET  "shell.clk_tx"      125.0 MHz;
FREQUENCY NET  "shell.clk_hram"    100.0 MHz;
FREQUENCY NET  "shell.clk_hram_90" 100.0 MHz;
FREQUENCY NET  "clk"                90.0 MHz;

# ===========================================================================
# Reference oscillator, bank 1 (3.3 V), PLL input URC_GPLL1T_IN
# ===========================================================================
LOCATE COMP "clk_25m" SITE "A19";
IOBUF  PORT "clk_25m" IO_TYPE=LVCMOS33;

# ===========================================================================
# PHY 0, bank 7 (2.5 V), RXC on PCLKT7_0
# ===========================================================================
LOCATE COMP "phy0_rxc"    SITE "F2";
LOCATE COMP "phy0_rxd[0]" SITE "G3";
LOCATE COMP "phy0_rxd[1]" SITE "F3";
LOCATE COMP "phy0_rxd[2]" SITE "H4";
LOCATE COMP "phy0_rxd[3]" SITE "G5";
LOCATE COMP "phy0_rx_ctl" SITE "H5";
LOCATE COMP "phy0_txc"    SITE "H3";
LOCATE COMP "phy0_txd[0]" SITE "C1";
LOCATE COMP "phy0_txd[1]" SITE "D1";
LOCATE COMP "phy0_txd[2]" SITE "D2";
LOCATE COMP "phy0_txd[3]" SITE "E1";
LOCATE COMP "phy0_tx_ctl" SITE "A2";
LOCATE COMP "phy0_mdc"    SITE "F4";
LOCATE COMP "phy0_mdio"   SITE "E3";
LOCATE COMP "phy0_rst_n"  SITE "E5";
LOCATE COMP "phy0_int_n"  SITE "F5";
IOBUF  PORT "phy0_rxc"    IO_TYPE=LVCMOS25;
IOBUF  PORT "phy0_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy0_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy0_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy0_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy0_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy0_txc"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy0_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy0_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy0_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy0_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy0_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy0_mdc"    IO_TYPE=LVCMOS25;
IOBUF  PORT "phy0_mdio"   IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF  PORT "phy0_rst_n"  IO_TYPE=LVCMOS25;
IOBUF  PORT "phy0_int_n"  IO_TYPE=LVCMOS25 PULLMODE=UP;

# ===========================================================================
# PHY 1, bank 6 (2.5 V), RXC on PCLKT6_0
# ===========================================================================
LOCATE COMP "phy1_rxc"    SITE "H2";
LOCATE COMP "phy1_rxd[0]" SITE "G2";
LOCATE COMP "phy1_rxd[1]" SITE "F1";
LOCATE COMP "phy1_rxd[2]" SITE "J4";
LOCATE COMP "phy1_rxd[3]" SITE "J5";
LOCATE COMP "phy1_rx_ctl" SITE "J3";
LOCATE COMP "phy1_txc"    SITE "K3";
LOCATE COMP "phy1_txd[0]" SITE "K2";
LOCATE COMP "phy1_txd[1]" SITE "J1";
LOCATE COMP "phy1_txd[2]" SITE "H1";
LOCATE COMP "phy1_txd[3]" SITE "K1";
LOCATE COMP "phy1_tx_ctl" SITE "K4";
LOCATE COMP "phy1_mdc"    SITE "M4";
LOCATE COMP "phy1_mdio"   SITE "N5";
LOCATE COMP "phy1_rst_n"  SITE "N4";
LOCATE COMP "phy1_int_n"  SITE "P5";
IOBUF  PORT "phy1_rxc"    IO_TYPE=LVCMOS25;
IOBUF  PORT "phy1_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy1_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy1_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy1_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy1_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy1_txc"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy1_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy1_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy1_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy1_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy1_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy1_mdc"    IO_TYPE=LVCMOS25;
IOBUF  PORT "phy1_mdio"   IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF  PORT "phy1_rst_n"  IO_TYPE=LVCMOS25;
IOBUF  PORT "phy1_int_n"  IO_TYPE=LVCMOS25 PULLMODE=UP;

# ===========================================================================
# PHY 2, bank 2 (2.5 V), RXC on PCLKT2_0
# ===========================================================================
LOCATE COMP "phy2_rxc"    SITE "J20";
LOCATE COMP "phy2_rxd[0]" SITE "J19";
LOCATE COMP "phy2_rxd[1]" SITE "K19";
LOCATE COMP "phy2_rxd[2]" SITE "G19";
LOCATE COMP "phy2_rxd[3]" SITE "H20";
LOCATE COMP "phy2_rx_ctl" SITE "J18";
LOCATE COMP "phy2_txc"    SITE "K18";
LOCATE COMP "phy2_txd[0]" SITE "E20";
LOCATE COMP "phy2_txd[1]" SITE "F19";
LOCATE COMP "phy2_txd[2]" SITE "F20";
LOCATE COMP "phy2_txd[3]" SITE "G20";
LOCATE COMP "phy2_tx_ctl" SITE "C20";
LOCATE COMP "phy2_mdc"    SITE "H18";
LOCATE COMP "phy2_mdio"   SITE "H17";
LOCATE COMP "phy2_rst_n"  SITE "J17";
LOCATE COMP "phy2_int_n"  SITE "J16";
IOBUF  PORT "phy2_rxc"    IO_TYPE=LVCMOS25;
IOBUF  PORT "phy2_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy2_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy2_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy2_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy2_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy2_txc"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy2_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy2_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy2_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy2_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy2_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy2_mdc"    IO_TYPE=LVCMOS25;
IOBUF  PORT "phy2_mdio"   IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF  PORT "phy2_rst_n"  IO_TYPE=LVCMOS25;
IOBUF  PORT "phy2_int_n"  IO_TYPE=LVCMOS25 PULLMODE=UP;

# ===========================================================================
# PHY 3, bank 3 (2.5 V), RXC on PCLKT3_0
# ===========================================================================
LOCATE COMP "phy3_rxc"    SITE "L19";
LOCATE COMP "phy3_rxd[0]" SITE "L20";
LOCATE COMP "phy3_rxd[1]" SITE "M20";
LOCATE COMP "phy3_rxd[2]" SITE "L16";
LOCATE COMP "phy3_rxd[3]" SITE "L17";
LOCATE COMP "phy3_rx_ctl" SITE "L18";
LOCATE COMP "phy3_txc"    SITE "M18";
LOCATE COMP "phy3_txd[0]" SITE "N16";
LOCATE COMP "phy3_txd[1]" SITE "M17";
LOCATE COMP "phy3_txd[2]" SITE "N18";
LOCATE COMP "phy3_txd[3]" SITE "P17";
LOCATE COMP "phy3_tx_ctl" SITE "N17";
LOCATE COMP "phy3_mdc"    SITE "N19";
LOCATE COMP "phy3_mdio"   SITE "N20";
LOCATE COMP "phy3_rst_n"  SITE "P19";
LOCATE COMP "phy3_int_n"  SITE "P18";
IOBUF  PORT "phy3_rxc"    IO_TYPE=LVCMOS25;
IOBUF  PORT "phy3_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy3_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy3_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy3_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy3_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy3_txc"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy3_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy3_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy3_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy3_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy3_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "phy3_mdc"    IO_TYPE=LVCMOS25;
IOBUF  PORT "phy3_mdio"   IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF  PORT "phy3_rst_n"  IO_TYPE=LVCMOS25;
IOBUF  PORT "phy3_int_n"  IO_TYPE=LVCMOS25 PULLMODE=UP;

# ===========================================================================
# HyperRAM, bank 0 (1.8 V), CK and CK# on one true and complement pair
# ===========================================================================
LOCATE COMP "hram_ck"    SITE "E6";
LOCATE COMP "hram_ck_n"  SITE "D6";
LOCATE COMP "hram_cs_n"  SITE "E7";
LOCATE COMP "hram_rwds"  SITE "D7";
LOCATE COMP "hram_dq[0]" SITE "C6";
LOCATE COMP "hram_dq[1]" SITE "C7";
LOCATE COMP "hram_dq[2]" SITE "E8";
LOCATE COMP "hram_dq[3]" SITE "D8";
LOCATE COMP "hram_dq[4]" SITE "C8";
LOCATE COMP "hram_dq[5]" SITE "B8";
LOCATE COMP "hram_dq[6]" SITE "A7";
LOCATE COMP "hram_dq[7]" SITE "A8";
LOCATE COMP "hram_rst_n" SITE "D9";
IOBUF  PORT "hram_ck"    IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF  PORT "hram_ck_n"  IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF  PORT "hram_cs_n"  IO_TYPE=LVCMOS18;
IOBUF  PORT "hram_rwds"  IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF  PORT "hram_dq[0]" IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF  PORT "hram_dq[1]" IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF  PORT "hram_dq[2]" IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF  PORT "hram_dq[3]" IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF  PORT "hram_dq[4]" IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF  PORT "hram_dq[5]" IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF  PORT "hram_dq[6]" IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF  PORT "hram_dq[7]" IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF  PORT "hram_rst_n" IO_TYPE=LVCMOS18;

# ===========================================================================
# Host FIFO bridge, bank 1 (3.3 V), CLKOUT on PCLKT1_0
# ===========================================================================
LOCATE COMP "host_clk"    SITE "B12";
LOCATE COMP "host_d[0]"   SITE "A12";
LOCATE COMP "host_d[1]"   SITE "A13";
LOCATE COMP "host_d[2]"   SITE "B13";
LOCATE COMP "host_d[3]"   SITE "C13";
LOCATE COMP "host_d[4]"   SITE "D13";
LOCATE COMP "host_d[5]"   SITE "E13";
LOCATE COMP "host_d[6]"   SITE "A14";
LOCATE COMP "host_d[7]"   SITE "C14";
LOCATE COMP "host_rxf_n"  SITE "D14";
LOCATE COMP "host_txe_n"  SITE "E14";
LOCATE COMP "host_rd_n"   SITE "A15";
LOCATE COMP "host_wr_n"   SITE "B15";
LOCATE COMP "host_oe_n"   SITE "C15";
LOCATE COMP "host_siwu_n" SITE "D15";
IOBUF  PORT "host_clk"    IO_TYPE=LVCMOS33;
IOBUF  PORT "host_d[0]"   IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF  PORT "host_d[1]"   IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF  PORT "host_d[2]"   IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF  PORT "host_d[3]"   IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF  PORT "host_d[4]"   IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF  PORT "host_d[5]"   IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF  PORT "host_d[6]"   IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF  PORT "host_d[7]"   IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF  PORT "host_rxf_n"  IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF  PORT "host_txe_n"  IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF  PORT "host_rd_n"   IO_TYPE=LVCMOS33;
IOBUF  PORT "host_wr_n"   IO_TYPE=LVCMOS33;
IOBUF  PORT "host_oe_n"   IO_TYPE=LVCMOS33;
IOBUF  PORT "host_siwu_n" IO_TYPE=LVCMOS33;

# ===========================================================================
# Relay drivers and LEDs, bank 1 (3.3 V), relays pulled to bypass
# ===========================================================================
LOCATE COMP "relay_a[0]" SITE "E15";
LOCATE COMP "relay_a[1]" SITE "A16";
LOCATE COMP "relay_b[0]" SITE "B16";
LOCATE COMP "relay_b[1]" SITE "C16";
LOCATE COMP "led[0]"     SITE "D16";
LOCATE COMP "led[1]"     SITE "B17";
LOCATE COMP "led[2]"     SITE "C17";
LOCATE COMP "led[3]"     SITE "A17";
IOBUF  PORT "relay_a[0]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF  PORT "relay_a[1]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF  PORT "relay_b[0]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF  PORT "relay_b[1]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF  PORT "led[0]"     IO_TYPE=LVCMOS33;
IOBUF  PORT "led[1]"     IO_TYPE=LVCMOS33;
IOBUF  PORT "led[2]"     IO_TYPE=LVCMOS33;
IOBUF  PORT "led[3]"     IO_TYPE=LVCMOS33;
