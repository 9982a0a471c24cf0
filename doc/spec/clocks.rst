The shell runs nine clock domains. Eight carry the data path and the host link, and the ninth is
the 25 MHz reference itself, which keeps the reset sequencer, the clock monitors, the watchdog and
the relay drivers running when a PLL loses lock. Every clock crossing of the design is in the
shell, and the variant region sees the core clock alone.

2.1 Clock domains
~~~~~~~~~~~~~~~~~

The table below lists the domains, their sources and what each one contains.

.. table:: Clock domains

   ========  ==========  ============================  ===============================================
   Domain    Frequency   Source                        Contents
   ========  ==========  ============================  ===============================================
   rx0-rx3   125 MHz     RXC of PHY 0 to 3, PCLK pin   IDDRX1F capture, RX MAC, RX FIFO write side
   tx        125 MHz     PLL A, CLKOP                  TX MACs, ODDRX1F, TXC, TX crossing read sides
   hram      100 MHz     PLL A, CLKOS and CLKOS2       HyperRAM controller and pins, capture DMA
   core      90 MHz      PLL B, CLKOP                  Variant region, FIFO core sides, register bus
   host      60 MHz      Bridge CLKOUT, PCLKT1_0       Bridge pins, command parser, shell registers
   ref       25 MHz      Oscillator, URC_GPLL1T_IN     Reset sequencer, clock monitors, watchdog,
                                                       relay drivers, LEDs, PHY reset
   ========  ==========  ============================  ===============================================

Both PLLs take the oscillator directly. Their settings are given below, with the phase of CLKOS2
set 1.25 VCO periods (2.5 ns) behind CLKOS.

.. table:: PLL settings

   =====  ========  =========  ======  =========================================================
   PLL    CLKI_DIV  CLKFB_DIV  VCO     Outputs (divider)
   =====  ========  =========  ======  =========================================================
   A      1         5          500     CLKOP 125 MHz (4), CLKOS 100 MHz (5), CLKOS2 100 MHz at
                                       90 degrees (5)
   B      5         18         630     CLKOP 90 MHz (7), phase detector at 5 MHz
   =====  ========  =========  ======  =========================================================

The RX MAC supports 1000 Mb/s only. Any RXC slower than 3.2 MHz is reported as stopped (section
2.4), so a PHY linked at 10 Mb/s keeps its port in reset. A PHY linked at 100 Mb/s holds each
nibble for a whole RXC period, so the MAC sees 0xDD where the SFD is due and drops every frame
without a count (section 2.7).

2.2 Domain resets
~~~~~~~~~~~~~~~~~

Every domain has its own reset. It is asserted asynchronously by the reset sequencer of the
reference domain and released on the domain's own clock through a two-stage synchronizer, so the
logic of a domain whose clock has stopped is still held in reset. The reference domain itself is
reset only for its first 15 cycles after configuration, which resets every other domain.

The synchronizer drives one reset register per unit of its domain, all asserted together and
released on the same edge, one cycle after the synchronizer. The tx domain has five (four ports
and the shell) and the core domain thirteen (the variant region, the core side of every RX and TX
port, the record port, the register crossing, the capture crossing and the shell), because these units lie on both
sides of the device. The variant region registers its reset once more, in one copy for each of
its units (the lane pairs, the dispatcher, each port's front end and store, each release queue
and transmitter or the capture writer, the lanes' result and alert units, and the shared logic),
so every unit of the region leaves reset on the same edge, one core cycle after the shell's side
of the crossings. The peer sides of those crossings wait for their own synchronizers first, so
none offers a transfer in that cycle. Reset registers and synchronizers carry the keep attribute,
so that synthesis does not merge the identical ones of different units into one flip-flop routed
across the device.

A domain is held in reset for the causes below. The hold inputs of the shell are tied off in
``dyer_top`` and are driven only by testbenches.

.. table:: Reset causes

   ========  ===================================================================================
   Domain    Held in reset while
   ========  ===================================================================================
   rx p      RXC of port p is stopped, or hold p
   tx        PLL A is unlocked, the tx clock is stopped, or hold 4
   hram      PLL A is unlocked, or hold 5
   core      PLL B is unlocked, the core clock is stopped, or hold 6
   host      CLKOUT of the bridge is stopped, or hold 7
   ref       The first 15 reference cycles after configuration
   ========  ===================================================================================

A reset of one domain alone has the effects below on the frames in flight and at the ports. No
other domain is reset, except by a reset of the reference domain, which restarts all of them.
The peer side of each crossing of the domain acts as section 2.3 gives.

.. table:: Effect of a reset of one domain on frames and ports

   ========  ===================================================================================
   Domain    Effect
   ========  ===================================================================================
   rx p      The frame in progress on port p is lost. The core side ends a frame that it has
             started to deliver with a terminator word (``rx_eof`` and ``rx_err`` set, data zero),
             so the variant region counts it as cut, and then raises ``rx_down[p]``. Frames that
             arrive while the domain is in reset are not received. Other ports are not affected.
   tx        ``tx_down`` rises on all four ports and ``tx_ready`` falls. A frame being sent is
             ended with TX_ER for one byte. Frames in the TX FIFOs and a frame that the core was
             writing are dropped, and the release logic drops the frames that it releases while
             ``tx_down`` is high, without counting them in ``tx_frames``. Receive, inspection,
             alerts and block marks go on as before.
   hram      The capture ring is emptied and the HyperRAM is reset through RESET#. No
             capture word is taken meanwhile, and a frame cut by the notice is dropped and
             counted (section 7.18). Alerts and verdicts do not change.
   core      Every frame held in the variant region is lost, with its jobs and its release.
             A frame that is arriving is cut, and frames that start while the core is down are
             dropped whole by the RX FIFO write sides. Both count in RX_OVERFLOW. The TX MACs end
             any frame with TX_ER and empty their FIFOs. Host accesses to variant registers are
             refused (section 2.8). A record whose type byte has been sent to the host is
             completed with zero bytes from the notice on, except that the rest of its first
             word is sent as read, so the host still finds its word count. The relays drop.
   host      Bytes of a partly received command and the rest of a message being sent to the
             host are lost. The records in the record FIFO wait and are sent afterwards, the
             one whose message was cut again whole (section 2.3). The core side holds
             ``up_ready`` low and starts no register access until the host domain returns, so
             records made meanwhile wait in the variant region. No frame on the Ethernet ports
             is affected, and the relays stay energized.
   ref       Every other domain is reset with it, and its sequencers start in their clear step
             without a notice, because every side of every pair is reset at once. The effects
             are those of a core reset and a host reset together. The clock monitors report each
             clock as running only after 64 edges of its divider bit, so the domains leave reset
             about 20 us after the reference domain, the host domain last.
   ========  ===================================================================================

The state that a reset of one domain keeps or clears is given below. Anything not named is kept.

.. table:: State after a reset of one domain

   ========  ===================================================================================
   Domain    Cleared or restored
   ========  ===================================================================================
   rx p      The MAC of port p and both pointers of its RX FIFO. The cut frame changes no flow
             entry and no table.
   tx        The TX MACs and both pointers of the four TX FIFOs.
   core      Every variant register returns to its reset value (CONTROL 0x23, DEADLINE, the
             migration registers), bank 0 of the descriptors becomes active again, the bucket map
             returns to its reset mapping, the flow table is emptied by its initial sweep, and
             every counter of Interface section 3.1 is cleared. The record FIFO is emptied.
             Frame numbers count from 0 again on each port. The table memories and the
             prefilter keep their contents, because block RAM is not cleared, so the host
             restores the image by writing CONTROL, every descriptor, PORTCLS and GROUPSEL
             entry and SWAP again, without the table words.
             Until that SWAP takes effect no descriptor and no port class is valid, so frames
             are forwarded uninspected, and no frame event record is sent.
   host      Every shell register and shell counter (HOST_ERRORS, RX_OVERFLOW, RX_RUNT,
             RX_OVERSIZE, RX_BAD_FCS). WDOG_TIMEOUT returns to 25,000,000 and is sent to the
             reference domain again, where it restarts the count of a live watchdog (section
             2.5). The relays therefore stay energized for 1 s after the host domain returns,
             and drop then unless the host kicks the watchdog.
   ref       Everything that core and host resets clear, the watchdog (its kick is forgotten, so
             the relays stay down until the host kicks it or writes WDOG_TIMEOUT), the clock
             monitors, and the PHY reset timer, which holds ``phyP_rst_n`` low for 10.5 ms again.
   ========  ===================================================================================

A domain takes transfers again within the times below after its cause has ended. A reset by a
stopped clock adds the monitor's running time of section 2.4. The relays are energized again
within 40 us after these times once every condition of section 2.5 holds again. The top-level
cases of the testbench place the first access after each reset at these times.

.. table:: Recovery after a reset of one domain

   ====================  ==========  ==============================================================
   Cause                 Recovery    Made of
   ====================  ==========  ==============================================================
   Hold of rx p, tx,     2 us        The sequence of section 2.3 (at least 16 reference cycles
   core or host                      and the synchronizers)
   Lost lock of PLL A    15 us       Relock, then 64 edges of the tx divider bit (8.2 us)
   Lost lock of PLL B    20 us       Relock, then 64 edges of the core divider bit (11.4 us)
   Reset of ref          25 us       64 edges of the host divider bit (17 us), then the sequence
   ====================  ==========  ==============================================================

2.3 Paired reset of the clock crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock crossing with pointers or toggles is reset as a pair of sides, one in each domain. The
pairs are the four RX FIFOs (rx p and core), the four TX FIFOs (core and tx), the record FIFO (core
and host), the register crossing (host and core), the capture crossing (core and hram) and the
drain crossing (hram and host). The capture sides are given in section 7.18. For every domain d, the sequencer raises two
flags towards the peer sides of d, down and clear, and steps through the sequence below.

1. Notice. Down is raised. Every peer side stops accepting transfers, ends a partial frame with
   an error, and acknowledges. It leaves its pointers and synchronizers as they are, because the
   sides in domain d may still be transferring.
2. Reset. Once at least 16 reference cycles have passed and every peer side has acknowledged,
   the reset of d is asserted, which clears the sides in domain d.
3. Clear. Once the reset of d is seen, clear is raised, and every peer side clears its pointer
   and its synchronizers.
4. Release. Once the cause is gone and 16 more cycles have passed, the reset of d is released.
   When the release is seen, down and clear fall and the peer sides resume.

Both pointers of a pair are therefore zero before either side transfers again. A peer side that
cleared its pointer while the other side was still reading would show that side a jump of the
write pointer, and stale words would be read.

The record FIFO is the exception, because its records are kept through a host reset. Its write
side ignores the clear of the host domain. Its read side is cleared with the write side, by the
clear of the core domain, which is asserted asynchronously and released on CLKOUT, so it takes
effect while CLKOUT is stopped. The host reset clears only the message formatter. A word is
released to the write side once the last word of its record has been read. The notice of the
host domain stops the formatter and rewinds the read side to the first word of the record in
progress, so a record whose message was cut is sent again whole. A record whose last word had
been read is not sent again, so one whose last bytes were still in the bridge's output
registers is lost.

Every flag is synchronized into the side's own domain by two registers, and every acknowledge
into the reference domain by two registers. With any side clock of 25 MHz or more, the round trip
from a flag to its acknowledge takes fewer than 8 reference cycles, so an acknowledge seen 16
cycles after the notice was given after the side saw it. RGMII clocks run at 2.5, 25 or 125 MHz,
and the first is reported stopped. The table below gives what each side
does.

.. table:: Pair sides on notice and on clear

   =================  ======  ==============================================  ========================
   Side               Domain  On notice, before the acknowledge               On clear
   =================  ======  ==============================================  ========================
   RX FIFO write      rx p    Drops arriving frames, counted in RX_OVERFLOW   Write pointer
   RX FIFO read       core    Withdraws an offered word, sends the            Read pointer, output
                              terminator if a frame was started, then          register
                              raises ``rx_down``
   TX FIFO write      core    Lowers ``tx_ready``, raises ``tx_down``,        Both RAM pointers,
                              forgets a partial frame                         crossing write pointer
   TX FIFO read       tx      Ends a frame with TX_ER, starts no frame        Crossing read pointer
   Record FIFO write  core    Lowers ``up_ready``, takes back the words of a  Nothing
                              record cut by the notice and drops its rest
   Record FIFO read   host    Completes a message in progress as section      Read pointer, also
                              2.2 gives, reads no further records             while CLKOUT is
                                                                              stopped
   Register, host     host    Refuses new accesses, ends a pending one as     Request toggle
                              refused
   Register, core     core    Finishes an access already on the bus, starts   Acknowledge toggle
                              no new one
   =================  ======  ==============================================  ========================

The TX MACs also see the notice of their own domain, so that a frame cut by a reset of the tx
domain ends with TX_ER. A port never accepts a transfer while the logic behind it is in reset.

2.4 Stopped clocks
~~~~~~~~~~~~~~~~~~

The reference domain watches the clocks rx0 to rx3, tx, core and host. Each watched domain runs a
5-bit divider without reset, and its top bit is synchronized by three registers into the reference
domain. A clock is reported stopped after 128 reference cycles (5.12 us) without an edge of that
bit, which is at most 5.24 us after it stops, and running again after 64 edges without such a gap
(8.2 us at 125 MHz, 17 us at 60 MHz). The divider bit changes every 16 clock cycles, so any clock
above 3.2 MHz is seen as running and a 125 MHz bit is sampled more than twice per level.

A stopped clock is a reset cause of its own domain (section 2.2). A side whose clock has stopped
cannot acknowledge, so the sequencer acknowledges for it. That side is frozen and is then held
in asynchronous reset by the sequencer of its own domain. When the clock returns, its domain goes
through the sequence of section 2.3 again, and its pairs are cleared before they are used, except
the record FIFO, which keeps its records. A stopped RXC therefore affects only its own port, and
a missing CLKOUT of the host bridge never holds the core in reset.

2.5 Watchdog and relays
~~~~~~~~~~~~~~~~~~~~~~~

The watchdog counts reference cycles from the last write to WDOG_KICK and expires when the count
reaches WDOG_TIMEOUT. It is alive once it has been kicked and until it expires. A kick after an
expiry makes it alive again. A WDOG_TIMEOUT of zero turns the watchdog off, and it is then always
alive. The reset value of 25,000,000 gives 1 s.

A write of WDOG_TIMEOUT restarts the count as a kick does once it reaches the reference domain,
whether or not the value changed. A host reset sends the reset value there as well. It restarts
the count of a live watchdog, and it leaves a watchdog that has expired, or that has been neither
kicked nor written since the reference domain was reset, as it is. The host therefore has 1 s
to kick the watchdog after its link returns, and a host that does not come back then puts the
segments into bypass.

Each segment has two relay drivers, driven alike. In the inline image they are energized when
all of the following hold, and in the sensor image they are never energized.

- PLL A and PLL B are locked.
- The core domain is out of reset and its sequencer is idle.
- The watchdog is alive.
- ``seg_fault`` of the segment, synchronized from the core domain, is low.

The decision is registered in the reference domain, and the raw LOCK outputs of both PLLs gate
the drivers after that register. A stopped oscillator freezes the reference domain, but it also
unlocks both PLLs, so the relays still drop.

The relays drop within 2 us of their cause and are energized again within the recovery times
of section 2.2 plus 40 us after it has ended. The causes and what else they do are listed below.
A reset of the tx, hram, rx or host domain alone leaves the relays energized.

.. table:: Causes of a relay drop

   ==================  ===========================================================================
   Cause               Other effects
   ==================  ===========================================================================
   PLL A unlocked      The tx and hram clocks stop, so both domains are reset (tx as in section
                       2.2). The relays drop at once through the raw LOCK gate
   PLL B unlocked      The core clock stops, so the core domain is reset as in section 2.2
   Core reset          As in section 2.2
   Watchdog expired    None. The data path keeps receiving, inspecting and forwarding
   ``seg_fault``       None beyond the segment's own relays
   ==================  ===========================================================================

The relay drivers do not act on the data path. In bypass the relays join the two link partners
of a segment directly and disconnect its PHYs, so the PHYs receive nothing and whatever the
device still forwards goes nowhere. Stopping the release logic as well would gain nothing, and
it would lose the block marks and saved states of every connection. When the relays are
energized again after a watchdog expiry, inspection therefore resumes with the flow table as it
was. After a PLL loss or a core reset it resumes with the empty flow table of section 2.2.

2.6 Clock crossings
~~~~~~~~~~~~~~~~~~~

Every crossing of the design is listed below. Pointers that step by one cross in gray code. The
committed write pointer of a FIFO moves by a whole frame at a time, which gray code does not
allow, so it crosses as a held value. The write side copies it into a register, toggles a flag and
holds the copy until the read side has taken it and toggled its flag back, and commits made in
the meantime go with the next copy. Other multi-bit values that are not gray-coded are also held
stable by their source from before the toggle or request that announces them until the
acknowledge, so they are sampled at least two destination cycles after they settle. In the
routed design, with a stand-in variant region and with the present one, the largest delay
between any two domains is 5.5 ns (core to tx, from a word of the TX crossing into the MAC),
below the shortest destination period of 8 ns. Every gray pointer bit therefore arrives within
one destination cycle of the others, and every held value has settled when it is taken.

.. table:: Clock crossings

   ==========================  =============  ===================================  ==================
   Crossing                    Direction      Signals                              Synchronizer
   ==========================  =============  ===================================  ==================
   RX FIFO read pointer        core to rx p   11 bits                              2 FF, gray
   RX FIFO write pointer       rx p to core   Committed write pointer, 11 bits     Toggle, 2 FF, held
                                                                                   data
   TX word crossing            core to tx     Write pointer, 4 bits, with the      2 FF, gray
                                              words in core-domain registers
   TX word crossing            tx to core     Read pointer, 4 bits                 2 FF, gray
   Record FIFO read pointer    host to core   10 bits                              2 FF, gray
   Record FIFO write pointer   core to host   Committed write pointer, 10 bits     Toggle, 2 FF, held
                                                                                   data
   Register request            host to core   Toggle, with address, data and       2 FF, held data
                                              direction held
   Register reply              core to host   Toggle, with read data and timeout   2 FF, held data
                                              flag held
   Capture write pointer       core to hram   Committed write pointer, 10 bits     Toggle, 2 FF, held
                                                                                   data
   Capture read pointer        hram to core   10 bits                              2 FF, gray
   Drain write pointer         hram to host   Committed write pointer, 11 bits     Toggle, 2 FF, held
                                                                                   data
   Drain read pointer          host to hram   11 bits                              2 FF, gray
   Capture events              core, hram to  Frame taken, refused, dropped        Toggle, 3 FF
                               host
   Capture faults              hram to host   Read time-out, length error          2 FF each
   Transmit backlog            core to tx     ``tx_backlog``, 4 levels             2 FF each
   MAC events                  rx p to host   Overflow, runt, oversize, bad FCS    Toggle, 3 FF
   Watchdog kick               host to ref    One event                            Toggle, 3 FF
   WDOG_TIMEOUT                host to ref    32 bits and a write flag             4-phase, held data
   Status                      ref to host    Monitors, locks, relays, watchdog,   2 FF each
                                              domains up (28 levels)
   Segment faults              core to ref    ``seg_fault``, 2 levels              2 FF each
   PLL lock                    async to ref,  LOCK of both PLLs                    2 FF each
                               host
   PHY interrupts              async to host  ``phyP_int_n``                       2 FF each
   Clock monitor ticks         each to ref    Divider bit of each watched clock    3 FF
   Down and clear flags        ref to sides   2 flags per side                     2 FF each
   Record FIFO read clear      ref to host    Clear flag of the core domain        2 FF, async set
   Quiet acknowledges          sides to ref   16 levels                            2 FF each
   Domain resets               ref to each    Reset, released by the domain, one   2 FF, async set
                                              register per unit
   Reset status                each to ref    Synchronized reset of each domain    2 FF each
   ==========================  =============  ===================================  ==================

A single-cycle event crosses as a toggle and is seen once the toggle has been stable for one
destination cycle. MAC events come at most once per frame. With a preamble and SFD of 8 bytes and
a gap of at least 4 bytes, frames on one port end at least 96 ns apart, against 50 ns for three
host cycles, so no event is lost.

2.7 Receive and transmit MACs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RX MAC accepts any number of preamble bytes (0x55) followed by the SFD (0xD5) and drops a
frame that starts with any other byte. It checks the FCS, strips it and writes the frame as
16-bit words, first byte in bits 7:0, into the RX FIFO. A frame ends with an error when its FCS
is wrong, when the PHY signals an error in it, when it is shorter than 64 bytes or longer than
1,522 bytes (FCS included), or when the FIFO overflowed during it. Data words past byte 1,522 are
not written. An error frame ends with a terminator word whose data is zero and whose ``rx_odd``
is clear, so its last bytes are not delivered. Each frame is counted in at most one of the MAC
counters, in the order overflow, oversize, runt, bad FCS (which includes PHY errors).

The RX FIFO holds 1,024 words (2 KB) in one DP16KD, each with a 2-bit tag (more words, last word
of two bytes, last word of one byte, error). The core side marks the first word after a last word,
or after the port comes up, with ``rx_sof``, and drives the stream from registers. It reads one
word per core cycle, 180 MB/s against at most 125 MB/s arriving, so the FIFO absorbs a core stall
of 2,048 B / 125 MB/s = 16.4 us. When the FIFO is full, the rest of the frame is dropped and the frame is ended with
an error as soon as there is room for the terminator. A frame that starts while a terminator is
still waiting is dropped whole. Both cases count in RX_OVERFLOW.

Every shell FIFO registers the write address, data and enable of its block RAM, and registers the
RAM output in the fabric before it is used, so that each route to the RAM has a whole cycle
wherever the RAM is placed. The read side fetches up to eight words ahead into LUT RAM. The write
side works out its full flag from the pointers of the cycle before, and the RX MAC word is
registered once more before the FIFO. The RX FIFO therefore takes a word only while at least
three places are free, and room is seen at the MAC again about 0.1 us after the core side
resumes reading.

The TX FIFO is store-and-forward. A frame becomes visible to the TX MAC once its last word is
written, and a frame longer than 1,518 bytes (759 words, FCS excluded) is dropped by the core
side. Both ports of its DP16KD run on the core clock, because the 4.3 ns clock-to-output delay of
the RAM leaves too little of a 125 MHz cycle for a route across the device. The words reach the
tx domain through a FIFO of eight words held in core-domain registers, which the MAC reads
through a multiplexer. The core side refills it at up to 90 Mwords/s while the MAC takes at
most 62.5 Mwords/s, and a word freed by the MAC is refilled and seen again within about 80 ns,
the time of five words, so it does not run empty within a frame while the core clock runs. A ``tx_sof`` word while a frame is open drops the open frame and starts a new one, and words
before the first ``tx_sof`` are dropped. ``tx_ready`` depends on ``tx_valid`` and ``tx_sof`` in
the same cycle, so ``tx_valid`` must not depend on ``tx_ready``. The FIFO holds 2 KB in one DP16KD. A 1,518-byte frame
leaves 530 B free, and while the core writes the next frame at 180 MB/s the MAC frees 125 MB/s,
so the next full-size frame is complete after 8.4 us, well before the 12.3 us that the present
one takes on the wire.

The TX MAC sends 7 preamble bytes, the SFD, the frame padded with zero bytes to 60 bytes, and the
FCS. It keeps a gap of 12 bytes between frames, or 11 bytes while ``tx_backlog`` of the port is
asserted. A full-size frame then takes 1,537 instead of 1,538 byte times, so a sender whose clock
runs up to 1/1,538 = 650 ppm faster can be followed at full-size frames.

2.8 Host bridge
~~~~~~~~~~~~~~~

The bridge reads bytes from the host while RXF# is low and at least 4 of the 16 places of its
receive queue are free, and writes bytes while TXE# is low. It turns the data bus around with one idle cycle between OE#
rising and the FPGA driving the bus, and switches direction after 64 bytes if the other
direction is waiting.

Messages from the host are executed one at a time, in order. An address below 0x0100 is answered
by the shell in the host domain, so shell registers can be read while the core is busy or in
reset. Any other address becomes one strobe on the core register bus through the register
crossing. An access that gets no ``reg_ack`` within 1,024 core cycles is ended, and a read
returns zero. While the core domain is down, a variant access is refused at once and a read
returns zero. Refused and ended accesses are counted in HOST_ERRORS.

The record FIFO holds 512 words of 32 bits in one DP16KD. A record becomes visible when its last
word (``up_last``) is written. A record whose length differs from the word count in bits 23:16 of
its first word, or whose count is zero, is dropped. Each record is sent as one 0x55 message, and
read replies and records are sent whole, alternating when both wait.

2.9 Shell registers
~~~~~~~~~~~~~~~~~~~

The shell answers addresses 0x0000 to 0x00FF. Its registers are listed below. Other addresses in
this range read zero. The shell registers are reset with the host domain.

.. table:: Shell registers

   ==============  ============  ====  ===============================================================
   Address         Name          Mode  Content
   ==============  ============  ====  ===============================================================
   0x0000          ID            RO    0x44595231
   0x0004          IMAGE         RO    Bit 0: 1 in the inline image, 0 in the sensor image
   0x0008          STATUS        RO    Status bits, table below
   0x000C          WDOG_KICK     WO    Any write kicks the watchdog
   0x0010          WDOG_TIMEOUT  RW    Timeout in reference cycles (40 ns), 0 turns the watchdog off.
                                       A write restarts the count. Reset 25,000,000
   0x0014          HOST_ERRORS   RO    15:0 unknown message type bytes, 31:16 variant accesses
                                       refused or ended without ``reg_ack``
   0x0020 + 0x10p  RX_OVERFLOW   RO    Port p: frames cut or dropped for a full FIFO or a core reset
   0x0024 + 0x10p  RX_RUNT       RO    Port p: frames below 64 bytes
   0x0028 + 0x10p  RX_OVERSIZE   RO    Port p: frames above 1,522 bytes
   0x002C + 0x10p  RX_BAD_FCS    RO    Port p: frames with a wrong FCS or a PHY error
   0x0060          CAP_FRAMES    RO    Capture counters and faults, section 7.15
   to 0x006C
   ==============  ============  ====  ===============================================================

Counters saturate at their maximum. STATUS holds the bits below, each synchronized on its own.

.. table:: STATUS bits

   =====  ===================================================================
   Bits   Content
   =====  ===================================================================
   3:0    RXC of port 0 to 3 running
   4      tx clock running
   5      Core clock running
   6      Host clock running
   8      PLL A locked
   9      PLL B locked
   12     Relays of segment A energized
   13     Relays of segment B energized
   14     Watchdog alive
   23:16  Domain up: rx0 to rx3, tx, hram, core, host
   27:24  PHY 0 to 3 interrupt asserted
   =====  ===================================================================

LED 1 and STATUS bits 6:0, 12 to 14 and 23:16 are taken in the reference domain, so they keep
their last value while the oscillator is stopped, although bits 8 and 9 then show both PLLs
unlocked and the relay pins are low.

2.10 Timing structure
~~~~~~~~~~~~~~~~~~~~~

The shell is closed with at least 15% margin on every clock that it owns, that is 143.8 MHz for
rx0 to rx3 and tx, 69 MHz for host and 28.8 MHz for ref. The margin is measured on seed 1 of a
full-device run of the shell with a stand-in variant region, placed with the LPF, and seed 2 must
meet. A variant region that fills the device moves the shell's block RAMs away from their ports,
so the margin rests on the structure below rather than on short routes.

- Every block RAM port of the shell FIFOs is fed from registers and read into a register. The
  TX FIFO RAM runs on the core clock altogether (section 2.7), so no RAM output is timed at
  125 MHz.
- The RX FIFO write depends on flip-flops through one LUT level. In every FIFO the full flag, the
  binary pointers and the credit for words fetched ahead are registers.
- Every unit has its own synchronizers and reset register (section 2.2).
- The byte select of the TX MAC holds no CRC logic. The FCS bytes are filled in by its output
  register from the finished CRC, which adds one cycle of latency.

2.11 Known issues
~~~~~~~~~~~~~~~~~

- The HyperRAM clock enable crosses from the falling edge of the hram clock to the 90-degree
  clock, which leaves it 7.5 ns before and 2.5 ns after the edge that takes it. nextpnr reports
  this path between the two PLL outputs but does not hold it to that window, so it rests on the
  placement next to the CK pin. The testbench model would see a CK edge out of place as a broken
  command-address.
- MDIO management is not built, and only 1000 Mb/s is supported.
- The gray pointer skew and the settling of held values are bounded by the largest routed delay
  between domains, read from the nextpnr reports of the builds named in section 2.6. No
  constraint holds it, because nextpnr has none for it.
- The shell's block RAMs are placed freely in the layout runs without the floorplan.
  With the present variant region the smallest shell margin is 20.7% (tx, seeds 1 and 2) against
  at least 28.7% with the stand-in variant region.
- The stand-in variant region and the commands of the margin runs of section 2.10 are not part of
  the flow yet, so those runs cannot be repeated from the repository alone.
- An access that is on the core bus when the core side is told to stop may take effect although
  the host is told that it was refused.
- The device-to-host stream has no resynchronization mark. A message cut by a host reset leaves
  the host to discard what it has received of the stream before the reset, and the top-level
  cases keep host messages out of the moment a host reset starts.
- A reset of the reference domain happens only at configuration. The testbench repeats it by
  holding the power-on counter, and its PHY models ignore the PHY reset outputs, which a real PHY
  would follow for 10.5 ms and then train its link again.
- The lock time after a lost lock is that of the PLL simulation model (32 reference periods).
  The recovery times of section 2.2 leave 4.5 us (PLL A) and 6 us (PLL B) for the lock time.
- A record being sent when the core enters reset reaches the host with its announced length,
  but its bytes after the first word are zero from the notice on (section 2.2), and the host
  cannot tell them from a record's own zero bytes.
- A record whose last bytes are still in the bridge's output registers when the host domain is
  reset is lost and not counted, because its last word has already left the record FIFO.
- The 16-cycle acknowledge settle time assumes side clocks of 25 MHz or more. An RXC between
  3.2 and 25 MHz, which no RGMII PHY delivers, is seen as running without meeting it.
