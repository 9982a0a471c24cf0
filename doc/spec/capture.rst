
7.14 Capture path
~~~~~~~~~~~~~~~~~

The capture writer's words (7.8) cross from the core clock into the hram domain, are stored in a
ring in the HyperRAM, and are read back and sent to the host as 0x43 messages (Interface, section
4). The path is in the shell and is built in both images. In the inline image the capture writer
is absent and the path stays idle.

.. table:: Capture path units

   =====================  ===========  ==============================================================
   Unit                   Domain       Function
   =====================  ===========  ==============================================================
   ``capture_port``       core, hram,  Capture crossing (512 x 65, committed per frame), drain crossing
                          host         (1,024 x 16, committed per record), 0x43 message formatter
   ``capture_dma``        hram         Ring pointers, store and drain bursts, staging buffer of
                                       1,024 x 16 words, record framing towards the host
   ``hram_controller``    hram         Transactions, latency, read strobe, RESET# sequence
   ``hram_phy``           hram         ODDR, IDDR and output registers of the pins
   =====================  ===========  ==============================================================

7.15 Ring and records
~~~~~~~~~~~~~~~~~~~~~

The ring holds records of 64-bit words in HyperRAM word order, byte k of a word in bits 8k+7:8k.
A record is the capture header word followed by the frame's ceil(L / 8) store words, so a frame
of L bytes takes 8 x (1 + ceil(L / 8)) bytes. The ring size is 2^20 words (8 MB) in both images
and is set by ``capture_ring_log2`` in ``dyer_shell``, which testbenches can lower to 2^5
words.

A frame is stored whole or not at all. The capture crossing makes a frame visible to the hram
domain only when its last word has been written, so the DMA reads the header first and knows the
record size before it writes any word. It compares the size with the free words of the ring
(the ring size minus the words from the oldest word not yet read back to the end of the last
stored record). A record that fits is written in bursts and becomes visible to the drain when
its last burst has ended. A record that does not fit is read out of the crossing and discarded,
and counted in CAP_DROPPED. The drain frees ring words as it reads them, so a dropped frame
never displaces one that is stored.

The shell registers below count the path. They are host-domain registers (section 2.9) and are
reset with the host domain.

.. table:: Capture registers

   ========  ===========  ====  =================================================================
   Address   Name         Mode  Content
   ========  ===========  ====  =================================================================
   0x0060    CAP_FRAMES   RO    Frames taken from the capture writer
   0x0064    CAP_DROPPED  RO    Frames dropped because the ring had no room, or cut by a reset
                                of the hram or core domain
   0x0068    CAP_SENT     RO    0x43 messages sent whole
   0x006C    CAP_FAULTS   RO    0: a read burst ended without all its words, 1: a frame's
                                length and its last word disagreed. Both stay set until the
                                hram domain is reset
   ========  ===========  ====  =================================================================

Over an interval that begins and ends with the path empty and contains no host reset, the
increase of CAP_FRAMES minus those of CAP_DROPPED and CAP_SENT is the number of frames that
resets took from the capture crossing, the ring or the drain path (7.18). Each of these counters
saturates.

7.16 Drain
~~~~~~~~~~

The drain reads the ring in order, in bursts of up to 32 words that end at a 256-byte boundary,
whenever stored words wait and the staging buffer has room for a whole burst. Store and drain
bursts alternate when both wait. The staging buffer passes 16-bit words to the drain crossing,
and counts the words of each record from its header, so that a record is committed to the
crossing with its last word and the host side never starts a message whose end is not there.
The host side collects the four header words, then sends the type byte, the header and the
frame bytes. The message arbiter of the host bridge serves read replies, records and captured
frames in turn, and never interleaves two messages.

7.17 Rates and ring size
~~~~~~~~~~~~~~~~~~~~~~~~

A burst of n words takes 4n + 20 hram cycles: one cycle of CS# before the clock, three of
command-address, the rest of the doubled latency (10), 4n data cycles, one cycle of CS# after
the clock and five of CS# high. A 32-word burst moves 256 B in 148 cycles, 173 MB/s or 86% of
the 200 MB/s raw rate, and a read burst takes about four cycles more for the last words to
arrive. A record is split at every 256-byte boundary that it crosses, from wherever the last
record ended, so the store rate depends on the frame size as follows.

.. table:: HyperRAM time for capture at 80 MB/s and drain at 40 MB/s

   ===========  ============  ===========  ============  ================
   Frame size   Record        Store rate   Drain rate    Device time used
   ===========  ============  ===========  ============  ================
   64 B         72 B          118 MB/s     168 MB/s      92%
   512 B        520 B         162 MB/s     168 MB/s      73%
   1,518 B      1,528 B       169 MB/s     168 MB/s      71%
   ===========  ============  ===========  ============  ================

The device time used is 80 MB/s over the store rate plus 40 MB/s over the drain rate, with the
record overhead neglected, so both directions fit at every frame size. The architecture's 70%
efficiency holds from about 150 B per frame. When alerted frames ask for more than the store
rate, the sensor image holds its release queues behind the capture writer, so the frame stores
fill and the receive FIFOs drop frames, counted in RX_OVERFLOW.

The ring absorbs the difference between capture and drain. At 80 MB/s in and 40 MB/s out,
8,388,608 B fill in 8,388,608 / (40 x 10^6) s = 210 ms for frame bytes alone. The record header
and the padding to whole words add 8 to 15 B per frame, which the ring stores and the drain reads
as well. For 1,518-byte frames the ring then fills in 207 ms, above the requirement's 200 ms,
but for 64-byte frames the ring takes 90 MB/s and the drain frees 39.5 MB/s, so it fills in 166
ms. The requirement's figure holds for frames of about 480 B and more, with the padding of an
average frame (known issue K7).

7.18 Resets
~~~~~~~~~~~

The capture crossing is a pair of the core and hram domains, and the drain crossing a pair of
the hram and host domains (section 2.3). Their sides act as follows.

.. table:: Capture pair sides on notice and on clear

   =================  ======  ==============================================  ========================
   Side               Domain  On notice, before the acknowledge               On clear
   =================  ======  ==============================================  ========================
   Capture write      core    Lowers ``cap_ready``. A frame cut by the        Write pointer
                              notice is rewound in the crossing, counted in
                              CAP_DROPPED, and its remaining words are
                              dropped once the domain is back
   Capture read       hram    Stores no new frame. A frame in the middle of   Read pointer
                              its bursts finishes the burst, is left out of
                              the ring and counted in CAP_DROPPED
   Drain write        hram    Moves no new record. The rest of the record     Write pointer
                              in progress is skipped, so that the next one
                              starts on its header
   Drain read         host    Completes a message whose header it has read,   Read pointer
                              with zero frame bytes from the notice on, also
                              when the notice ends before the frame bytes
                              start. Starts no new one
   =================  ======  ==============================================  ========================

The core side takes no capture word while the hram domain is down, because no port accepts a
transfer while the logic behind it is in reset. The capture writer and the release queues of the
sensor image wait meanwhile. A reset of one domain alone has the following effect on the capture
path.

.. table:: Capture path after a reset of one domain

   ========  ===========================================================================
   Domain    Effect
   ========  ===========================================================================
   hram      The ring is emptied, so the frames stored and not yet read back are lost,
             and so are the whole frames waiting in the capture crossing. A frame cut by
             the notice is dropped and counted, and the capture words wait until the
             domain returns. The device is reset through RESET#, and the word waiting
             is taken in the first core cycle after the port opens and stored once the
             device has woken (60 hram cycles). Alerts and verdicts do not change
   core      A frame that the DMA is storing is left out of the ring and counted in
             CAP_DROPPED. A frame still being handed over is lost with the crossing,
             and so are the frames in the variant region. The ring and the drain continue
   host      The records in the drain crossing and the rest of the one being moved into
             it are lost, and the message being sent is cut as every message is. The
             capture registers return to zero. The ring continues
   ========  ===========================================================================

A hram reset alone does not restore ``capture_ring_log2``, because it is a constant of the image.

7.19 Resources and timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The capture path was synthesized on its own with ``yosys synth_ecp5 -nowidelut`` and placed with
``nextpnr-ecp5 --out-of-context --placer static --freq 133`` on seeds 1, 2 and 3
(``tb/unit/hram/ooc.sh``, run record capture-ooc-2026-12-21). The harness holds ``capture_port``, ``capture_dma`` and
``hram_controller``; the I/O registers of ``hram_phy`` need the pins and are left out. All three
clocks are timed at 133 MHz, a third above the hram clock. The table below gives the result.

.. table:: Capture path out of context

   ======  ========  ========  ========
   Seed    core      hram      host
   ======  ========  ========  ========
   1       223.02    150.53    184.26
   2       224.52    153.85    181.49
   3       219.15    142.13    186.57
   ======  ========  ========  ========

The harness takes 1,023 LUT4, 238 CCU2C, 21 DPR16X4, 1,165 flip-flops and 4 DP16KD (two for the
capture crossing, one for the drain crossing and one for the staging buffer), against the budget's
2,700 LUTs and 4 EBRs for the HyperRAM controller and capture DMA. In the full sensor image
(``flow/synth.sh sensor``) the capture path raises the use from 37,444 to 39,281 LUT4, from 30,140
to 31,826 flip-flops and from 181 to 189 DP16KD against the same source without it. Four of the
eight block RAMs are those of the capture path. The other four hold the capture header times of the
release queues (7.12), which synthesis removed while the shell dropped the capture words. The hram
paths are kept short by registers that an engineer might not expect: the used and free word
counts and the burst lengths of the DMA follow the pointers by one cycle, the record size is worked
out one cycle before it is compared, and the staging buffer's block RAM output lands in a fabric
register before the record framing reads it.

7.20 Tests
~~~~~~~~~~

``tb/unit/hram`` runs ``capture_port``, ``capture_dma``, ``hram_controller`` and ``hram_phy``
against the device model with tCKD of 4.0 and 1.5 ns, which take the two alignments of the
read strobe, and with single latency. Each run offers frames of 60 to 1,518 bytes with random
gaps and host stalls and checks every byte of every message, then overflows a ring of 256 words
behind a host stalled 97% of the time, resets the hram domain while frames are stored, with a
capture word waiting that must be taken in the first core cycle after the port opens, and resets
the host domain during a drain. Every frame must be received, or counted as dropped or cut, or
have been in the path at a reset. The top-level cases ``ics512_sensor``, ``capture_overflow`` (the frames of
``tiny_rules`` 24 times over and back to back, with a ring of 32 words and a stalled host, so
that the ring must drop frames) and ``capture_hram_reset`` check the captured frames against the
model under the rule of the Specification, section 9.11.

7.21 Known issues
~~~~~~~~~~~~~~~~~

- A fixed sampling phase does not close the HyperRAM read over the assumed tCKD range
  (Interface, section 9.3), and no phase adjustment is built.
- The ring holds 200 ms of excess capture only for frames of about 480 B and more (7.17).
- The CK enable crosses between the two hram clocks with a window that nextpnr does not check
  (section 2.11).
- Frames lost by a reset are counted only as the difference of the capture registers, and a host
  reset clears those registers.
- A long reset of the hram domain (PLL A unlocked) holds the capture writer and with it the
  release queues of the sensor image, so the frame stores fill and the receive FIFOs drop frames,
  counted in RX_OVERFLOW.
- A read burst that ends without all its words sets CAP_FAULTS but leaves the record framing
  of the drain to the host's check of the frame bytes.
- The top-level testbench does not check that a capture word is taken in the first cycle after
  a hram reset; ``tb/unit/hram`` does.
