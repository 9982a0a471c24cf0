The reference model (``python3 -m dyer.model``, with ``PYTHONPATH=sw``) is a single-lane,
event-driven Python model of the variant region. It reads the same table image and traffic file
as the testbench and writes the result file of Interface section 7.2. The table image reaches the
model through the register writes that the host library makes of it, so tables, descriptors and
connection classes pass through the same register map as in the device. The model skips payload
bytes as the lanes do (Specification 4.4), so that its walked bytes equal theirs job by job, and
can check every job against a walk of every byte (9.7).

9.1 Command line
~~~~~~~~~~~~~~~~~

The model is run as ``python3 -m dyer.model --traffic CASE/traffic.txt -o result.txt`` with the
options below. It exits with 2 on any input error (an unparsed line, a missing file, an image
that does not load), and with 1 when the skip check finds a difference.

.. table:: Model options

   =========================  =====================================================================
   Option                     Meaning
   =========================  =====================================================================
   ``--image IMG``            Initial table image. By default the image that the traffic file
                              names in a ``# image`` comment, relative to the case folder
   ``--image-mode MODE``      ``inline`` or ``sensor``. By default the ``# mode`` comment, else inline
   ``--hints FILE``           Frame events and swap times of a hardware run (9.6)
   ``--check-skip``           Walk every job again over every byte and compare (9.7)
   ``--no-skip``              Walk every payload byte of every job
   ``--walked FILE``          Write the walked bytes of every job (port, frame, group slot)
   =========================  =====================================================================

The initial image is loaded and swapped in before time 0. A traffic file therefore starts at the
moment that the testbench has finished loading it, and the testbench counts the same table writes
and swap in its counters.

9.2 Time and order
~~~~~~~~~~~~~~~~~~~

A frame of n bytes (FCS excluded) whose line gives time t occupies the wire from t to
t + 8 (8 + n + 4) ns at 8 ns per byte. Its first byte (the destination address) arrives at
t + 64 ns. An ``R`` line counts its raw bytes instead of n + 4.

When a frame's first byte arrives, the model counts it, parses its headers and looks up its
connection class and groups in the active bank. Its descriptor completes when the last byte of its
L4 header has arrived, or at its first byte when it has none, and the frame then waits in its
port's queue in frame order. A frame with an L4 header is dispatched in the order of Specification
6.2: after every frame of its flow-table set whose descriptor completed earlier, the lower port
first at equal times, has ended with its last byte. A frame without one is dispatched as soon as it
is first in its queue. The dispatch step accesses the flow table and queues the frame's jobs. The
job step runs when the last byte has arrived, or later when the previous frame's jobs end, because
the single lane serves jobs in dispatch order. It walks the groups, writes the states back, sets
the verdict and releases the frame. A job takes no time in the model. A good frame with FIN or RST
frees its entry at its last byte. A frame therefore sees the freed entries of every earlier frame
of its set, and the block marks of those whose jobs ran before its dispatch.

Events at the same time are handled in this order: frame ends, job steps, first bytes, descriptors
(the lower port first), register writes. A frame whose first byte arrives exactly at the swap time
still uses the old bank.

The device completes a descriptor a few core cycles after the model's time, takes one descriptor a
cycle while the port's descriptor queue has room (8.8), and the receive clock of each port may be
100 ppm off. Two descriptors of one set on two
ports that complete less than 80 ns plus 200 ppm of their time apart may therefore be dispatched in
either order. The model accepts such a pair when the order changes nothing, and stops with an error
when either frame carries FIN or RST, when both belong to one connection direction, when either
dispatch evicts an entry, or when a later eviction chooses between the two frames' entries by their
LRU rank. The committed cases keep every such pair outside the margin. The closest, in
``set_insert_line``, are 168 ns apart at 430 us, against a margin of 166 ns.

9.3 Register writes and table swaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``W`` line is applied at its time. A ``T`` line is turned into the register writes of the host
library (every table write, every descriptor, every PORTCLS entry and GROUPSEL word, then SWAP).
The model applies all writes except SWAP at the line's time and the SWAP write at the nominal swap
time, unless a hint gives the real one. The nominal swap time is the line's time plus

   ``load = 1,000 ns x (TBL_DATA and PF_DATA writes) + 116.7 ns x (other writes)``

which assumes the throttle of one table write per microsecond and seven message bytes at 60 MHz
for every other write, truncated to whole nanoseconds. A swap makes the shadow bank active and
leaves the shadow bank as it was. The model applies every SWAP write, while the device ignores one
written before the last job of the previous epoch has ended (6.7). The testbench marks such a
write, and the comparison fails the run, so no case may write SWAP while SWAP reads 1.
The host library writes every entry of the shadow bank before each swap, so the result never
depends on what the shadow bank held.

The descriptors that a frame's jobs use are those of the bank active at its first byte. The table
memories are read when the job runs. A compiler image built on top of the running one writes only
rows, maps and slots that the running image leaves free, so an old-epoch job in flight reads the
same values before and after the writes.

The generated traffic keeps every first byte out of the interval from 2 us before to
20 us plus a tenth of the load time after the nominal swap time. Only frames that straddle the
swap, with their first byte before this interval and their last byte after the swap, have jobs in
flight across it.

9.4 Receive, parsing and flow table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive checks follow the shell. A frame is received with an error when its FCS is wrong,
when it is shorter than 64 bytes or longer than 1,522 bytes (FCS included), or when it overlaps a
stop of its port's receive clock (``S`` line, or an ``X`` line for domain ``rx0`` to ``rx3``).
Such a frame counts in ``rx_frames`` and ``rx_errors`` (a stopped clock also in ``cut``), gets the
verdict ``cut``, and changes no flow entry. A frame that lies wholly inside a clock stop is an
error of the traffic file, because the device never sees it and would number the frames of its
port differently.

An ``X`` line resets one domain as Specification 2.2 describes, and ``pll_a`` and ``pll_b``
stand for a lost lock of that PLL for the line's duration. ``osc`` stands for a stopped
reference oscillator, which unlocks both PLLs, so the model applies the ``pll_a`` and
``pll_b`` rows together with the recovery of PLL B. The model follows the data path only.
The recovery R is the time of Specification 2.2 after the line ends, and the interval from the
line's time t to its end plus R is the reset's window. Any other domain name is an error of the
traffic file.

.. table:: Domain resets in the model

   ==========================  ===================================================================
   Domain                      Model
   ==========================  ===================================================================
   ``rx0`` to ``rx3``          As a clock stop of the port for the line's duration
   ``tx``, ``pll_a``           Frames whose last byte arrives within the window are inspected as
                               usual but not released on any port. ``tx0`` to ``tx3`` do the
                               same for one port, which the device does not support
   ``core``, ``pll_b``,        At t every counter is cleared, the flow table is emptied and the
   ``ref``                     registers and both banks return to their reset values. A frame that
                               spans t gets the verdict ``cut`` and nothing else, and frames that
                               start within the window are never received. At the end of the
                               window plus 1 us, CONTROL gets its last value again and the initial
                               image's register writes without table words are applied, with the
                               SWAP at the time that a hint gives for it, else at the nominal time
   ``host``, ``hram``          No effect
   ==========================  ===================================================================

The hardware result of a reset depends on lane timing near its edges, so the model refuses a
traffic file in which a frame's last byte arrives less than 30 us before the line's time of a
variant reset (``core``, ``pll_b``, ``ref``) without spanning it, or a frame starts after the
window of a variant reset but before the nominal SWAP of its reload plus twice the reload's
nominal load time plus 20 us. A frame released to a port of a ``tx``-type reset must not end
less than 30 us before the line's time, nor between 30 us before the line's end and the end of
the window. It also refuses a reload whose hinted SWAP falls outside that
interval. The swaps of reloads are numbered with the ``T`` lines in the order of the file.

The header parser and the connection hash follow the repository's shared definitions. A frame is
inspected only when its Ethernet, IP and L4 headers lie wholly within the received bytes. The
payload is bounded by the IP length and then by the received bytes.

Every good frame that parses as TCP or UDP accesses the flow table at dispatch, whether it is
blocked, carries FIN or RST, or has no group. The access first drops every entry of the set that
has been idle for the ageing time of FLOW_AGE, counted from the last byte of the entry's last
good frame to the first byte of this one at a 90 MHz core clock (Specification 6.4). An idle time
within one ageing unit, plus 2 us, of that limit is not decided, and the model stops with an
error. A hit makes its way the most recently used one. A miss takes the lowest free way of the
set, else the least recently used way without a blocked direction, else the least recently used
way, and counts an eviction. An evicted entry with a blocked direction leaves its key and marks in
the set's spill word, and a new entry whose key matches that word takes the marks and clears it.
A TCP frame with FIN or RST frees its entry after its own jobs. Jobs that were dispatched to an
entry keep their own copy of it when the entry is evicted or freed, as the victim buffer
provides, and their write-backs go to that copy. A drop verdict that marks such an evicted copy
writes the spill word again.

9.5 Jobs, verdicts and release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A job follows Specification 4.1 and 4.2. The group is walked on the lowest lane of its
descriptor's ``lanes`` field, with the TRANS copy of that lane and the pair memories of its pair.
Transitions and action lists are read as Interface 5.2 and 5.4 give them. A miss in TRANS takes
the ROOT word at {slot, s[0], x}. State s has the list at AUX address ``list`` of ACTION word
s[9:0] when that word's tag equals s[12:10] and ``list`` is not zero, and has no actions
otherwise. An action list that runs past AUX word 1,023 is an error of the image. The points
below are how the model reads cases that Specification 4 leaves open.

* The pending byte_test is checked once per byte, after the EXP events of that byte, and is
  resolved when its last operand byte is at or before the current position. A byte_test set up by
  the actions of a BT event is therefore checked at the next byte at the earliest.
* An operand that fails at once (a negative start, or a start more than 15 bytes before the next
  byte) presents BT_FALSE after the rest of the action list has been applied.
* EXPk is presented for a counter that reached zero on the byte only while no action since the
  decrement, including those of EXP0 for EXP1, has loaded counter k (N = 0 included).
* A class map that gives a class below 5 for a payload byte is an error of the image.
* A report during SEG is recorded at payload position 0.

The verdict of a frame is chosen in this order.

.. table:: Verdicts

   ================  ==================================================================
   Verdict           Frame
   ================  ==================================================================
   ``cut``           Received with an error (9.4), or hinted as cut
   ``uninspected``   Not TCP or UDP as parsed, or no valid group for its class and
                     direction
   ``blocked``       Its connection direction was marked blocked at dispatch
   ``drop``          Inline image, a job reported a rule with action drop
   ``pass``          Otherwise, and every frame of the sensor image that is walked
   ================  ==================================================================

A drop in the inline image marks the direction blocked. The captured frames of the sensor image
are given in 9.11. Released frames go to the other port of
the segment (0 and 1, 2 and 3) when the inline image is modelled and the segment's inline bit in
``CONTROL`` is set at the job step. Frames with verdict ``pass`` or ``uninspected`` are released, in
arrival order per port. The frame number of an ``E`` line is the number that the frame has on its
receiving port, and its data are the received bytes without the FCS. The fail-closed bits of ``CONTROL`` choose the verdict of a late frame.

Counters are written as ``port<P>.<name>`` with the names of Interface section 3.1, and as
``global.evictions``, ``global.swaps`` and ``global.table_writes``. The initial image load counts
in the last two. The global counters of migrations, victim-buffer stalls and lost alert records
depend on the hardware's timing and are not written. A job's reports beyond its first eight
distinct rules are counted by the model (``alerts_not_sent``) but have no register.

9.6 Timing-dependent outcomes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A verdict that misses the deadline, an abandoned frame and a port reset depend on the lane load
and the clocks, which the single-lane model does not time. The testbench records the frame event
records of its run and passes them to the model as a hints file (kind ``hints``), and the model
is run again with it. ``python3 -m dyer.host decode UP.bin --hints hints.txt`` writes this file from
the device-to-host byte stream.

.. table:: Hints file lines

   =============================  ==============================================================
   Line                           Meaning
   =============================  ==============================================================
   ``H <port> <frame> <event>``   Frame event: ``abandoned``, ``late``, ``blocked`` or ``cut``
                                  (or the event numbers 1 to 4 of Interface section 6)
   ``T <index> <t_ns>``           The swap of the index-th ``T`` line (from 0) took effect at t_ns
   =============================  ==============================================================

A late frame keeps its alerts and its block mark. Its verdict and release follow the segment's
fail-open or fail-closed bit, and it counts in ``late`` instead of ``drops``. An abandoned frame
is walked by no job and has no alerts. Both group slots of its connection direction are cleared,
so the next frame of that direction starts from ``start``. It counts in ``abandoned`` and in
``late``, because only a frame released by policy can be abandoned. A cut frame is handled as a
frame received with an error. The ``blocked`` event carries no information that the model lacks,
and is accepted and ignored. Alerts, verdicts and released frames of all other frames must be
equal.

Around a reset the top-level comparison adds the rules below to those of the model's result.
Times are those of section 9.4 and of Specification 2.2 and 2.5.

.. table:: Comparison rules for resets and relays

   ======================  ======================================================================
   Item                    Rule
   ======================  ======================================================================
   Frame numbers           A record that arrives after the start of a variant reset numbers its
                           frame from 0 again. The comparison adds the count of the port's
                           frames that start before the end of the reset's window
   Register probes         Reads of CONTROL queued every 250 ns from 1 us before the end of a
                           variant reset to the end of its recovery return zero (refused) until
                           one returns 0x23, and 0x23 from then on. The last one returns 0x23
   First host access       A read of ``ID`` queued 1 us before the end of a host, core, ref or
                           ``pll_b`` reset returns 0x44595231
   Relays, inline image    Energized at traffic time zero and at the end. Each relay cause (an
                           ``X`` line for ``core``, ``ref``, ``pll_a`` or ``pll_b``, and every
                           expiry that the ``W`` lines to WDOG_KICK and WDOG_TIMEOUT give) drops
                           them within 2 us of its start (10 us for an expiry, which the bridge
                           delays). Every interval with a relay released lies within one cause,
                           from its start to the end of its window plus 40 us (for an expiry, to
                           the kick or timeout write that ends it plus 10 us)
   Relays, sensor image    Never energized
   Transmitted frames      A bad frame on a port is accepted only from 13 us before a ``tx``-type
                           reset to 2 us after its window
   ======================  ======================================================================

The testbench itself fails a run in which any port takes a transfer while the logic behind it is
in reset (Top-level testbench, section 4).

9.7 Skip check
~~~~~~~~~~~~~~~

The model forms a frame's hit records as a port keeps them: the prefilter hits, computed from the
prefilter table loaded from the image and the hash of Interface section 5.5, in the order and
with the group 63 folding of the front end's hit stream (Specification 3.6), cut to 15 hits and an
overflow mark. Each job then skips by the rule of Specification 4.4. With ``--check-skip`` every
job is walked a second time from the same saved state over every byte. The check fails when the
final state, the counters or the list of reports (rule and position) of any job differs between
the two walks, and it prints the share of payload bytes that the skipping walk visited.

9.8 Traffic cases
~~~~~~~~~~~~~~~~~~

The cases in ``tests/cases/traffic/`` are written by ``python3 -m dyer.traffic CASE -o FOLDER``
from the definitions in ``sw/dyer/traffic/cases.py``, all with fixed seeds, and
``tests/cases/traffic/make_cases.py`` writes them all. Every case folder holds its rule files, the
images that the rule compiler makes of them (later images built with ``--base`` on the initial
one) and ``traffic.txt``, whose comments name the initial image and the mode. A case on a
committed rule set of ``tests/cases/rules`` names that set's image instead.

Unless a case tests rate, frames follow each other by at least 2 us across ports, so that no two
frames race in the dispatcher, and a frame that depends on the verdict, block mark or FIN of an
earlier one follows it by at least 30 us, more than the 24 us deadline.

.. table:: Traffic cases

   ======================  ===================================================================
   Case                    Content
   ======================  ===================================================================
   ``cross_segment``       Literal split at four points and over three segments, chains with
                           windows of 40 and 600 bytes inside and beyond the window
   ``migration``           16 connections in buckets 0, 8, 16 and 24 (one lane under a reset
                           bucket map of bucket mod 8 or bucket / 32) at full rate on ports 0
                           and 2, every byte walked, a marker split in mid-connection,
                           migration thresholds low
   ``min_size_short``      60-byte frames back to back on four ports, 40 per port
   ``min_size_long``       The same, 1,500 per port (outside CI)
   ``swap``                Swap to a new version of a group, a split literal across the swap,
                           frames straddling the swap
   ``swap_renumber``       Swap that adds classes ahead of the old ones and drops one, frames
                           of four protocols before and after, frames straddling the swap
   ``rx_errors``           Bad FCS inside a split literal, runts, 64 and 1,522-byte
                           boundaries, oversize, a raw frame with a wrong FCS
   ``vlan``                One, two (0x88A8 and 0x8100) and three VLAN tags
   ``ipv6``                TCP and UDP over IPv6, tagged, and with a hop-by-hop header
   ``non_ip``              ARP, LLDP, 802.3, ICMP, a fragment, IPv4 options, a TCP data
                           offset below 5, Ethernet padding after a short IP length
   ``blocked_retransmit``  A drop, two retransmissions, the other direction, RST and reuse
   ``byte_test_tail``      byte_test operands ending on the last payload byte and one past it
   ``positional_second``   Modbus function code at offset 7 in the second request, and two
                           requests in one segment
   ``within_gap``          A 400-byte window across segments with jobs of two other
                           connections of the same bucket in between
   ``rx_stop``             Receive clock of port 2 stopped in mid-frame, the frame after
   ``rx_hold``,            Reset of one domain (rx2, tx, host, core, ref) or lost lock of one
   ``tx_reset``,           PLL while frames arrive on every port. A half literal is left
   ``host_reset``,         pending on port 2 before it, a frame of another connection spans
   ``core_reset``,         its start, three frames arrive while it lasts, and the frame that
   ``ref_reset``,          completes the literal comes as soon as the recovery, or for a
   ``pll_a_loss``,         variant reset the reload, allows
   ``pll_b_loss``
   ``watchdog_stall``      Watchdog armed for 20 us and not kicked while frames arrive, then
                           kicked and turned off
   ``flow_set``            Seven connections of one flow-table set, a bad frame in a full set
   ``tiny_rules``          A hit and a near miss for every rule of the committed tiny rule set,
                           whose image it uses
   ``host_reset_records``  Two alerting frames on each port while the host holds TXE# high,
                           a host reset 20 us later, TXE# low again as the host domain returns
   ``shared_set_stream``   20 frames of 1,454 bytes back to back on port 0 and, from the same
                           moment, 60 frames of 114 bytes of the other direction of the same
                           connection on port 1, each followed by 200 idle bytes
   ``release_queue_full``  Port 0's first frame walked behind three full-size frames of
                           ports 1 to 3 on lane 0, then 90 frames of 62 bytes with two VLAN
                           tags on other lanes while ports 1 to 3 send 60-byte frames of new
                           connections, verdicts never late, two frames 200 us later
   ``bridge_turn``         Eight frames with eight alerting literals on each port at line
                           rate, a read of ``ID`` 5 us in, no bridge stalls
   ``lane_shared``         200 frames of 60 bytes back to back on each of ports 0 to 3 from
                           the same moment, one connection a port. Ports 0 and 1 share a home
                           lane in two sets and buckets, ports 2 and 3 have a lane each.
                           Every register at its reset value, no ``RX_OVERFLOW`` allowed
   ``set_three_ports``     650 frames of 60 bytes back to back on each of ports 0 to 2 from
                           the same moment, three connections in one flow-table set on three
                           home lanes, no ``RX_OVERFLOW`` allowed
   ``rst_order``           Frames A and B of 1,454 bytes back to back on port 0, a literal
                           split between them, and from A's first byte 17 frames of 60 bytes
                           of the other direction on port 1 and a RST. The RST's TCP header
                           arrives 0.4 us before B's, so B starts a new entry and gives no
                           alert. The whole literal in another connection 30 us later
   ======================  ===================================================================

9.9 Rule oracle
~~~~~~~~~~~~~~~~

The rule oracle (``python3 -m dyer.oracle RULES --traffic traffic.txt -o oracle.txt``) interprets
rules directly, without tables, so that tests can check the compiler and the model together
against the rule semantics. Its output lists alerts by port, frame and sid, and verdicts. Each
direction of a connection is one stream of segments, which starts again after a FIN or RST in
either direction. A frame sees the rules that its connection class and direction select
(Specification 5.3). Its class is named by its destination port, else by its source port, when
that port is named by a rule of its protocol, and it sees the rules that name the port on the
same side, together with the rules whose ports are both ``any``. A frame of class 0 sees the
latter rules of both protocols. A drop blocks the direction until the connection ends.

A rule reports in a segment when some placement of all its items completes there, the completion
being the largest end among the items. Items are placed as the compiler's contract (Specification
5.2) states, and the table below summarizes it.

.. table:: Item placement in the oracle

   ==============================================  ================================================
   Item                                            Placement
   ==============================================  ================================================
   Content with offset or depth, absolute          In one segment, from offset up to offset plus
   byte_test                                       depth bytes. All of them lie in the same segment
   First content, no modifiers                     Anywhere in the stream, spanning segments
   Later content, no modifiers                     As distance 0
   First relative item                             As offset and depth (or an absolute byte_test)
   Relative item with a window (or byte_test)      In the same segment as that content
   after a content of fixed position
   Other content with distance or within           Stream coordinates, from distance to distance
                                                   plus within bytes after the previous content,
                                                   and after the positional set has completed
   Other relative byte_test                        After the previous content, in the segment of
                                                   that content's last byte
   ==============================================  ================================================

A content has a fixed position when its depth equals its length (or its within, for a first
relative content) and no item in stream coordinates precedes it. Steps with a gap of 16 bytes or
more keep one anchor: a window belongs to the latest completion of the previous content before
the match ends, and a byte_test is dropped when the previous content completes again within its
gap.

The oracle takes one rule set and no resets, and assumes that no entry is evicted or ages out, so
its results are compared with the model's only on traffic without ``T`` and ``X`` lines and with
no evictions or aged entries. Random traffic built to meet or just miss the rules of the tiny and the 512-rule set
gives equal alerts from the oracle and from the model on the compiled images. Frames for a rule
that names its sport are sent by the server, so both directions of every class are walked.

9.10 Host library
~~~~~~~~~~~~~~~~~~

The host library (``sw/dyer/host``) turns a table image into the host-to-device byte stream of
Interface section 4 and parses the stream in the other direction. The testbench feeds its bridge
model from it, and the model executes the same register writes. The load sequence is the
following.

.. table:: Table load sequence

   ======================  ============================================================
   Step                    Messages
   ======================  ============================================================
   Table memories          TBL_SEL and TBL_ADDR per run of consecutive addresses, then
                           one 0x42 burst of TBL_DATA words per run
   Rule actions            Memory 6 (one bit per rule index, 1 for drop), unless the image
                           lists these writes itself
   Prefilter               PF_ADDR per run, then one 0x42 burst of PF_DATA words
   Descriptors             DESC_SEL, DESC_0, DESC_1, DESC_2 for all 64 groups
   Connection classes      32 PORTCLS words, then 32 GROUPSEL words (16 classes, 2
                           directions), invalid entries included
   Swap                    SWAP = 1
   ======================  ============================================================

``python3 -m dyer.host load IMG -o load.bin [--no-swap] [--poll]`` writes the stream, and
``python3 -m dyer.host decode UP.bin [--hints hints.txt]`` prints read data, alert records and
frame event records. The library also builds the reads of every counter that the model writes
and turns their replies into result-file names.

9.11 Captured frames
~~~~~~~~~~~~~~~~~~~~

In the sensor image the model captures every frame that is walked and has at least one alert
record, late or not (Specification, section 7.3). It writes one line ``K <port> <frame> <data>``
per captured frame, with the received bytes without the FCS. The model does not time the ring,
its drain or the host link, so it cannot say which frames a full ring drops. The top-level
comparison therefore judges the frames that the host receives by the rule below, with the list
of dropped and cut frames that the testbench takes from the shell (``capture_drops.txt``).

* The frames received from each port are in increasing frame order, and each one equals the
  model's frame byte for byte. No frame is received twice, and none outside the capture set.
  In a case that resets the hram, core or host domain, a frame whose bytes equal the model's up
  to some byte and are zero after it was cut by the reset, and counts as lost.
* A frame of the capture set that is not received is either listed as dropped at the ring or
  cut at the core side by a reset, or the case resets the hram, core or host domain and the
  frame's last byte came before that reset ended.
* A listed frame is not received, and belongs to the capture set.
* CAP_SENT equals the frames received whole, CAP_DROPPED the frames listed, and CAP_FRAMES
  the size of the capture set unless the case resets the core domain. CAP_FAULTS is zero.
* Without ``--capture-drops``, no frame may be listed. With ``--capture-drops some`` at least one
  frame must be dropped at the ring, and with ``any`` the number is free.

The testbench lowers the ring with ``--capture-ring-log2 N`` (2^N words of 8 bytes). An ``X``
line for the hram domain is accepted and changes no alert or verdict.

9.12 Known issues
~~~~~~~~~~~~~~~~~~

* Ageing counts nanoseconds at a 90 MHz core clock, so a case that ages entries must keep idle
  times clear of the limit by one unit, which the model enforces.
* The saved slot number alone decides whether a state belongs to the running version. A slot that
  is reused by another version after two swaps would resume a stale state.
* Resets are modelled only where the traffic keeps the quiet times of section 9.4, so a job that
  is in flight when a transmit or variant reset starts is never compared.
* The model does not say which frames a full capture ring drops. The comparison takes them from
  the testbench's list and checks only that they are counted.
* The nominal swap time neglects host bridge stalls, so traffic keeps a guard band around it
  unless the testbench passes the real swap time as a hint.
* The committed compiler images write every TRANS, ACTION and prefilter word, so a load takes
  13.7 to 14.4 ms at the throttled rate, and the swap cases hold their traffic for that long.
* Frame numbers in records have 16 bits, so hints of a run with more than 65,536 frames on one
  port are ambiguous.
