The sensor image stores captured frames in one 64 Mbit HyperRAM (8 MB, x8) on bank 0 at 1.8 V.
The pins are those of section 1. The controller runs on the 100 MHz hram clock and sends CK from
the 90-degree copy of that clock, so every CK edge falls in the middle of a DQ byte that the
FPGA drives. DQ and RWDS use ODDRX1F and IDDRX1F registers in both directions, and CS#, RESET#
and the output enables are registered so that they change with the ODDR outputs.

9.1 Transactions
~~~~~~~~~~~~~~~~

Every transaction is a linear burst in memory space. CS# falls one clock before the first CK
edge. The 48-bit command-address follows in three CK cycles, most significant byte first, and
the data start in CK cycle 1 + LC or 1 + 2 LC, counted from 0 at the first command-address
cycle, where LC is the latency count. The device drives RWDS during the command-address cycles,
high when it needs the doubled latency. The first byte of a 16-bit word is sent on the rising CK
edge. The command-address word is laid out as follows.

.. table:: Command-address bits

   =======  ================================================
   Bits     Field
   =======  ================================================
   47       1 read, 0 write
   46       0 memory space (register space is not used)
   45       1 linear burst
   44:16    Word address bits 31:3 (16-bit words)
   15:3     Zero
   2:0      Word address bits 2:0
   =======  ================================================

In a write the FPGA drives RWDS low from one cycle before the data, so every byte is written.
In a read the device drives RWDS low until the data and then toggles it with the data, high with
the first byte of each word. The controller samples DQ and RWDS on both edges of the hram clock
and takes a word where the rising sample of RWDS is high and the falling one low, or, when the
data arrive half a cycle later than that, where the falling sample is high and the next rising
one low. CS# stays low for one more cycle after the last CK cycle, so that the last byte of a
read is still driven when it is sampled.

Bursts hold at most 32 words of 64 bits (256 B, 128 CK data cycles) and never cross a 256-byte
boundary, so they never cross a 1 KB row and CS# is low for at most 1.43 us. After reset the
controller holds RESET# low for 20 cycles and waits 40 cycles more before the first CS#. While
the oscillator is stopped the HyperRAM pins keep their state, CS# included, so a burst in progress
can hold CS# low beyond tCSM. The device is then reset through RESET# when the oscillator
returns, because PLL A has lost its lock (Specification, section 2.2).

9.2 Device timing
~~~~~~~~~~~~~~~~~

The controller and the testbench's device model (``tb/top/hyperram_model.v``) use the figures
below. Figures marked (a) are assumed for a 1.8 V 64 Mbit device rated for 100 MHz or more, and
must be checked against the data sheet of the part fitted. The model checks every limit that
has a model parameter and counts each violation as an error of the run.

.. table:: HyperRAM timing parameters

   =========================================  ===========  ===================  ===============  ====================
   Parameter                                  Symbol       Figure               Model parameter  Controller
   =========================================  ===========  ===================  ===============  ====================
   Clock period                               tCK          10 ns                \-               hram clock
   Latency count                              LC           6 clocks             ``LATENCY``      ``LATENCY``
   Latency after RWDS high in command phase   \-           2 LC                 ``FIXED``        detected per burst
   CK to DQ and RWDS valid                    tCKD         1.0 to 5.5 ns (a)    ``T_CKD``        read strobe
   CS# low to RWDS valid                      tDSV         12 ns max (a)        ``T_DSV``        sampled after 30 ns
   CS# low time                               tCSM         4 us max             ``T_CSM``        1.43 us max
   CS# high between transactions              tRWR         40 ns min (a)        ``T_RWR``        50 ns
   CS# low to first CK edge                   tCSS         3 ns min (a)         \-               12.5 ns
   RESET# low                                 tRP          200 ns min           ``T_RP``         200 ns + reset time
   RESET# high to CS# low                     tRPH         400 ns min           ``T_RPH``        400 ns
   Power-up to first access                   tVCS         150 us max (a)       \-               configuration time
   Row size                                   \-           1 KB                 ``ROW_WORDS``    256 B bursts
   Input setup and hold at the device         tIS, tIH     1.0 ns min (a)       \-               budget below
   =========================================  ===========  ===================  ===============  ====================

The model runs with LC = 6 and tCKD of 3.0 ns at the top level, and with tCKD of 1.5 and 4.0 ns
and with single latency in ``tb/unit/hram``. tVCS is met because configuring the FPGA from its
flash takes longer. The model does not check input setup and hold, since the testbench has no
board delays.

9.3 Timing budget
~~~~~~~~~~~~~~~~~

The budget below covers the board between the FPGA pins and the device. Board delays and the
FPGA's output skew are assumed figures (a), because no board layout exists yet. A write launches
DQ with the ODDR on the hram clock and CK with the ODDR on the 90-degree clock, so CK lies 2.5 ns
into each 5 ns byte.

.. table:: Write timing budget (FPGA to device)

   ==========================================  ==========  ==========
   Item                                        Setup (ns)  Hold (ns)
   ==========================================  ==========  ==========
   Byte window at the FPGA pins                2.50        2.50
   Skew between ODDR outputs (a)               -0.30       -0.30
   PLL phase error and jitter (a)              -0.20       -0.20
   Board skew between CK and DQ (a)            -0.10       -0.10
   Device tIS, tIH (a)                         -1.00       -1.00
   Margin                                      0.90        0.90
   ==========================================  ==========  ==========

In a read the device launches the data from CK, so the data reach the FPGA 2.5 ns (CK phase), a
board delay of 0.4 ns (a) each way and tCKD after a hram clock edge. A byte is sampled on the
hram clock edge after it arrives. With tCKD from 1.0 to 5.5 ns and an IDDR setup and hold of
0.3 ns each (a), the table gives the window in which the sampling edge must fall, measured from
the start of the byte at tCKD = 0.

.. table:: Read timing budget (device to FPGA), one byte of 5 ns

   ==========================================  ==========  ==========
   Item                                        Early (ns)  Late (ns)
   ==========================================  ==========  ==========
   Byte at the FPGA pin, tCKD = 0              3.30        8.30
   tCKD 5.5 ns (late edge) and 1.0 ns          +5.50       +1.00
   IDDR setup and hold (a)                     +0.30       -0.30
   Sampling window                             9.10        9.00
   ==========================================  ==========  ==========

The window is negative by 0.1 ns over the whole tCKD range, so a fixed sampling phase does not
close the read. Within that range every byte is sampled correctly by one of the two sampling
edges unless tCKD lies within 0.3 ns of 1.7 ns (the sampling edge at the byte's start), and the
RWDS alignment of 9.1 then takes the word from the right pair of samples. A device whose tCKD
sits near that value, or crosses it with temperature, needs the sampling phase moved, which is
not built (Specification, known issues, K7).
