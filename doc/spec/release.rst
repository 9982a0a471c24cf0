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
reader gets at least three cycles in four. Port B serves the eight lanes through a round-robin
arbiter that grants one request per cycle. A lane that holds its request is granted within eight
cycles, and its data arrives with ``rd_dv`` exactly two cycles after the grant.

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
each reader, and are changed by an update engine in two steps. The first step picks one event per
cycle, in the order dispatch count, alert mark, job result, deadline. The second checks that the
frame is still held, reads its status word, changes it and writes it back. A descriptor takes the
write port at once and holds the second step for that cycle. Dispatch counts and alert marks wait
in two-entry buffers, and job results wait in the result merge, which holds two results per lane
and delivers one per cycle. Events for a frame that has already been freed are ignored.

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

The late and rx_errors counters are incremented when the flag is set and at the frame end, not
at the decision, and the drops counter is used by the inline image only. A frame is uninspected
when its descriptor says so or when the dispatcher gave it no job. The blocked row emits frame
event 3 when frame events are enabled.

7.4 Deadline
~~~~~~~~~~~~

A frame is late when it is not walked ``DEADLINE`` core cycles after its last byte (``fe_ts``).
The reset value of 2,160 cycles is the specification's 24 us at 90 MHz. A scanner visits the
frames in order, one per cycle, and waits at each frame until it is walked, decided, discarded
or due (``now - fe_ts >= DEADLINE``, 32-bit unsigned). A due frame is handed to the update
engine, which sets the late flag only if the frame is still not walked in that cycle. A frame
therefore gets either its own verdict or the policy, never both.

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

A frame is freed when it has been decided and walked. A frame released or dropped by the policy
therefore stays in the store until its jobs end or it is abandoned (7.6), and the frames behind it
stay as well, because the store is freed in order.

While ``tx_down`` of the egress port is asserted or the segment's inline bit in ``CONTROL`` is 0,
frames decided for release are discarded. A frame in transmission at that moment is cut without
``tx_eof``, and the shell flushes it.

7.6 Abandonment
~~~~~~~~~~~~~~~

A frame is abandoned when all of the following hold in one cycle:

- the first word of a frame waits at the receive stream of the port (``rx_valid`` and
  ``rx_sof``),
- ``fs_room`` is below 192 words,
- the oldest frame held is late and not walked,
- in the inline image, the oldest frame has already been decided by the policy, and in the sensor
  image it is the head of the queue.

At most one frame of the four ports is abandoned per cycle, chosen round robin. The frame is
freed at once and counted, and frame event 1 is emitted. One cycle later ``ab_valid`` is asserted
for one cycle with ``ab_port`` and ``ab_frame_no``. The lanes and the dispatcher then end the
frame's jobs without write-back and without alert records, and the flow table marks the
connection direction for resynchronization, so that its next frame starts from the group's
``start`` state. A frame with an error is never abandoned, because its jobs end without
write-back anyway.

7.7 Transmit backlog
~~~~~~~~~~~~~~~~~~~~

``tx_backlog`` of port q is asserted while the queue that feeds it (port q XOR 1) holds more than
380 words from the first word of its oldest undecided frame to ``fs_wptr``. That is two frames of
1,518 bytes (190 words each). The shell's transmit MAC shortens its interframe gap while the
signal is asserted. The sensor image holds it at 0.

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
image. The late bit is the frame's late flag when the record is written, and word 2 is the
receive time of the frame's first word (``fd_ts``, carried by the job). Frame events are produced
only while ``CONTROL`` bit 4 is set.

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
   MIG_HIGH        2,048        Bytes
   MIG_HOLD        900          10 us
   MIG_COOL        90,000       1 ms
   MIG_WINDOW      9,000        100 us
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

The resources below were counted on each module alone with ``yosys synth_ecp5 -nowidelut``.
The logic cells (COMB) and the clock rate come from ``nextpnr-ecp5 --out-of-context`` at
90 MHz with seed 1 (the static placer, and the heap placer for the frame store).

.. table:: Resources and clock rate per module

   ===================  =====  =====  =====  ====  =====  ======  =====  =======
   Module               Count  LUT4   CCU2C  FF    DPR16  DP16KD  COMB   MHz
   ===================  =====  =====  =====  ====  =====  ======  =====  =======
   frame_store          4      172    16     175   0      4       218    100.7
   release_queue        4      601    144    266   82     1       1,455  104.2
   release_tx           4      191    23     169   0      0       259    229.8
   capture_writer       1      632    17     227   0      0       684    125.3
   release_results      1      552    0      345   0      0       553    103.0
   alert_collector      1      750    25     138   0      1       822    116.7
   regs                 1      371    17     616   0      0       419    245.6
   counters             1      779    207    408   32     0       1,583  147.3
   ===================  =====  =====  =====  ====  =====  ======  =====  =======

The inline image therefore uses about 11,100 logic cells and 21 DP16KD for the frame stores,
release, alert collection, registers and counters. The release queue keeps the frame end times
in one DP16KD, and in the sensor image the capture header times in a second one.

7.13 Known issues
~~~~~~~~~~~~~~~~~

- The units of this section use about 11,100 logic cells in the inline image, three times the
  budget's 3,600 for the frame stores with release. The status copies of the release queue, its
  16-bit frame arithmetic and the pending counts of the counter block take most of them.
- The release queues add four DP16KD to the budget's count, and the alert FIFO one more.
- Frames flushed by ``tx_down`` or by a segment that is not inline are counted by no counter.
- Records lost in the same cycle by the collector and by one or more queues are counted once.
- A lane that ends three jobs before the result merge serves it loses the third result. The
  frame then waits for the deadline and for abandonment. The merge flags this on ``overflow``,
  which no counter holds.
- ``ab_valid`` is not connected, because neither the lanes nor the dispatcher have an input for
  it yet, so the job of an abandoned frame still runs to its end and writes back.
- The prefilter hits of the front ends are not connected, because the lanes have no input for
  them yet.
- The assembled ``variant_core`` is simulated only on its forwarding path, with empty tables
  (``tb_core``). Verdicts, alerts and abandonment are tested on the release units alone.
- The clock rates are out-of-context figures of single modules. The full design has not been
  placed.
