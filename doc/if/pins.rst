The pinout is the same in both images. The four RGMII PHYs sit in the 2.5 V banks on the left
and right sides, two per side, and the 1.8 V HyperRAM and the 3.3 V host bridge use the two banks of
the top side. Ball names and bank membership are taken from the Trellis database of the
LFE5U-85F in the CABGA381 package, and ``flow/lpf_check.py`` checks the LPF against that
database, against the ports of ``dyer_top`` and against the table of section 1.2.

1.1 Bank plan
~~~~~~~~~~~~~

Each bank carries one I/O standard, so that its VCCIO is fixed by the board. The table below
gives the use of each bank.

.. table:: Banks

   ====  =====  =====  ========  ==================================================================
   Bank  Side   VCCIO  Standard  Use
   ====  =====  =====  ========  ==================================================================
   7     left   2.5 V  LVCMOS25  PHY 0, RXC on PCLKT7_0 (F2)
   6     left   2.5 V  LVCMOS25  PHY 1, RXC on PCLKT6_0 (H2)
   2     right  2.5 V  LVCMOS25  PHY 2, RXC on PCLKT2_0 (J20)
   3     right  2.5 V  LVCMOS25  PHY 3, RXC on PCLKT3_0 (L19)
   0     top    1.8 V  LVCMOS18  HyperRAM, CK and CK# on the true and complement pair of E6 and D6
   1     top    3.3 V  LVCMOS33  Host bridge with CLKOUT on PCLKT1_0 (B12), 25 MHz oscillator on
                                 URC_GPLL1T_IN (A19), relay drivers, LEDs
   8     \-     \-     \-        Configuration, not used
   ====  =====  =====  ========  ==================================================================

Each PHY bank holds the RX group (RXC, RXD[3:0], RX_CTL) in the rows next to its PCLK pin, the TX
group in the rows below or above it, and MDC, MDIO, the reset and the interrupt further along the
side. The VREF pins (B2, K5, D20, P16) and the complement pins of the clock inputs are left
unused. 101 of the 205 user I/O are used.

1.2 Pins
~~~~~~~~

Every top-level port is listed below. Directions are seen from the FPGA.

.. table:: Top-level pins

   ===========  ====  ====  ========  =====  =======================
   Port         Ball  Bank  Standard  Dir    Function
   ===========  ====  ====  ========  =====  =======================
   clk_25m      A19   1     LVCMOS33  in     25 MHz reference
   phy0_rxc     F2    7     LVCMOS25  in     PHY 0 RX clock, 125 MHz
   phy0_rxd[0]  G3    7     LVCMOS25  in     PHY 0 RX data 0
   phy0_rxd[1]  F3    7     LVCMOS25  in     PHY 0 RX data 1
   phy0_rxd[2]  H4    7     LVCMOS25  in     PHY 0 RX data 2
   phy0_rxd[3]  G5    7     LVCMOS25  in     PHY 0 RX data 3
   phy0_rx_ctl  H5    7     LVCMOS25  in     PHY 0 RX_CTL
   phy0_txc     H3    7     LVCMOS25  out    PHY 0 TX clock
   phy0_txd[0]  C1    7     LVCMOS25  out    PHY 0 TX data 0
   phy0_txd[1]  D1    7     LVCMOS25  out    PHY 0 TX data 1
   phy0_txd[2]  D2    7     LVCMOS25  out    PHY 0 TX data 2
   phy0_txd[3]  E1    7     LVCMOS25  out    PHY 0 TX data 3
   phy0_tx_ctl  A2    7     LVCMOS25  out    PHY 0 TX_CTL
   phy0_mdc     F4    7     LVCMOS25  out    PHY 0 MDC, held low
   phy0_mdio    E3    7     LVCMOS25  inout  PHY 0 MDIO, not driven
   phy0_rst_n   E5    7     LVCMOS25  out    PHY 0 reset
   phy0_int_n   F5    7     LVCMOS25  in     PHY 0 interrupt
   phy1_rxc     H2    6     LVCMOS25  in     PHY 1 RX clock, 125 MHz
   phy1_rxd[0]  G2    6     LVCMOS25  in     PHY 1 RX data 0
   phy1_rxd[1]  F1    6     LVCMOS25  in     PHY 1 RX data 1
   phy1_rxd[2]  J4    6     LVCMOS25  in     PHY 1 RX data 2
   phy1_rxd[3]  J5    6     LVCMOS25  in     PHY 1 RX data 3
   phy1_rx_ctl  J3    6     LVCMOS25  in     PHY 1 RX_CTL
   phy1_txc     K3    6     LVCMOS25  out    PHY 1 TX clock
   phy1_txd[0]  K2    6     LVCMOS25  out    PHY 1 TX data 0
   phy1_txd[1]  J1    6     LVCMOS25  out    PHY 1 TX data 1
   phy1_txd[2]  H1    6     LVCMOS25  out    PHY 1 TX data 2
   phy1_txd[3]  K1    6     LVCMOS25  out    PHY 1 TX data 3
   phy1_tx_ctl  K4    6     LVCMOS25  out    PHY 1 TX_CTL
   phy1_mdc     M4    6     LVCMOS25  out    PHY 1 MDC, held low
   phy1_mdio    N5    6     LVCMOS25  inout  PHY 1 MDIO, not driven
   phy1_rst_n   N4    6     LVCMOS25  out    PHY 1 reset
   phy1_int_n   P5    6     LVCMOS25  in     PHY 1 interrupt
   phy2_rxc     J20   2     LVCMOS25  in     PHY 2 RX clock, 125 MHz
   phy2_rxd[0]  J19   2     LVCMOS25  in     PHY 2 RX data 0
   phy2_rxd[1]  K19   2     LVCMOS25  in     PHY 2 RX data 1
   phy2_rxd[2]  G19   2     LVCMOS25  in     PHY 2 RX data 2
   phy2_rxd[3]  H20   2     LVCMOS25  in     PHY 2 RX data 3
   phy2_rx_ctl  J18   2     LVCMOS25  in     PHY 2 RX_CTL
   phy2_txc     K18   2     LVCMOS25  out    PHY 2 TX clock
   phy2_txd[0]  E20   2     LVCMOS25  out    PHY 2 TX data 0
   phy2_txd[1]  F19   2     LVCMOS25  out    PHY 2 TX data 1
   phy2_txd[2]  F20   2     LVCMOS25  out    PHY 2 TX data 2
   phy2_txd[3]  G20   2     LVCMOS25  out    PHY 2 TX data 3
   phy2_tx_ctl  C20   2     LVCMOS25  out    PHY 2 TX_CTL
   phy2_mdc     H18   2     LVCMOS25  out    PHY 2 MDC, held low
   phy2_mdio    H17   2     LVCMOS25  inout  PHY 2 MDIO, not driven
   phy2_rst_n   J17   2     LVCMOS25  out    PHY 2 reset
   phy2_int_n   J16   2     LVCMOS25  in     PHY 2 interrupt
   phy3_rxc     L19   3     LVCMOS25  in     PHY 3 RX clock, 125 MHz
   phy3_rxd[0]  L20   3     LVCMOS25  in     PHY 3 RX data 0
   phy3_rxd[1]  M20   3     LVCMOS25  in     PHY 3 RX data 1
   phy3_rxd[2]  L16   3     LVCMOS25  in     PHY 3 RX data 2
   phy3_rxd[3]  L17   3     LVCMOS25  in     PHY 3 RX data 3
   phy3_rx_ctl  L18   3     LVCMOS25  in     PHY 3 RX_CTL
   phy3_txc     M18   3     LVCMOS25  out    PHY 3 TX clock
   phy3_txd[0]  N16   3     LVCMOS25  out    PHY 3 TX data 0
   phy3_txd[1]  M17   3     LVCMOS25  out    PHY 3 TX data 1
   phy3_txd[2]  N18   3     LVCMOS25  out    PHY 3 TX data 2
   phy3_txd[3]  P17   3     LVCMOS25  out    PHY 3 TX data 3
   phy3_tx_ctl  N17   3     LVCMOS25  out    PHY 3 TX_CTL
   phy3_mdc     N19   3     LVCMOS25  out    PHY 3 MDC, held low
   phy3_mdio    N20   3     LVCMOS25  inout  PHY 3 MDIO, not driven
   phy3_rst_n   P19   3     LVCMOS25  out    PHY 3 reset
   phy3_int_n   P18   3     LVCMOS25  in     PHY 3 interrupt
   hram_ck      E6    0     LVCMOS18  out    HyperRAM CK
   hram_ck_n    D6    0     LVCMOS18  out    HyperRAM CK#
   hram_cs_n    E7    0     LVCMOS18  out    HyperRAM CS#
   hram_rwds    D7    0     LVCMOS18  inout  HyperRAM RWDS
   hram_dq[0]   C6    0     LVCMOS18  inout  HyperRAM DQ0
   hram_dq[1]   C7    0     LVCMOS18  inout  HyperRAM DQ1
   hram_dq[2]   E8    0     LVCMOS18  inout  HyperRAM DQ2
   hram_dq[3]   D8    0     LVCMOS18  inout  HyperRAM DQ3
   hram_dq[4]   C8    0     LVCMOS18  inout  HyperRAM DQ4
   hram_dq[5]   B8    0     LVCMOS18  inout  HyperRAM DQ5
   hram_dq[6]   A7    0     LVCMOS18  inout  HyperRAM DQ6
   hram_dq[7]   A8    0     LVCMOS18  inout  HyperRAM DQ7
   hram_rst_n   D9    0     LVCMOS18  out    HyperRAM RESET#
   host_clk     B12   1     LVCMOS33  in     Bridge CLKOUT, 60 MHz
   host_d[0]    A12   1     LVCMOS33  inout  Bridge D0
   host_d[1]    A13   1     LVCMOS33  inout  Bridge D1
   host_d[2]    B13   1     LVCMOS33  inout  Bridge D2
   host_d[3]    C13   1     LVCMOS33  inout  Bridge D3
   host_d[4]    D13   1     LVCMOS33  inout  Bridge D4
   host_d[5]    E13   1     LVCMOS33  inout  Bridge D5
   host_d[6]    A14   1     LVCMOS33  inout  Bridge D6
   host_d[7]    C14   1     LVCMOS33  inout  Bridge D7
   host_rxf_n   D14   1     LVCMOS33  in     Bridge RXF#
   host_txe_n   E14   1     LVCMOS33  in     Bridge TXE#
   host_rd_n    A15   1     LVCMOS33  out    Bridge RD#
   host_wr_n    B15   1     LVCMOS33  out    Bridge WR#
   host_oe_n    C15   1     LVCMOS33  out    Bridge OE#
   host_siwu_n  D15   1     LVCMOS33  out    Bridge SIWU#, held high
   relay_a[0]   E15   1     LVCMOS33  out    Segment A relay 0
   relay_a[1]   A16   1     LVCMOS33  out    Segment A relay 1
   relay_b[0]   B16   1     LVCMOS33  out    Segment B relay 0
   relay_b[1]   C16   1     LVCMOS33  out    Segment B relay 1
   led[0]       D16   1     LVCMOS33  out    LED 0, heartbeat at 1.5 Hz
   led[1]       B17   1     LVCMOS33  out    LED 1, both PLLs locked
   led[2]       C17   1     LVCMOS33  out    LED 2, relays of segment A energized
   led[3]       A17   1     LVCMOS33  out    LED 3, relays of segment B energized
   ===========  ====  ====  ========  =====  =======================

The relay drivers have the LPF pull-down, and the board must hold them low with its own pull-down
resistors as well, because the ECP5 pulls its I/O up while it is unconfigured. A relay driver at 1
energizes the relay, which puts its segment inline, and 0 leaves the copper pairs in bypass.

The shell drives no management traffic. MDC is held low and MDIO is not driven, so the PHYs run
from their strap settings, which must select 1000BASE-T with the 2 ns RX and TX clock delays of
RGMII-ID. The PHY resets are held low for 2^18 reference cycles (10.5 ms) after configuration.

The HyperRAM controller is in the shell and is built in both images. In the sensor image it
drives the HyperRAM pins as section 9 gives. In the inline image no frame is captured, so after
the RESET# sequence of section 9.1 the controller holds CS# high, CK low and CK# high, and leaves
DQ and RWDS undriven with their pull-downs. SIWU# is held high.

1.3 Timing budgets
~~~~~~~~~~~~~~~~~~

The budgets below close each external interface at the FPGA balls. Figures marked (a) are
assumed from typical device data sheets and the board layout, and must be confirmed against the
parts that are fitted. Figures marked (d) are cell delays of the Trellis timing database for speed
grade 8, the data that nextpnr times with, and figures marked (r) are read from the routed image.

RGMII receive data is captured by IDDRX1F registers clocked by RXC through the primary clock
network. The PHY centers RXC in the data eye with its internal delay.

.. table:: RGMII receive budget, half period 4.0 ns

   ======================================================  ========  ========
   Item                                                    Setup     Hold
   ======================================================  ========  ========
   PHY data valid around RXC at its pins (a)               1.20 ns   1.20 ns
   Board skew between RXC and RXD (a)                      -0.10 ns  -0.10 ns
   IDDRX1F requirement with clock on a PCLK pin (a)        -0.52 ns  -0.52 ns
   Margin                                                  0.58 ns   0.58 ns
   ======================================================  ========  ========

The transmit data and TXC both leave through ODDRX1F registers on the same clock, so they change
together at the FPGA balls and the PHY adds 2 ns to TXC.

.. table:: RGMII transmit budget, half period 4.0 ns

   ======================================================  ========  ========
   Item                                                    Setup     Hold
   ======================================================  ========  ========
   TXC delay added in the PHY (a)                          2.00 ns   2.00 ns
   ODDRX1F skew between TXC and TXD at the balls (a)       -0.50 ns  -0.50 ns
   Board skew between TXC and TXD (a)                      -0.10 ns  -0.10 ns
   PHY requirement at its pins (a)                         -1.00 ns  -1.00 ns
   Margin                                                  0.40 ns   0.40 ns
   ======================================================  ========  ========

The host bridge clocks both directions with its 60 MHz CLKOUT (16.67 ns). The bridge changes its
outputs 1 to 7.15 ns after the rising edge, needs its inputs 7.5 ns before the next one and needs
no hold time (a). CLKOUT enters on PCLKT1_0 and reaches every host register through a global clock
network, whose insertion delay is assumed, because nextpnr gives the global network almost no
delay (0.25 ns to the clock buffer and 0.13 ns beyond it in the routed images). D[7:0] and RXF#
are sampled by fabric flip-flops. TXE# also reaches the transmit holding registers through logic
within the same cycle, because the byte that follows must be chosen on the edge at which the
bridge takes the present one.

An input can change at the ball 1.5 ns after a CLKOUT edge, while that edge reaches the sampling
registers 3.0 ns after it. Each of the ten inputs therefore passes the delay line of its own I/O
cell (``DELAYG`` in ``host_pads``, 59 taps), so that hold is met wherever the registers are
placed. The delay comes off the input setup margin.

``flow/host_timing.py`` reads the FPGA figures from a routed image. It loads the routed design into
nextpnr, sums the fast and the slow delays of the pips of every arc from each input ball to the
registers it reaches and from each output register to its ball, adds the cell delays (d), and
takes the taps of each delay line from the written configuration. It fails when an input has no
delay line or zero taps, when the input buffer and the delay line alone do not meet hold, when
CLKOUT uses general routing, or when a path meets a register of another clock or a cell that it
cannot time. It also fails on a negative setup margin, except in ``make layout``, where the setup
margins are reported like the clock frequencies. ``make layout`` runs it on both images and
``make release`` on every routed seed. The figures below are the worse of the two images of one run, both placed without the
floorplan on seed 1 (run record 2026-12-21-host-bridge-io).

The hold budget below gives the smallest delay from ball to register that the inputs need and the
smallest that the build gives them.

.. table:: Host bridge input hold, one CLKOUT edge

   ======================================================  ========
   Item                                                    Value
   ======================================================  ========
   Bridge CLKOUT to RXF#, TXE# and data, minimum (a)       1.00 ns
   Board delay of the inputs (a)                           0.50 ns
   Board delay of CLKOUT (a)                               0.50 ns
   CLKOUT ball to FPGA registers, clock insertion (a)      2.50 ns
   Flip-flop hold time (d)                                 0.23 ns
   Minimum delay from ball to register, required           1.73 ns
   Input buffer, fast (d)                                  0.92 ns
   Delay line, 59 taps of 25 ps (a)                        1.48 ns
   Routing to the nearest register, fast (r)               0.68 ns
   Minimum delay from ball to register, built              3.07 ns
   Hold margin                                             1.34 ns
   ======================================================  ========

The required delay is 0.50 + 2.50 + 0.23 - 1.00 - 0.50 = 1.73 ns. The input buffer and the delay
line alone give 2.40 ns, a margin of 0.67 ns before any routing. The worst input is RXF# in the
inline image, and the sensor image keeps 2.15 ns.

Input setup is taken over one period from the launching edge at the bridge, before the board
delay of CLKOUT and the insertion delay, which both move the capturing edge later.

.. table:: Host bridge input setup, one CLKOUT period 16.67 ns

   ======================================================  ========
   Item                                                    Value
   ======================================================  ========
   Bridge CLKOUT to RXF#, TXE# and data, maximum (a)       7.15 ns
   Board delay of the inputs (a)                           0.50 ns
   Input buffer, slow (d)                                  0.97 ns
   Delay line, 59 taps of 25 ps (a)                        1.48 ns
   Routing, logic and setup to the latest register (r)     3.81 ns
   Ball to register, worst input                           6.25 ns
   Input margin, before the clock delays                   2.77 ns
   ======================================================  ========

The worst input is TXE# into ``d_drive`` of ``host_pins`` in the sensor image (3.24 ns of margin
in the inline image).

The outputs are launched by the host registers on the delayed edge and must meet the bridge's
setup at the next edge. The enable of D[7:0] is switched on one cycle before WR# falls, so it has
two periods to reach the balls, and the top-level testbench fails a run in which WR# is low
without the enable in the cycle before.

.. table:: Host bridge output setup, one CLKOUT period 16.67 ns

   ======================================================  ========
   Item                                                    Value
   ======================================================  ========
   Board delay of CLKOUT (a)                               0.50 ns
   CLKOUT ball to FPGA registers, clock insertion (a)      2.50 ns
   Register clock to output (d)                            0.40 ns
   Routing and logic to the output buffer (r)              2.76 ns
   Output buffer, data to ball (d)                         2.19 ns
   Register to ball, worst output                          5.35 ns
   Board delay of the outputs (a)                          0.50 ns
   Bridge input setup (a)                                  7.50 ns
   Output margin                                           0.82 ns
   ======================================================  ========

The output margin is 16.67 - 0.50 - 2.50 - 5.35 - 0.50 - 7.50 = 0.82 ns. The worst output is
D[7:0] from the transmit holding register, and RD#, WR# and OE# keep 1.26 ns. The enable of
D[7:0] from ``d_drive`` takes 6.27 ns in the sensor image and keeps 16.06 ns over its two
periods. These figures come from the images of run record 2026-12-21-host-bridge-io, which were
built with the enable switched on together with WR#. Every output changes at the bridge at least
3.69 ns after the edge even without clock insertion delay, so the bridge's hold is met.

1.4 Known issues
~~~~~~~~~~~~~~~~

- The RGMII budgets rest on assumed PHY, board and IDDRX1F figures, and the RXC clock insertion
  delay is not modelled by nextpnr, so no input delay element is set. A board measurement or the
  vendor timing model is needed before release.
- The host bridge budget uses an assumed clock insertion delay of 2.5 ns for CLKOUT and an assumed
  delay line step of 25 ps, because nextpnr models neither. Without routing the inputs keep hold
  with a step down to 14 ps or an insertion delay up to 3.17 ns.
- The host bridge figures come from images placed without the floorplan and must be read again
  from the release build.
- MDIO is not driven, so the PHYs cannot be configured or read from the FPGA.
- Only 1000 Mb/s is supported. A PHY that links at 10 Mb/s keeps its port in reset, and the
  frames of one that links at 100 Mb/s are dropped without a count (Specification, section 2.1).
