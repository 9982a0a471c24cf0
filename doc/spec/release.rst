Every port has a frame store and a release queue. The queue keeps the frames of its port in
arrival order, collects the results of their jobs and decides each frame in turn. In the inline
image a passed frame leaves on the other port of its segment (port p leaves on port p XOR 1). In
the sensor image nothing is transmitted, and alerted frames are handed to the capture DMA instead.

7.1 Frame store
~~~~~~~~~~~~~~~

The store of a port holds 1,024 words of 72 bits in four DP16KD blocks of 1K x 18 placed side by
side (8 KB). Byte k of a word is held in bits 8k+7:8k, and bits 71:64 are not used. Every frame
starts at a fresh word directly after the previous frame and wraps at the end of the store.

Port A serves the front end and the release or capture reader. A front-end write always wins, and
the reader uses the other cycles. The front end writes at most one word every four cycles, so the
reader gets at least three cycles in four. Port B serves the eight lanes through a registered round-robin
arbiter: a request is granted in the next cycle at the earliest, one per cycle, and the granted
lane's address, which it holds in that cycle, goes to the block RAM. A lane that holds its request
is granted within nine cycles, and its data arrives with ``rd_dv`` exactly two cycles after the
grant.

The store reports its occupancy to the front end as follows.

.. table:: Store occupancy signals

   ==============  ==================================================================
   Signal          Value
   ==============  ==================================================================
   ``fs_wptr``     Word address after the last word written
   ``fs_room``     1,024 minus the words from the first word of the oldest frame held
                   to ``fs_wptr``, or 0 while the release queue holds 64 frames
   ==============  ==================================================================

The front end starts a frame only while ``fs_room`` is at least 192 words, which is 1,536 bytes,
the longest frame that it stores.

7.2 Release queue
~~~~~~~~~~~~~~~~~

The queue holds up to 64 frames, and frame n of the port uses entry n mod 64. The entry is
created by the frame descriptor (``fd``), and the events below fill it in.

.. table:: Events recorded per frame

   ==================  ==============================================================
   Event               Recorded
   ==================  ==============================================================
   Descriptor          First store word, inspected or not
   Frame end           Length, error flag, time of the last byte. Frame ends arrive
                       in frame order
   Dispatch count      Number of jobs, blocked, uninspected
   Job result          One more result, drop when the job reported a drop rule
   Alert taken         Alerted (used by the sensor image)
   Deadline            Late, only while the frame is not walked
   ==================  ==============================================================

A frame is walked when it is not inspected, or when its dispatch count has been seen and its
results equal its job count. The status words are kept in distributed RAM, with one copy for
each reader, and are changed by an update engine in three steps. The first step takes one event
per cycle, in the order dispatch count, alert mark, job result, deadline. The second finds
whether the frame is still held. The third reads its status word, changes it and writes it back,
unless the frame has been freed since the second step. A descriptor takes the write port at once
and holds the second and third steps for that cycle. An event therefore shows in the status word
from the third cycle after it is taken. Dispatch counts and alert marks wait in two-entry
buffers, and job results wait in the result merge, which holds two results per lane, chooses the
lane one cycle ahead and delivers one result per cycle. Events for a frame that has been freed,
including events taken in the two cycles before the free, are ignored.

7.3 Verdicts
~~~~~~~~~~~~

The frame at the head of the queue is decided once its frame end has been seen, with the first
matching row of the table below.

.. table:: Decision of the head frame

   ==========================  =====================  ====================  ============
   Condition                   Inline image           Sensor image          Counter
   ==========================  =====================  ====================  ============
   Frame error                 Discarded              Discarded             rx_errors
   Late, not walked            Policy of the segment  Waits for the walk    late
   Late, walked                Policy of the segment  Next rows apply       late
   Walked, blocked             Dropped                Discarded             blocked
   Walked, uninspected         Released               Discarded             uninspected
   Walked, drop reported       Dropped                Captured if alerted   drops
   Walked, otherwise           Released               Captured if alerted   \-
   ==========================  =====================  ====================  ============

The decision is registered and takes effect in the next cycle, which makes no decision, so the
queue decides at most one frame every two cycles. The late and rx_errors counters are incremented
when the flag is set and at the frame end, not at the decision, and the drops counter is used by
the inline image only. A frame is uninspected when its descriptor says so or when the dispatcher
gave it no job. The blocked row emits frame event 3 when frame events are enabled.

7.4 Deadline
~~~~~~~~~~~~

A frame is late when it is not walked ``DEADLINE`` core cycles after its last byte (``fe_ts``).
The reset value of 2,160 cycles is the specification's 24 us at 90 MHz. A scanner visits the
frames in order and waits at each frame until it is walked, decided, discarded or due
(``now - fe_ts >= DEADLINE``, 32-bit unsigned). It passes a walked or decided frame in one cycle.
The end time and the error flag are read from block RAM through two registers, so they are
known three cycles after the scanner reaches a frame, and while the scanner waits at a frame the
due test follows ``now`` by one cycle. A due frame is handed to the update engine, which sets the
late flag only if the frame is still not walked when the event is applied. A frame therefore gets
either its own verdict or the policy, never both.

A late frame is counted once, emits frame event 2, and is decided by the policy of its segment
(``CONTROL`` bit 2 for segment A and bit 3 for segment B, 1 = fail-closed). Its jobs continue,
and its alert records carry the late bit.

7.5 Release
~~~~~~~~~~~

The head frame is read from port A of the store and sent as 16-bit words on ``tx_*`` of the
partner port, first byte in bits 7:0, with ``tx_sof``, ``tx_eof`` and ``tx_odd``. The shell's
store-and-forward FIFO follows. The next frame is decided only after the last word of this one
has been accepted, so frames leave in arrival order and a late frame is never overtaken.
``tx_frames`` is counted on the egress port.

The sender reads the store at most two words ahead and hands each word to the port through an
output stage of two registers, each holding one word with its flags. ``tx_valid`` and the word
come from the first register and are not gated by ``tx_down``, which comes from a shell register
that the placer can put far from the sender. The port gives no ``tx_ready`` while it is down, and
the stage is cleared in the cycle after ``tx_down`` rises. The store reads and
the word counters advance on the registered room of the stage and never on ``tx_ready``,
because the shell forms ``tx_ready`` from ``tx_valid`` and ``tx_sof`` in the same cycle. A word
that is offered and not accepted stays offered, unchanged, until it is accepted or ``tx_down``
rises. While ``tx_ready`` stays asserted, one word is accepted every cycle. The queue learns that
a frame is done in the cycle after its last word is accepted. The timing with ``tx_ready`` held
asserted is given below.

.. table:: Sender timing

   =========================================================  ======
   Interval                                                   Cycles
   =========================================================  ======
   Frame taken by the sender to its first word offered        5
   Last word accepted to the first word of the next frame,    9
   when that frame is already stored and walked
   =========================================================  ======

A frame of 1,518 bytes (759 words) therefore occupies the port for 768 cycles (8.5 us) against
12.3 us on the wire, and a 64-byte frame for 39 cycles against 60.

A frame is freed when it has been decided and walked. A frame released or dropped by the policy
therefore stays in the store until its jobs end or it is abandoned (7.6), and the frames behind it
stay as well, because the store is freed in order.

While ``tx_down`` of the egress port is asserted or the segment's inline bit in ``CONTROL`` is 0,
frames decided for release are discarded. A frame in transmission at that moment is cut without
``tx_eof``, and the shell flushes it. The words held in the output stage are discarded as well,
so no word of the cut frame is offered after ``tx_down`` falls. The sender then waits for its
store reads in flight and reports the frame done as not sent, so ``tx_frames`` does not count it.

7.6 Abandonment
~~~~~~~~~~~~~~~

A port requests the abandonment of its oldest frame when all of the following hold in one cycle
(cycle t):

- the first word of a frame waits at the receive stream of the port (``rx_valid`` and
  ``rx_sof``),
- in cycle t-1 ``fs_room`` was below 192 words or the port's descriptor queue in the dispatcher
  held 32 frames (``fd_full``, 6.5), the test being registered. The queue takes the room from
  ``fs_wptr`` and the first word of its oldest frame, which it registers after the read, so that
  word is the one of cycle t-2,
- the oldest frame held is late and not walked, no alert record of it has been taken by the
  alert collector (its alerted mark is clear), and no result of any of its jobs has been applied,
- in the inline image, the oldest frame has already been decided by the policy, and in the sensor
  image it is the head of the queue.

The request is registered in the queue (``ab_req``, asserted in cycle t+1), and ``variant_core``
grants one of the four requests per cycle, round robin, through a register (``ab_gnt``, asserted in
cycle t+2). No path therefore runs from the status of one port to the memories of another in one
cycle. A grant in cycle t+2 frees the frame sampled in cycle t only if no frame of the port has
been freed in cycles t-2 to t+1, so that it is still the oldest frame held and the room test stands
on its first word, and if it is still not walked, not alerted and without an applied result in
cycle t+2. Otherwise the grant is void. The first word changes otherwise only when a descriptor
enters an empty queue, and that frame is not late for many cycles after. A port keeps its request
while the conditions hold, so a waiting port is granted within four cycles, and one port abandons
at most one frame every five cycles. ``release_queue`` checks in simulation that the room test of
every grant that frees a frame took the first word of that frame. The check failed in
``tb_release`` and ``tb_capture`` on a copy of the RTL whose grants waited out the frees of three
cycles only, which both testbenches' other checks passed. The frame is freed and counted in cycle
t+2, and frame event 1 is emitted. In cycle t+3 ``ab_valid`` is asserted for one cycle with
``ab_port`` and ``ab_frame_no``, the number of the freed frame, once for every abandoned frame. The
lanes and the dispatcher then end the frame's jobs without write-back and without alert records,
and the flow table marks the connection direction for resynchronization, so that its next frame
starts from the group's ``start`` state. A frame with an error is never abandoned, because its jobs
end without write-back anyway.

A frame with an alert is never abandoned either, and no alert record of an abandoned frame is
written or counted, because a record cannot be taken back once it is queued for the host and the
reference model reports none for an abandoned frame. Such a frame waits for its walk. The collector
takes a record in cycle c and asserts ``mark_valid`` in cycle c+1, and the mark then passes the
two-entry mark buffer and the first two steps of the update engine before the alerted mark can be
read. Two rules close the window between the take and the mark:

- A grant in cycle g (t+2 above) is void while a mark of the port is in flight: ``mark_valid`` asserted in
  cycle g, a mark held in the buffer, or a mark in the first step of the engine or in its second
  step behind a descriptor. This covers every take in cycle g-1 or earlier. The queue checks the
  port and not the frame number, so a mark of any frame of the port voids the grant.
- The collector drops an alert record of frame f when an abandoned frame n of its port has
  (n - f) mod 2^16 < 2^15. It tests the record in the cycle after the take against
  ``ab_frame_no`` while ``ab_valid`` is asserted for the port, and against the horizon of
  ``abandon_horizon`` (``ab_last``, section 10.9), which follows ``ab_valid`` by one cycle. This
  covers every take in cycle g or later. A dropped record is neither written to the FIFO nor
  counted in ``alerts`` or as lost. A kept record is counted in ``alerts`` in that cycle, also
  when the FIFO has no room for it.

A frame whose walked state is written back is never abandoned either, because the reference
model clears the state of every job of an abandoned frame. A lane raises its ``fin`` flag, with
the job's port and frame number (``fin_port``, ``fin_frame``), from the cycle in which every
payload byte of a walked job is in its buffer (``fetched``, 10.5) until the lane takes its next
job, and at least until two cycles after the job's result, and ``release_results`` reports each port with a result in its entries, spare or
output (``held``). Each queue gives its oldest frame number (``oldest_no``). ``variant_core``
registers, for each port, whether a lane's flag names the port's oldest frame or the merge holds
a result of the port (``fin_hold``). Three rules close the window between the walk and the
result:

- A grant in cycle g is void while ``fin_hold`` of the port was asserted in cycle g-1, while a
  result waits at the queue's input or while a result is in the first step of the engine or in
  its second step behind a descriptor (the hold register, as for marks). A flag raised in cycle
  m therefore voids every grant of its frame from cycle m+2 until the result has been applied.
  The compare with ``oldest_no`` lags a free by a cycle, which the hold after a free covers.
- A grant in cycle m+1 or earlier gives ``ab_valid`` by cycle m+2 and reaches the lane's
  ``abandoned`` flag by cycle m+8 (10.9). A lane ends its walk no sooner than eight cycles
  after the flag rose (the walk-end register takes ``fin_age`` = 8), so such a grant turns the
  job's write into a clear.
- A frame with two jobs is not abandoned once the result of one of them has been applied.

A lane's flag holds only its own frame, but a result in the merge holds every frame of its port,
for the two to nine cycles that the merge keeps it. An abandoned job raises no flag. ``variant_core``
checks in simulation that no frame is abandoned within 64 cycles before or after a lane writes
back its state.

Every alert record of a frame at or behind the horizon belongs to an abandoned frame. A frame is
freed otherwise only when the results of all its jobs have been applied. A lane raises a job's
write request after its last record has been taken and gives the result after the write, so the
result reaches the queue at least five cycles after that take, while the mark is in the buffer
two cycles after it and the engine takes marks before results. This holds in both images and for
each job of a frame with two jobs. The mark of a dropped record still enters the queue, where the
engine ignores it because its frame has been freed (7.2). Like every mark, it voids the port's
grants for four cycles, or longer while a dispatch count or a descriptor goes first.

7.7 Transmit backlog
~~~~~~~~~~~~~~~~~~~~

``tx_backlog`` of port q is asserted while the queue that feeds it (port q XOR 1) holds more than
380 words from the first word of its oldest undecided frame to ``fs_wptr``. That is two frames of
1,518 bytes (190 words each). The test is registered twice, so the signal follows the queue by two
cycles. The shell's transmit MAC shortens its interframe gap while the signal is asserted. The
sensor image holds it at 0.

7.8 Capture
~~~~~~~~~~~

In the sensor image the head frame is decided once it is walked. A drop rule never blocks a
connection direction there, because ``variant_core`` holds the lanes' block request to the flow
table at 0. A late frame waits at the head
for its walk, and it can be abandoned there under the rules of 7.6. The lanes send the alert
records of a job before its result, so the alerted mark is set before the frame is walked. The
capture writer serves the four queues round robin at frame boundaries and sends a header word
followed by the frame's store words, with ``cap_last`` on the last word. Bytes after the end of
the frame in the last word are undefined. The header word is laid out as follows.

.. table:: Capture header word

   ======  ================================================
   Bits    Field
   ======  ================================================
   63:62   Port
   61:59   Zero
   58:48   Frame length in bytes, FCS excluded
   47:32   Frame number of the port
   31:0    Time of the last byte, in core cycles
   ======  ================================================

7.9 Alert collector
~~~~~~~~~~~~~~~~~~~

The collector takes alert records from the eight lanes and frame events from the four queues in
round robin, at most one record every three cycles for events and every four for alerts, and
writes them to a record FIFO of 512 words in one DP16KD. A record is lost when the FIFO has
fewer free words than the record needs. The loss is counted in the global counter at 0x0300.
The same counter counts frame events that a queue loses. A queue holds one pending event of each kind in front of a four-record FIFO, and an event
is lost when the FIFO is full and an event of its kind is already pending.

The drop bit of an alert record is the rule's action bit in the inline image and 0 in the sensor
image. The late bit is the frame's late flag in the cycle after the record is taken, and word 2
is the receive time of the frame's first word (``fd_ts``, carried by the job). Frame events are
produced only while ``CONTROL`` bit 4 is set.

The late lookup runs across the device in two registered steps. The collector presents the
record's frame number in the cycle after the take, and each queue answers with a registered
``look_late``. Every record word passes a stage register before the FIFO, and the late bit is set
in word 0 as it leaves the stage, so a record reaches the FIFO one cycle after its words are
formed. The room test counts the words put and not yet read by the host, which includes the
staged word. Each queue registers its ``ev_valid`` from the next state of its event FIFO.

7.10 Registers
~~~~~~~~~~~~~~

The register block answers every address from 0x0100 and never acknowledges an address below
it. The timing of an access is given below.

.. table:: Register access timing

   =========================  ============================================================
   Access                     Acknowledge
   =========================  ============================================================
   Read                       4 cycles after the strobe, with the data
   Write                      2 cycles after the strobe
   Write of TBL_DATA          When the table write is issued, at most 92 cycles after the
   or PF_DATA                 strobe
   =========================  ============================================================

Table and prefilter writes share one throttle and are issued at least 90 cycles apart. Only one
access may be outstanding. Writing DESC_2 sends the descriptor to the dispatcher as the 96-bit
word {DESC_2, DESC_1, DESC_0} for the group in DESC_SEL. Writing 1 to SWAP is ignored while a swap
is pending. ``seg_fault`` is the inverse of the two inline bits of ``CONTROL`` in the inline image
and is 2'b11 in the sensor image.

The migration registers reset to the values below.

.. table:: Migration register reset values

   ==============  ===========  ===============
   Register        Reset        Meaning
   ==============  ===========  ===============
   MIG_HIGH        1,500        Lane cycles
   MIG_HOLD        900          10 us
   MIG_COOL        90,000       1 ms
   MIG_WINDOW      1,024        11.4 us
   ==============  ===========  ===============

7.11 Counters
~~~~~~~~~~~~~

Port counters belong to the receiving port, except ``tx_frames``, which belongs to the egress
port. ``rx_errors`` counts every frame end with an error, including the frames that ``cut`` also
counts. A frame is counted as cut when ``rx_down`` was asserted while it was received. An
abandoned frame is counted as late before it is counted as abandoned.

The counters are kept in a 64 x 32 distributed RAM. Increments collect in 7-bit pending counts,
and a scan visits one counter per cycle in two steps: the first reads the total and the pending
count and clears the count, the second adds them and writes the total back. A host read passes
the same two steps without clearing the count, and takes the sum of the second step when both
address the same counter. A read therefore includes every increment up to the cycle of its
strobe on the register bus. A scan round takes 64 cycles plus one per host read, and a counter
gets at most one increment per cycle, so a pending count never saturates.

7.12 Sizes
~~~~~~~~~~

At wire rate a 64-byte frame occupies 84 bytes of line time, 672 ns or 60 core cycles, so the
2,160-cycle deadline spans 36 minimum frames and the 64-entry queue holds 1.8 deadlines of them.
Five stored frames of 1,518 bytes (190 words each) leave less than 192 words of room, and at
wire rate such frames end 12.3 us apart. Back to back, the store therefore turns short when its
oldest frame ended 49 us ago, and abandonment starts when walks fall that far behind.

The resources below were counted on each module alone with ``yosys synth_ecp5 -nowidelut``,
before the changes of commit e7436cb to frame_store, release_queue and alert_collector, and were
not counted again since.
The logic cells (COMB) come from ``nextpnr-ecp5 --out-of-context`` with seed 1 (the static
placer, and the heap placer for the frame store).

.. table:: Resources per module

   ===================  =====  =====  =====  ====  =====  ======  =====
   Module               Count  LUT4   CCU2C  FF    DPR16  DP16KD  COMB
   ===================  =====  =====  =====  ====  =====  ======  =====
   frame_store          4      194    16     179   0      4       240
   release_queue        4      545    142    362   82     1       1,407
   release_tx           4      200    23     211   0      0       268
   capture_writer       1      624    17     230   0      0       676
   release_results      1      534    0      378   0      0       536
   alert_collector      1      586    24     163   0      1       656
   regs                 1      371    17     616   0      0       419
   counters             1      779    207    408   32     0       1,583
   ===================  =====  =====  =====  ====  =====  ======  =====

The inline image therefore uses about 10,800 logic cells and 21 DP16KD for the frame stores,
release, alert collection, registers and counters. The release queue keeps the frame end times
in one DP16KD, and in the sensor image the capture header times in a second one. None of these
units uses a multiplier.

Every unit must reach 120 MHz out of context on at least two of three placer seeds, a third above
the core clock, which the full device takes back. ``flow/ooc_units.sh`` synthesizes each unit in
a harness of ``tb/unit/store`` whose inputs and outputs are registered, and places it with
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 120``
on seeds 1, 2 and 3. The release unit is one release_queue with its frame_store and release_tx,
the release_results merge and the abandonment block of ``variant_core`` over four ports. The
harness holds a copy of that block, which the script compares with ``variant_core`` before each
run. The table below gives the clock rates of the run recorded as release-ooc-2026-12-20 for
regs, counters and capture_writer, and for the release and alert units those of
``flow/ooc_units.sh`` on the RTL of commit bce8077 (release, run record 2026-12-25-fin-room-ooc)
and e7436cb (alert, run record 2026-12-23-signoff-92d85dd).

.. table:: Out-of-context clock rate per unit and seed

   ===========================  ======  ======  ======  =====
   Unit                         Seed 1  Seed 2  Seed 3  COMB
   ===========================  ======  ======  ======  =====
   Release, inline image        148.46  146.50  145.94  2,739
   Release, sensor image        143.16  138.37  139.76  3,023
   alert_collector, alert_fifo  151.24  140.96  147.10  746
   regs                         182.15  180.15  188.96  383
   counters                     134.55  143.86  145.82  1,631
   capture_writer               184.54  171.53  179.24  681
   ===========================  ======  ======  ======  =====

The worst paths of the release unit run within one queue, from the oldest frame's number through
its free status into the pick or deadline scanner's offset (12 or 13 levels, 6.74 to 6.99 ns,
inline seeds 1 and 3 and sensor seed 1), or from the engine's status copy into the free, head or
engine status RAM (6.83 to 7.23 ns, inline seed 2 and sensor seeds 2 and 3). On the RTL of commit
877b154, before the tail of the room test was registered, the unit reached 138.26, 140.65 and
130.24 MHz (inline) and 135.06, 128.32 and 134.30 MHz (sensor) on the same paths. The room test
was not the worst path of any seed before or after. By ``flow/depth.py`` it took 7.15 levels from
``free_no`` through the tail-start RAM into ``short`` before, and takes 3 levels into the
registered tail and 6 from there into ``short`` now.
The alert unit is limited by its drop test of 7.6, from the latched port through the horizon
select and its 16-bit compare into the FIFO's word count (7.09 ns, seed 2).

7.13 Known issues
~~~~~~~~~~~~~~~~~

- The units of this section use about 10,800 logic cells in the inline image, three times the
  budget's 3,600 for the frame stores with release. The status copies of the release queue, its
  16-bit frame arithmetic and the pending counts of the counter block take most of them.
- The release queues add four DP16KD to the budget's count, and the alert FIFO one more.
- Frames flushed by ``tx_down`` or by a segment that is not inline are not counted in
  ``tx_frames``.
- Records lost in the same cycle by the collector and by one or more queues are counted once.
- A lane that ends three jobs before the result merge serves it loses the third result. The
  frame then waits for the deadline and for abandonment. The merge flags this on ``overflow``,
  which no counter holds.
- The clock rates of 7.12 are out-of-context figures of harnesses with registered inputs and
  outputs. Paths between units are timed in none of them, in particular the two halves of the
  late lookup (7.9), the queues' hand-off to the capture writer and the lanes' port B requests
  into the registered arbiter (7.1).
- The store-room test was the worst path of inline seed 3 in the layout of commit 877b154
  (11.99 ns, 9.65 ns of it routing, run record 2026-12-23-layout-877b154). Its tail is registered
  since commit bce8077. In the layout of commit b46fd01 the worst path of sensor seed 1 is a
  release queue's free status into ``dl_known`` (10.37 ns, with the core clock met), and no
  release path is the worst of the two finished inline runs (run record
  2026-12-28-layout-b46fd01). The layouts report only the worst path of each clock, so the margin
  of the other release paths there is not known.
- The resource table of 7.12 was counted before the late lookup was split. The collector has
  since gained about 45 flip-flops for the stage register and its word count.
