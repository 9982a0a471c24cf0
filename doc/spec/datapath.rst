Every receive port has its own front end (``port_front``). It takes the shell's receive stream at
up to one 16-bit word per core cycle and writes the frame into the port's frame store eight bytes
a word. While the bytes arrive it parses the headers, computes the connection hash, looks up the
connection class and scans the L4 payload with the literal prefilter. A frame is reported twice:
by a descriptor as soon as its L4 header is parsed, and by a frame-end pulse after its last byte.
Prefilter hits stream out between the two while the payload arrives.

3.1 Receive path
~~~~~~~~~~~~~~~~

A word with ``rx_sof`` starts a frame, and the word with ``rx_eof`` ends it. ``rx_ready`` comes
from a register and is asserted throughout a frame. Between frames it is asserted only after the
previous frame's end has been sent and while the frame store reported at least 192 free words two
cycles before, which is room for a maximum frame, and no descriptor was taken in the three cycles
before. The release queue registers the take and counts the descriptor two cycles after it, and
``fs_room`` shows it a cycle later. The room test is registered once more, off the path from the
release queue's tail, and the take is masked one cycle longer for it, so a frame never starts on a
room that leaves out the frame before it, and in particular never while the release queue holds
64 frames. The frame store checks in simulation that no write lands on the oldest frame held. Words that arrive between frames
without ``rx_sof`` are accepted and discarded. The table below lists every cause of a stall.

.. table:: Receive stalls

   ==========================================  ==============================================
   Cause                                       Stall
   ==========================================  ==============================================
   Frame end                                   5 cycles after the last word of every frame,
                                               and at least 4 after the descriptor's take
   Prefilter table write                       2 cycles per write
   Frame store below 192 free words            Until room is reported, at a frame start only
   Descriptor not yet taken at the frame end   Until ``fd_ready``, 1 to 4 cycles unless the
                                               port's descriptor queue is full (6.5)
   Core reset or ``rx_down``                   While asserted (``rx_ready`` is gated at once)
   ==========================================  ==============================================

A minimum frame (60 bytes without FCS) therefore takes 30 + 5 = 35 cycles, and 38.7 cycles were
measured with table writes every 90 cycles. At line rate a 64-byte frame occupies 84 byte times
of 8 ns, which is 60.5 core cycles. A 1,518-byte frame (1,514 bytes without FCS) takes 762
cycles against 1,107.

A frame is cut when ``rx_down`` is asserted during it, or when a word with ``rx_sof`` arrives
before its ``rx_eof``. A cut frame ends at once with ``fe_err``. The ``rx_sof`` word that cuts a
frame is discarded with the rest of its frame, which the shell never produces because it ends a
cut frame itself with ``rx_err``.

3.2 Store write
~~~~~~~~~~~~~~~

Each frame starts at byte 0 of a fresh word at the store's write pointer, and byte k of a word is
in bits 8k+7:8k. A word is written once, when its eight bytes are complete or at the frame end.
Bits 71:64 and the unused bytes of a frame's last word are written as zero. Port A of the store
is therefore free in at least three cycles out of four for release and capture reads. A frame
stores at most 1,536 bytes, the 192 words for which room was checked. Longer frames are oversize
in any case, and their further bytes are counted but not stored.

``fs_wcount_frame_no`` and ``fs_wcount_bytes`` give the frame being written and the number of its
bytes whose words are written. They change one cycle after the write, so that a lane never reads
a word in the cycle in which port A writes it. At a frame's first word the count changes to the
new frame number and zero bytes.

``fs_room`` may lag the writes by up to two cycles. The last write of a frame is made two cycles
after its last word is accepted, and the room check for the next frame samples ``fs_room`` two
cycles after that write.

3.3 Accepted formats
~~~~~~~~~~~~~~~~~~~~

The parser walks the headers two bytes a cycle with a word counter per layer, and every header
starts at an even byte offset. A frame is inspected when every condition of the table below holds,
and uninspected otherwise.

.. table:: Conditions for inspection

   ============  ==================================================================================
   Layer         Accepted
   ============  ==================================================================================
   Ethernet      Ethernet II, EtherType 0x0800 or 0x86DD after at most two VLAN tags with TPID
                 0x8100 or 0x88A8 in any order
   IPv4          Version 4, IHL 5 to 15 (options skipped), MF = 0 and fragment offset 0, protocol
                 6 or 17, total length at least IHL x 4 plus the L4 header. The header checksum
                 is not checked
   IPv6          Version 6, next header 6 or 17 (no extension header), payload length at least
                 the L4 header
   TCP           Data offset 5 to 15 (options skipped)
   UDP           8-byte header, its length field is not used
   Frame         Every byte of the L4 header received
   ============  ==================================================================================

The payload starts after the L4 header. Its length is the IPv4 total length less IHL x 4 and the
L4 header, or the IPv6 payload length less the L4 header, so Ethernet padding is excluded. The
descriptor reports it up to 2,047 bytes. A frame that is shorter than its IP length says is still
inspected, and its payload ends at the last byte received. The lanes clip the descriptor's length
to the received bytes, and the prefilter never looks past them.

3.4 Connection hash, class and direction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The key of an endpoint is 18 bytes in network order: the 16-byte address, an IPv4 address taken
as ``::ffff:a.b.c.d``, followed by the 2-byte port. With CRC-32 as in IEEE 802.3 (reflected,
initial value and final XOR 0xFFFFFFFF, the function ``zlib.crc32``) the hash is::

   crc_src = CRC32(key of source)
   crc_dst = CRC32(key of destination)
   h32     = crc_src ^ crc_dst ^ proto
   sig64   = (h32 << 32) | ((crc_src + crc_dst) mod 2^32)
   hash16  = h32[15:0] ^ h32[31:16]

Both directions of a connection give the same ``sig64`` and ``hash16``. The flow table uses
``hash16[7:0]`` as the set and ``hash16[15:8]`` as the bucket. The two CRCs are computed as the
address and port words arrive. They share one 16-bit step network, because source and destination
words never arrive in the same cycle. An IPv4 key starts from the CRC state after its 12 constant
bytes (0x3A0C2B6F before the final XOR).

The connection class comes from the 32 PORTCLS entries. The destination port is looked up first
and the source port second, and the lowest matching entry whose protocol equals the frame's wins.
No match gives class 0. The direction is chosen by the rules below.

.. table:: Direction

   ==============================================  =====================================
   Case                                            Direction
   ==============================================  =====================================
   Class found on the destination port             0 (toward the class port)
   Class found on the source port only             1 (from the class port)
   Class 0, source port above destination port     0
   Class 0, equal ports, source address above      0 (addresses compared as 16 bytes)
   Class 0, any other case                         1
   ==============================================  =====================================

When both ports are class ports the destination port decides, so the direction is 0.

3.5 Descriptor and frame end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor is raised three cycles after the word that decides it is accepted. For an
inspected frame that is the last word of the L4 header. For an uninspected frame it is the word
that fails a condition of 3.3, the frame's last word, or the cycle after a cut is seen. ``fd_payload_off``, ``fd_payload_len``,
``fd_sig``, ``fd_hash``, ``fd_class``, ``fd_dir`` and ``fd_finrst`` are zero when ``fd_inspect``
is 0. ``fd_finrst`` is set by TCP FIN or RST. ``fd_ts`` is the value of ``now`` in the cycle in
which the first word was accepted.

The frame end is pulsed six cycles after the last word is accepted, or after the cut is seen, and
never before the cycle after the descriptor transfer. ``fe_len`` is the number of bytes stored.
``fe_ts`` is ``now`` in the cycle of the last word, or in the first cycle of ``rx_down`` for a cut
frame. ``fe_err`` is set by any condition of the table below.

.. table:: Frame errors

   ========================================  =================================================
   Condition                                 Source
   ========================================  =================================================
   ``rx_err`` on the last word               Shell: bad FCS, runt, oversize, cut by a reset
   Cut by ``rx_down`` or by ``rx_sof``       Port front end (3.1)
   Fewer than 60 bytes received              Port front end, length check
   More than 1,518 bytes received            Port front end, length check
   ========================================  =================================================

The two length limits are those of the shell (64 and 1,522 bytes with FCS), checked again on the
received length. Frame numbers count from 0 after the core reset, one per frame, cut and errored
frames included. A frame's descriptor always precedes its frame end, and its hits and store writes
all come before the frame end. A core reset drops the frame in progress without a frame end.

3.6 Prefilter
~~~~~~~~~~~~~

Every payload position p from 3 upward ends a window of the four bytes p - 3 to p. A word carries
positions 2k and 2k + 1, so two windows are hashed per cycle, as given in section 5.5 of the
Interface. Window 2k is looked up on port A and window 2k + 1 on port B of the prefilter table, a
4,096 x 14 true dual-port RAM in four DP16KD (bits 17:14 of the Interface's word are always zero
and are not stored). Each window's hits are reported at the position of its last byte, four cycles
after the word that holds that byte.

A window gives up to two entries. Equal groups count once, and a pair that contains group 63 is
reported as group 63 alone. Two windows can thus give up to four hits, while the stream carries
two per cycle, so the hits of a cycle are placed by the rule below.

.. table:: Hit slots

   ===============================  ===================================  =====================
   Entries (window 2k, 2k + 1)      ``hit0``                             ``hit1``
   ===============================  ===================================  =====================
   0 and 0                          \-                                   \-
   1 and 0, 0 and 1, 1 and 1        Window 2k                            Window 2k + 1
   2 and 0                          First entry of 2k                    Second entry of 2k
   0 and 2                          First entry of 2k + 1                Second entry of 2k + 1
   2 and 1, 1 and 2, 2 and 2        Window 2k, a pair becomes group 63   Window 2k + 1, same
   ===============================  ===================================  =====================

The prefilter guarantees that every valid entry of every window that lies wholly inside the
payload is reported at that window's position, as its own group or as group 63. The payload ends
at the IP length or at the last received byte, whichever comes first. No window that starts before
the payload or ends beyond it is looked up. Positions never decrease within a frame, and ``hit0``
is never after ``hit1``. A frame's hits may come before its descriptor is taken, but never before
it is raised.

A table write (``pw_valid``) is held and done on port A in the first cycle without a lookup. To
make that cycle, ``rx_ready`` is held low until the write is done. A lookup and a write therefore
never meet, and no hit is lost or read from a half-written table. The RAM is declared without
read-write collision logic on that basis, and the unit testbench asserts it every cycle. Writes
must be at least four cycles apart, and the register block spaces them by 90.

3.7 Ports
~~~~~~~~~

The ports of ``port_front`` are listed below. Every signal is on the core clock.

.. table:: Ports of ``port_front``

   ========================  =====  =====  ===============================================
   Port                      Dir    Width  Function
   ========================  =====  =====  ===============================================
   ``clk``                   in     1      Core clock
   ``rst``                   in     1      Core reset, synchronous
   ``now``                   in     32     Core cycle counter
   ``rx_*``                  \-     \-     Receive stream of the port (Interface, section 2)
   ``fs_we``                 out    1      Store write
   ``fs_waddr``              out    10     Store word address
   ``fs_wdata``              out    72     Store word, byte k in bits 8k+7:8k
   ``fs_room``               in     11     Free store words
   ``fs_wcount_frame_no``    out    16     Frame being written
   ``fs_wcount_bytes``       out    11     Bytes of that frame written
   ``fd_*``                  out    \-     Descriptor, valid and ready (3.5)
   ``fe_*``                  out    \-     Frame end, one-cycle pulse (3.5)
   ``hit0_*``, ``hit1_*``    out    \-     Hit slots: valid, group (6), position (11)
   ``hit_frame_no``          out    16     Frame of the hits in this cycle
   ``pw_valid``              in     1      Prefilter table write
   ``pw_addr``               in     12     Table word address
   ``pw_data``               in     18     Table word (Interface, section 5.5)
   ``pc_table``              in     704    PORTCLS copy, entry e in bits 22e+21:22e
   ========================  =====  =====  ===============================================

An entry of ``pc_table`` holds the valid bit in bit 21, the UDP bit in bit 20, the class in bits
19:16 and the port in bits 15:0, as in the PORTCLS register without its entry number.

3.8 Timing and resources
~~~~~~~~~~~~~~~~~~~~~~~~

``port_front`` was placed and routed out of context at 120 MHz (``tb/unit/front/ooc.sh``, Yosys
``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--placer static``). The results of four placer seeds are listed below.

.. table:: Out-of-context results

   ======  ==========
   Seed    Fmax
   ======  ==========
   1       124.0 MHz
   2       136.4 MHz
   3       130.4 MHz
   4       124.9 MHz
   ======  ==========

The netlist is the same for every seed. It places in 1,978 LUT sites (1,594 LUT4, 137 CCU2C and
4 TRELLIS_DPR16X4), 1,037 flip-flops and 4 DP16KD. The Architecture's budget for one port is
3,700 LUTs and 6 block RAMs (1,200 LUTs for the parser and hash, 2,500 LUTs and 6 block RAMs for
the prefilter), so the front end takes 53% of its LUTs and 4 of its 6 block RAMs.

Out of context the critical path ran from the word register through the 32 PORTCLS port
compares and the lowest-entry carry chain. In the full device the word register and the compare
were placed far apart, so the class lookup now keeps a registered copy of the PORTCLS entries.
It compares the port with every entry as the port word arrives and registers the 32 match bits
with the load strobes, so the lowest-entry carry chain starts at flip-flops in the next cycle
(run record 2026-12-21-pnr-inline-late-lookup). The class of a frame is then valid three cycles
after its destination port word, which is exactly when the descriptor of a UDP frame whose
header words arrive back to back is loaded. A TCP header gives four more words. With that
change ``tb/unit/front/ooc.sh`` reached 140.9, 143.8 and 154.0 MHz on seeds 1 to 3 with the room
check of 3.1, in 1,638 LUT4, 137 carry cells and 1,775 flip-flops. Three further measures keep the other paths short. The role of each
word in the CRC (source, destination, first) is decoded one word ahead, the header-end word
indices and the length differences are registered before they are needed, and the descriptor is
loaded a cycle after the deciding word. Without the collision declaration of 3.6 the table maps to eight DP16KD,
with the second read port on a duplicate set.

3.9 Verification
~~~~~~~~~~~~~~~~

``tb/unit/front/run.sh`` builds frames in Python, drives them into ``port_front`` under Icarus
Verilog with random word gaps, descriptor stalls, store room stalls and table writes, and checks
every output against a reference written from 3.3 to 3.6. The reference is itself compared with
the parser, hash and class of the reference model on every frame. The runs are listed below.

.. table:: Unit testbench runs

   ====================  ========  ===============================================================
   Run                   Frames    Stimulus
   ====================  ========  ===============================================================
   Seeds 1, 2, 3         400 each  IPv4 with options, IPv6, zero to two VLAN tags, TCP with
                                   options, UDP, non-IP, three tags, fragments, other protocols,
                                   bad versions, short and long IP lengths, truncated headers,
                                   runts, oversize, ``rx_err``, ``rx_down`` cuts, stray words
   Minimum frames        300       60-byte UDP frames back to back, table writes every 90 cycles
   Reset                 200       Core reset in mid-frame, next frame offered in the first cycle
                                   after the reset
   Release queue         300       ``fs_room`` zero from the cycle after a take while three
                                   descriptors are held, as a release queue of three frames gives
                                   it, descriptors taken late. A take into the full queue fails
   ====================  ========  ===============================================================

The checks are every descriptor field and its cycle, the frame end, the stored bytes of every
frame, the byte count against the write cycles, no overwrite of unfreed store words, the exact hit
stream and, independently of the slot rule, the guarantee of 3.6. The testbench was shown to fail
on 15 planted faults, each in a copy of the RTL. Among them were the class priority, the IPv4 CRC
start value, a window byte order, a payload bound off by one, the hit folding, a table write
during a lookup, the room check, an early byte count, the runt limit, an early frame end and a
receive ready that ignores the reset. The release queue run fails on a room check that leaves out
the descriptor taken in the cycle before, nine times in its 300 frames.

3.10 Known issues
~~~~~~~~~~~~~~~~~

* Folding a pair to group 63 adds walking for the other groups of the frame, but never hides a
  hit.
* Out of context the ``pc_table`` inputs are not timed. The full design must time them from the
  dispatcher's registers.
* Hold time was not reported by the out-of-context runs. Only setup is shown in 3.8.
* A frame with two VLAN tags and a 1,500-byte IP packet is 1,526 bytes with FCS and is errored
  by the 1,522-byte limit.
* A word with ``rx_sof`` inside a frame loses the frame that it starts, without a count.
* The class is read from ``pc_table`` when the port words arrive. Its consistency with a
  descriptor swap before dispatch is to be confirmed with the dispatcher.
* A ``pw_valid`` within three cycles of the previous one overwrites it before it is written.
* Payload positions wrap after 2,048 payload bytes. Only errored frames are that long.
* The unit testbench does not assert ``rx_down`` between frames or during a reset, and its table
  writes during traffic rewrite the same data.
