A verifier lane walks one group over one segment at a time and turns the symbol stream of
section 4.1 into states, reports and saved counters. Two lanes form a pair (``lane_pair``) and
share the pair's ROOT, CMAP, MAPSEL, ACTION, AUX and rule action memories through the two ports of
their block RAMs, while each lane holds its own TRANS copy and reads it on both ports every cycle.
The variant region holds four pairs, one frame-end table (``lane_frame_end``) and the hit
records of the four ports (``pf_hits``). A lane skips the payload bytes that section 4.4 lets it
skip (10.10).

A lane is a pipeline of five parts. The fetch reads the payload from the frame store and looks
up the byte classes ahead of the walk. The issue stage orders byte classes and event symbols into
the symbol stream. The transition loop follows the stream through TRANS and ROOT at one symbol per
cycle. The retire stage reads the action list of every new state, applies it and keeps the walk
state that the specification defines (the retired state). The job control reads and writes the
flow entry, sends the alerts and the result, and ends the jobs of abandoned frames.

The loop runs ahead of the actions on a speculative stream. Whenever an action list changes what
the stream should contain (a counter or a byte_test action), everything behind the symbol that
entered the state is discarded and the stream is issued again from the retired state. Reports,
which are the common action, never cause this.

10.1 Memories
~~~~~~~~~~~~~

The table below gives the memories of one lane pair. Every memory is a DP16KD configuration that
needs no read multiplexer. A lane uses port A of the shared memories if it is the even lane of the
pair and port B if it is the odd lane. Table writes use port B (section 10.7).

.. table:: Memories of a lane pair

   ============  ==============  =======  ==============================================================
   Memory        Words x bits    DP16KD   Use
   ============  ==============  =======  ==============================================================
   TRANS         8,192 x 20      2 x 10   One per lane, 8K x 2 blocks in two halves of five. Port A:
                                          hit path, port B: miss path and writes
   ROOT          4,096 x 13      4        Two RAMs of 2,048 x 13, one per default row, both read
                                          with {slot, class} when a symbol enters the loop
   CMAP          16,384 x 5      5        16K x 1 blocks, one class per payload byte
   MAPSEL        2,048 x 6       1        Class map of payload positions 0 to 31, read ahead
   ACTION        1,024 x 13      1        Tag and list address of every loop result
   AUX           1,024 x 18      1        Action lists
   Rule action   512 x 1         1        Drop bit of every reported rule
   ============  ==============  =======  ==============================================================

A pair therefore takes 33 DP16KD, and the eight lanes take 4 x 33 + 1 = 133 with the frame-end
table of section 10.6. ROOT could fit in three blocks, but a write to one row would then have to
read and merge the block that both rows share.

10.2 Transition loop
~~~~~~~~~~~~~~~~~~~~

For the symbols x(0), x(1), ... of a walk from state s(0), the transition function of Interface
section 5.2 gives, with ``a(s, x) = {s[12:5], s[4:0] ^ x}``::

   e(t)     = TRANS[a(s(t), x(t))]
   hit(t)   = e(t).valid && e(t).check == x(t)
   R(t)     = ROOT[{slot, s(t)[0], x(t)}]
   s(t+1)   = hit(t) ? e(t).next : R(t)

The loop keeps two TRANS reads in flight for step t+1 while it finishes step t. Port A is read at
``a(e(t).next, x(t+1))``, the successor if step t hits, and port B at ``a(R(t), x(t+1))``, the
successor if it misses. In step t+1 ``hit(t)``, formed from registers, selects the port that holds
``e(t+1)``. By induction on t, if the selected port holds ``e(t)`` in step t, then the address of
the selected port in step t+1 is ``a(s(t+1), x(t+1))``, because ``s(t+1)`` is ``e(t).next`` on a
hit and ``R(t)`` on a miss, so the selected port holds ``e(t+1)``. A restart reads port B at
``a(s(0), x(0))`` and forces the selection to port B, which starts the induction.

The path from a TRANS read to a TRANS address therefore has one LUT4 per address bit: the select
and the two read bits of the entry, and the next class for bits 4:0. Every other input of the
address arrives early:

* The ownership compare of each port goes from the read data into a match register. The select
  of step t+1 is ``select(t) ? match_a : match_b``, one LUT from registers, ready long before the
  read data.
* Each hit-path address bit is its own module (``lane_step_bit``) that synthesis keeps, so it
  maps to exactly one LUT4. The address is built twice, one copy for each half of five TRANS
  blocks, to shorten the routes. The second copy takes its select from an inverted copy of the
  select register.
* ROOT is read for x(t+1) with both default rows when the symbol enters the loop's input
  register. Both rows' miss-path addresses ``a(row, x(t+1))``, or ``a(s(0), x(0))`` at a restart,
  are registers computed from the next values of the loop registers, and so are the row bits
  ``e(t-1).next[0]`` and ``R(t-1)[0]`` that ``s(t)[0]`` takes on a hit and on a miss. The miss-path
  address is then the select, one multiplexer, and the table-write multiplexer.
* ROOT read data is also captured one cycle after the read, so that a table write on the odd
  lane's ROOT port, which replaces the port's read data, does not disturb the step.

The loop advances when its next symbol is present, or, on a drain, to finish the current symbol
without a successor. Both TRANS ports and the loop registers share one enable, so a stall holds
the read data in the blocks. After a drain the loop must be restarted before the next symbol. The
result of step t, ``s(t+1)``, leaves the loop two cycles after the step with the symbol's tag.

The schedule is checked against the plain definition in two ways (section 10.13). Results reach
the retire stage through a 16-entry queue, and the loop stops when the queue holds eight or more.

10.3 Symbol stream
~~~~~~~~~~~~~~~~~~

The issue stage produces the stream of section 4.1 from a speculative copy of the retired walk
state: the byte count, the kind of the last symbol, both counters as deadlines and the pending
byte_test. A counter loaded with N at byte count q (q bytes presented, so q = i + 1 for a byte at
position i) has the deadline q + N. It reaches zero after the byte that makes the count equal to
the deadline, and EXPk is due then. A byte_test with operand bytes from position b to e is due at
the first BT slot with a count of e + 1 or more. The kinds of symbol and what follows each are
listed below.

.. table:: Symbol kinds

   ========  =======  ==================================================================
   Kind      Class    Next symbol
   ========  =======  ==================================================================
   SEG       0        The first byte, or the end
   BYTE      5 to 31  EXP0 if due, EXP1 if due, BT if due, the next byte, or the end
   EXP0      1        EXP1 if due, BT if due, the next byte, or the end
   EXP1      2        BT if due, the next byte, or the end
   BT        3 or 4   The next byte, or the end
   BTFAIL    4        As after the symbol before it
   BTEND     4        Nothing
   ========  =======  ==================================================================

BTFAIL is the BT_FALSE of a byte_test that fails at once, presented right after the action list
that started it. BTEND is the BT_FALSE of a byte_test still pending after the last byte. The end
comes when the count reaches the payload length, which is known once the frame has ended or every
byte up to the descriptor's length is classified.

The retire stage applies the kind of a symbol before its actions: BYTE adds one to the count and
writes the byte into a 16-byte history, EXPk clears counter k, BT and BTEND clear the pending test.
It then walks the state's action list. A list that contains a counter or byte_test action ends with
a restart: the loop is restarted from the retired state, the result queue is emptied, and the issue
stage reloads its copy from the retired state and continues after the symbol whose list was just
applied. Because the issue stage derives every symbol from that copy alone, the restarted stream is
the one that the specification gives after that symbol. Counters loaded again or cleared, EXP
cancelled by a load in the same byte (section 4.1, "not loaded again") and byte_tests replaced in
the same list all follow from this, with no case of their own. A reload takes two cycles: the
walk state and its due flags are copied in the first, and the first symbol is chosen from the copy
in the second. The compares of both deadlines and of the byte_test end with the count after the
next byte are kept in registers and moved on with every byte, so that no compare lies between the
count and the choice of the next symbol.

A BT symbol is issued only when the loop is empty and the result is known. When a byte_test falls
due, the issue stage stops and drains the loop, waits until every issued symbol is retired, and
requests a restart that does nothing but reload. The retire stage evaluates the test from the
history as soon as its operand is retired, one byte per cycle, and registers the compares before
it takes the result in the next cycle. The BT symbol then carries the result. Every operand byte is in the history at that moment, because an operand that starts more
than 15 bytes before the count fails at once.

10.4 Actions
~~~~~~~~~~~~

The ACTION memory is read at bits 9:0 of every loop result as the result enters the queue, and the
word is registered before its tag is compared with bits 12:10 of the state. A state whose tag
differs or whose list address is 0 retires in one cycle. A state with a list is taken from the
queue and its AUX words, from the list address on, are read and applied at two cycles per word.
The actions do the following.

.. table:: Action handling

   ==========  =====================================================================================
   Action      Handling
   ==========  =====================================================================================
   Report      Rule index and position (the last byte presented, 0 before the first) go to the
               report unit. It reads the rule action bit, sets the job's drop flag on a drop rule,
               and keeps the rule if it is not among the job's stored rules and fewer than eight
               are stored. Otherwise it pulses ``al_unsent``. The rule is compared with the
               stored ones in the cycle of the read. Two cycles per report
   Counter     Deadline = count + N, N = 0 clears. Restart after the list
   byte_test   Operand start (count + offset when relative, offset when absolute) is checked
               against 0 and count - 15 as its four words are read. A failure sets the retired
               fail flag, so the restart issues BTFAIL first. Restart after the list
   Reserved    Ignored, one word
   ==========  =====================================================================================

The byte_test result is ``less``, ``greater`` (neither less nor equal), ``equal``, ``AND non-zero``
or ``XOR non-zero`` (not equal) of the operand against the value, inverted by negate. Size code 2
reads three bytes, and operators 5 to 7 give false before negate.

10.5 Payload fetch and byte classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fetch starts one cycle after the job is taken, while the flow entry is read. A store word
holds eight frame bytes (section 3.2), so bits 10:3 and 2:0 of the payload offset give the first
payload word and byte. The fetch reads store words in order into a two-word buffer. A word is
requested only when its eight bytes are counted in ``fs_wcount_bytes`` of the job's frame, or,
after the frame end, when it starts before the stored length. Both conditions are kept in
registers, computed for the word counters as they will be once a grant that is under way has been
counted.

The request (``rd_req``) is a register raised for one cycle, and only in the lane's own cycles,
every second one, so that the two lanes of a pair never receive store data in the same cycle
(section 10.6). The address (``rd_addr``) is a register as well and holds until the grant has been
counted. The lane takes ``rd_gnt`` into a register, so the store may grant a request in the cycle
of the request or in the next one, and the lane raises its next request only after the grant has
been counted. A lane therefore asks at most once every four cycles, which is two bytes per cycle.
The data comes with ``rd_dv`` a fixed number of cycles after the grant, and the pair adds one
register.

One byte per cycle is taken from the word buffer into a byte register, and its class is read from
CMAP with the map that MAPSEL gives for positions 0 to 31, read ahead into a two-entry buffer, or
with the descriptor's tail map. The class and the byte are written into a 32-entry class buffer by
position. The fetch runs at most 32 positions ahead of the retired count, because a restart may go
back to it. Both compares of the byte position, with the payload length and with that window, are
registered. The first is held false in the cycle after the length moves, at the start of a job
and at the frame end, and the second can only be late, because the retired count only grows during
a walk.

The payload length is the descriptor's, clipped to the stored bytes once the frame has ended. The
stored length comes from the frame-end table: when the frame-end count of the job's port passes the
job's frame, the lane looks the frame up and learns its stored length and error flag.

10.6 Pair and frame-end table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_pair`` adds three things to its two lanes and their tables. The store progress
(``fs_wcount``), the frame-end counts and the abandonment horizons (10.9) of the four ports are
passed to the lanes one port per cycle, so each lane samples its own port at most four cycles late
and no lane has a 4-to-1 multiplexer for them. The store data is taken into one register of the
pair, from the port whose ``rd_dv`` is set, and handed to the lane whose ``rd_dv`` is set in the
next cycle. The lanes request in alternate cycles and every store answers a fixed number of cycles
after the request, so at most one store answers the pair in a cycle.

``lane_frame_end`` records the stored length and error flag of the last 256 frames of each port in
one DP16KD (1K x 18, address {port, frame[7:0]}, with frame[13:8] as a tag) and counts the frames
ended per port. A frame end is written within five cycles of its pulse. The write is registered
and the count of its port moves at the same clock edge, so a lane that has seen the count always
finds the entry written. Lookups from the eight lanes are picked round robin into a register, one
per cycle, and a lane is not picked again before its acknowledge. The address of the lane picked
is registered in the next cycle and read in the one after, so ``fq_ack`` comes at the earliest four
cycles after ``fq_req`` is raised, and a lane waits behind at most seven others. With the address
the table registers the picked port's count less the frame, and it sets ``fq_open`` with the
answer when the frame had not ended at the read (count at or below the frame, modulo 2^16). A
lane asks once with each hand-off, before its samples tell whether the frame has ended: a frame
that ended long ago, as behind a backlog, then has its length about five cycles sooner. When
``fq_open`` is set, the answer is void and the lane asks again once its samples show the frame
end, as before. The ports
of ``lane_pair`` are those of the streams of the variant region (jobs, flow state, store reads,
results and alerts, table writes) for its two lanes, packed with the even lane in the low field,
with the additions below.

.. table:: Ports of ``lane_pair`` beyond the job, flow, store, result and table streams

   =====================  =====  ==========  =========================================================
   Port                   Dir    Width       Function
   =====================  =====  ==========  =========================================================
   ``wc_frame``           in     4 x 16      ``fs_wcount_frame_no`` of the four ports
   ``wc_bytes``           in     4 x 11      ``fs_wcount_bytes`` of the four ports
   ``rd_data``            in     4 x 72      Store read data of the four ports
   ``rd_dv``              in     2 x 4       Read data for lane l from store p (bit 4l + p)
   ``fe_count``           in     4 x 16      Frames ended per port, from ``lane_frame_end``
   ``ab_seen``            in     4           The port has a horizon, from ``abandon_horizon``
   ``ab_last``            in     4 x 16      Newest abandoned frame of the port
   ``fw_clear``           out    2           With ``fw_req``: clear write of an abandoned job
   ``fw_rise_now``        out    2           ``fw_req`` rises in the next cycle
   ``fw_rise_read``       out    2           ``fw_req`` rises in the next cycle if ``fr_ack`` is set
   ``fw_rise_alert``      out    2           ``fw_req`` rises in the next cycle if ``al_ready`` is set
   ``fq_req``             out    2           Frame-end lookup, held until ``fq_ack``
   ``fq_port``            out    2 x 2       Port of the lookup
   ``fq_frame``           out    2 x 16      Frame of the lookup
   ``fq_ack``             in     2           Lookup answered, one cycle
   ``fq_len``             in     11          Stored bytes, with ``fq_ack``
   ``fq_err``             in     1           Frame error or entry reused, with ``fq_ack``
   ``fq_open``            in     1           Frame not ended at the read, answer void, with ``fq_ack``
   ``fin``                out    2           A walked job's result is on its way (7.6, 10.9)
   ``fin_port``           out    2 x 2       Port of the job that raised ``fin``
   ``fin_frame``          out    2 x 16      Frame of the job that raised ``fin``
   ``al_unsent``          out    2           One pulse per report that sends no alert
   ``hq_addr``            out    2 x 10      Hit record address {frame[6:0], pair of records}
   ``hq_port``            out    2 x 2       Port of the hit records
   ``hq_take``            in     2           Records for lane l on ``hq_data``, one cycle
   ``hq_data``            in     36          Records 2k (bits 17:0) and 2k + 1 (bits 35:18)
   ``walk_byte``          out    2           One pulse per payload byte walked
   =====================  =====  ==========  =========================================================

10.7 Table writes
~~~~~~~~~~~~~~~~~

A table write is registered in ``lane_tables`` and written on port B of its memory at the next
clock edge. TRANS writes go to the lane that ``tw_lanes`` selects, the shared
memories to the pairs whose even lane bit is set, and the rule action memory to every pair. The
cycle before the write, ``steal_trans`` or ``steal_shared`` tells the lane that owns the port.
``lane_tables`` gives the TRANS steal as the input of its write register (``steal_trans_next``),
and each lane registers its own copy next to its retire stage, because the path from the shared
write register to the flush crossed the device in the routed sensor image (12.20 ns).

The shared memories' port B belongs to the odd lane. Its fetch, report unit and action reads issue
no read in that cycle and read data is always captured in the cycle after its read, so they only
lose the cycle. Its loop takes no symbol in that cycle. A TRANS write replaces the read data that
the lane's loop holds on port B, so the lane flushes: it restarts from the retired state once the
current action list is done and discards the symbols in flight. Writes of the register block
come at most once per 90 cycles.

10.8 Job sequence
~~~~~~~~~~~~~~~~~

A lane takes a job when it is idle, its fetch has no read in flight and no frame-end lookup is
open. ``job_ready`` is a register: it is set in the last cycle of a job, the cycle of
``fw_ack``, when the fetch and the lookup are quiet, and during a reset, so that a job can be taken in the first cycle after it, and
it is cleared by the cycle that takes a job. The lane reads the flow entry and, once the first
progress sample of the job's port has arrived (10.9), starts from ``start`` when the entry has no
state for the slot,
from ``resume`` with both counters clear when the saved slot differs from the job's, and from the
saved state and counters otherwise. The walk ends when every symbol is retired and the frame has
ended. The lane then sends one alert per stored rule, in report order, only when the frame has no
error. It writes the flow entry last: the state, both counters as the bytes left to their
deadlines, and the drop flag as ``fw_block``, or ``fw_abort`` when the frame has an error. After
``fw_ack`` it ends with a one-cycle ``res_valid`` in the first idle cycle, while the job's port and
frame number are still held. ``res_drop`` is the drop flag, which is
meaningful only with ``res_cut`` clear. Every field of the write, the result and the alert on
offer is a register, and the end of the walk is registered before the write is raised.

The write comes after the alerts so that an abandonment found while the alerts are sent can still
turn it into a clear write (10.9). The flow table ends a job at its write, so no write can follow
it.

10.9 Abandonment
~~~~~~~~~~~~~~~~

When the release logic abandons a frame, the frame's jobs end without walking, without alerts and
with a clear write (section 7.6). The lanes find these jobs by the abandonment horizon, which
``abandon_horizon`` keeps in ``variant_core`` for each port: ``ab_seen`` and ``ab_last``, the
frame number of the last ``ab_valid`` of the port. The core reset clears it. Nothing else in the
core restarts the frame numbers of a port, because the front end and the release queue count
them from the core reset only.

The release logic always abandons the oldest frame that a port holds, and every older frame was
freed after all its jobs had ended. A job of port p and frame f therefore belongs to an abandoned
frame exactly when ``ab_seen[p]`` is set and (``ab_last[p]`` - f) mod 2^16 < 2^15. The test covers
jobs that are running, queued in the dispatcher or handed off later alike.

A horizon is dropped when its port ends frame ``ab_last`` + 16,384. A job waits behind at most 31
jobs of its queue and, after a migration, 32 of the old lane. At about 2,000 cycles for the walk of
a 1,536-byte frame that is 126,000 cycles (1.4 ms), in which a port ends fewer than 2,100 frames
at 60 cycles per minimum frame. No job of an abandoned frame therefore outlives its horizon, and
the compare never reaches the 2^15 frames at which it would wrap onto new frames.

The lane pair passes the horizon of one port per cycle with the store progress. A lane compares its
job with the horizon of the job's port whenever that port's sample arrives and keeps the result
(``abandoned``) until it takes its next job. The flag is set 3 to 6 cycles after ``ab_valid``. The
first sample after a hand-off arrives with the first store progress of the job, and neither the
fetch nor the walk starts before it, so a job that is behind the horizon at its hand-off never
reads the store and is never walked. The table below gives what an abandoned job does, by the
phase in which the flag is set.

.. table:: End of an abandoned job

   ==============================  ================================================================
   Flag set                        Behaviour
   ==============================  ================================================================
   At hand-off                     The flow entry is read, the store is not read and nothing is
                                   walked. Clear write, then the result
   During the flow read            The fetch stops at once and nothing is walked. Clear write,
                                   then the result
   During the walk                 The walk is left at once. The pipeline stays in flush until
                                   the next job starts and its reports are dropped. Clear write,
                                   then the result
   During the alerts               The alert on offer is taken, because the collector never
                                   refuses a request that it has chosen, and the collector drops
                                   it at or behind the port's abandon horizon (7.6). The others
                                   are dropped. Clear write, then the result
   After the write request         Does not occur: the release queue abandons no frame whose
                                   walked job has raised ``fin`` (7.6), and the walk ends at
                                   least eight cycles after the flag, by which time a grant
                                   made before the queue saw it has set ``abandoned``
   ==============================  ================================================================

A lane raises ``fin`` in the cycle after every payload byte of its job is in the buffer
(``fetched``: the frame end is known and the fill has reached the stored length), or when the walk
is ready to end before that. It keeps the flag up for at least two cycles after the job's result
and drops it when it takes its next job, so an idle lane keeps it. ``fin_age`` counts
the cycles since, up to 8, and the walk-end register waits for 8.

``fin_port`` and ``fin_frame`` follow the job's port and frame while the flag is down and hold
while it is up, so their enable comes from the three registers of the flag and not from the walk
end that raises it. They name the right job only if the flag is down whenever its rise term
(``fin_rise``) is true. A job is taken in the cycle of the previous job's result at the earliest,
and the tail of that result keeps the flag up for the two cycles after it. The rise term of the new
job is true no sooner than four cycles after its hand-off, because its flow read ends no sooner
than the second cycle after the hand-off, when the first progress sample of the port has passed the
compare stage (``settle``), and the first cycle of the walk (``init``) raises nothing. The flag is
therefore down in the cycle of every rise term and in the cycle before it. In the runs of
``tb_lane`` the shortest interval from a hand-off or a result to the next rise term was 8 cycles.
The lane stops a simulation when the registers differ from the job's port and frame while the walk
part of the flag is up, or from the port and frame of the last result during its tail (10.13).

A clear write is ``fw_req`` with ``fw_clear`` set and ``fw_abort`` and ``fw_block`` clear. The
flow table then writes both group slots of the job's direction invalid and keeps the direction's
blocked mark, and it ends the job as a write-back does. The result is sent as usual with
``res_drop`` and ``res_cut`` clear, and the release queue ignores it, because the frame was freed
when it was abandoned. Reports that the lane takes after the flag is set neither store a rule nor
pulse ``al_unsent``.

An abandoned job takes at least 8 cycles from its hand-off to its result, because the flow table
acknowledges a read 3 cycles and a write 2 cycles after the request, and the result is registered
in the cycle of the write's acknowledge. The result merge of section
7.2 serves each lane within 8 cycles while the queues take results, so its two entries per lane
still suffice.

10.10 Skipping
~~~~~~~~~~~~~~

A lane skips by the rule of section 4.4. The decision sits behind the retire stage and acts
through the restart that the action lists already use, so the transition loop and its timing are
unchanged.

``pf_hits`` keeps the hit records of every port. A port holds 16 records for each of its last 64
frames, two a word at ``{frame[5:0], index[3:1]}`` in one DP16KD (512 x 36), so the four ports
take 4 DP16KD. A record at an even index waits in a register for its partner or for the frame
end, so that one write a cycle carries whole words even when two hits come in one cycle. The
frame end writes an end mark behind the last record. The record format is given below.

.. table:: Hit record

   =======  ==============================================================================
   Bits     Field
   =======  ==============================================================================
   10:0     Position. For a mark, 2,047 is the end mark and any other value the overflow
            mark at the position of the 16th hit
   16:11    Group, 63 for a mark
   17       Mark
   =======  ==============================================================================

The eight lanes read the records in turn. In every eighth cycle a lane's ``hq_addr`` and
``hq_port`` are taken, and three cycles later ``hq_take`` brings the two records of that address.
A lane uses read data only when its address has been held for three cycles, and it sorts the two
records into registers before it takes them in the next cycle.

Each lane has a skip unit (``lane_skip``). Once the frame has ended, it reads the frame's records
in order and keeps up to four positions of hits of its group (or of group 63) in a queue. It stops
at the end mark, at the overflow mark or after 16 records. A frame's records are complete before
its frame end, and a lane learns of the frame end at least nine cycles after it, so the reads
never meet a write of the same frame.

The queue entries of the retire stage carry two flags, formed before the queue: the state is the
descriptor's ``idle``, and the state has no action list. When the retire stage takes a symbol
whose state is ``idle`` and has no list, and no counter, byte_test or failed test remains behind
it, it asks for a decision if the next position is at or beyond ``check_from``. ``check_from`` is
the descriptor's ``depth`` at the start of a job and never with ``noskip``. Its compares with the
retired count, the count plus one and the count plus two are registered, and the one that
applies is picked by whether the count moved in the cycle before. The candidate is registered as
well, and the retire stage takes no symbol in the cycle after it, so no test lies between the
queue and the pick. A symbol whose list pointer was not read ahead (10.7) is checked after its
late lookup.

While it waits for a decision the retire stage takes no symbol. The descriptor's payload length
bounds the real one, so a count less than 32 bytes before the tail that this length gives is
decided at once: no skip, and ``check_from`` moves to never. A job whose payload is too short for
any skip beyond ``depth`` starts with ``check_from`` at never, so short frames never wait. Any
other decision drops the hits before the count, one a cycle, and waits for the frame end and for
the next record. The walk must cover the positions from the window start, L - 1 bytes before the
next hit of the group, and the tail, from L - 1 bytes before the end or before the overflow mark.
The lane skips when the nearer of the two lies 32 bytes or more beyond the count, and the target
is that position. Otherwise the stretch up to it is walked. ``check_from`` then moves to one past
the hit, or to never when the tail is the nearer, so that no decision is asked for before the
window's end. A decision follows the rule of section 4.4 for the count at which it is asked, so a
decision asked for where the model would not look (a stale ``check_from`` compare, for example)
walks on and changes nothing.

A skip stops the fetch and waits until its store reads are in. The fetch then starts again at
the target, in the same cycle as the retire stage sets the count to the target and restarts the
walk from the retired state, which is ``idle``. The issue stage reloads from that count, and the
fetch reads the class maps from the target's position when it lies below 32. The history of the
last 16 bytes keeps stale bytes of the skipped stretch, which no byte_test reads (section 4.4).

In the long runs of the unit testbench, whose store refuses grants at random, a decision takes 5
to 6 cycles and a skip 20 to 25 more until the first byte after it is retired: the fetch waits for
its reads, starts again, reads a word and classifies the byte, and the byte passes the loop and
the retire stage. The 32-byte minimum keeps a skip from costing more cycles than it saves.

A job that sees its port more than 48 frame ends ahead of its frame stops reading records and
walks every remaining byte, because the records of its frame are overwritten 64 frames later.

The top-level testbench counts the bytes that each job walks from ``walk_byte`` and compares them
with the model's count for the same job, and the model compares every job with a walk of every
byte (``--check-skip``). The table below gives the three cases on the 512-rule set
(``tb/top/run.sh CASE``). All three match the model in alerts, verdicts, counters and the walked
bytes of every job. Frame bytes include the FCS. The last column is the model's walk of every
byte (``--no-skip``), whose alerts, verdicts and counters are the same.

.. table:: Walked bytes on the 512-rule set

   ======================  ===========  =============  ===========  ==========  ===============
   Case                    Frame bytes  Payload bytes  Walked       Walked per  Without
                                        of the jobs    bytes        frame byte  skipping
   ======================  ===========  =============  ===========  ==========  ===============
   ``ics512_mix``          40,251       44,926         14,426       0.358       1.116
   ``ics512_sensor``       39,194       43,405         13,829       0.353       1.107
   ``ics512_two_groups``   38,367       66,379         49,962       1.302       1.730
   ======================  ===========  =============  ===========  ==========  ===============

``ics512_two_groups`` sends 32 frames of 900 to 1,400 payload bytes on four ports at once, 26 of
them in classes with two groups (58 jobs). Its payloads give 40 to 89 hits each (60 on average),
so every frame reaches an overflow mark and is walked from its 16th hit on. Lanes 0 to 7 walk
4,646, 3,359, 6,874, 7,401, 10,604, 7,488, 3,385 and 6,205 bytes of it. With the same rule
set the model walks 0.871 of the frame bytes when a frame keeps 32 records, 0.170 with 64 and
0.078 with no limit.

10.11 Decisions
~~~~~~~~~~~~~~~

Where the specification is silent the lane does what the reference model does, and where the model
stops with an error the lane goes on. The cases are listed below.

.. table:: Cases decided for the lane

   ================================================  ==============================================
   Case                                              Behaviour
   ================================================  ==============================================
   byte_test failing at once                         BT_FALSE right after its action list, before
                                                     the byte's EXP symbols
   Several byte_tests in one list                    The last one decides pending or failed
   byte_test started by a BT symbol, operand done    Presented at the next byte's BT slot
   byte_test started by the final BT_FALSE           Dropped, unless it fails at once
   Report before the first byte                      Position 0
   Reports beyond the eight stored rules             Each pulses ``al_unsent``, repeats included
   Counter loaded with 0 on the byte it expires      No EXP
   Action type 11                                    Ignored
   Frame more than 256 frames behind the last end    Treated as cut
   ================================================  ==============================================

The rule for lost alerts counts every report of a rule that is not stored, repeats included, as
the model's count of alerts not sent does.

10.12 Timing and resources
~~~~~~~~~~~~~~~~~~~~~~~~~~

One lane pair was placed and routed out of context at 120 MHz (``tb/unit/lane/ooc.sh``, Yosys
``synth_ecp5 -nowidelut``, ``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--placer static``). The results of eight placer seeds are listed below, with free placement and
with each lane's TRANS blocks pinned to ten adjacent EBR sites as a floorplan would place them.

.. table:: Out-of-context results of a lane pair

   ======  ===========  ===========
   Seed    Free         Pinned
   ======  ===========  ===========
   1       130.9 MHz    133.6 MHz
   2       123.9 MHz    131.9 MHz
   3       123.8 MHz    132.8 MHz
   4       121.2 MHz    132.7 MHz
   5       140.5 MHz    132.7 MHz
   6       123.2 MHz    138.1 MHz
   7       128.1 MHz    134.1 MHz
   8       139.4 MHz    128.5 MHz
   ======  ===========  ===========

The loop path is a DP16KD read (4.26 ns), one LUT and two routes. With free placement the worst
path is the loop, with 3.2 ns of route from the address LUT to a block that the placer put in
another EBR row. With the TRANS blocks pinned every seed has 128 MHz or more.

The seeds above were placed before the abandonment logic of 10.9 was added. The table below
compares seeds 1 to 3 with free placement before and after it. The loop is still the worst path.

.. table:: Lane pair with and without the abandonment logic

   ===================  =======  =======  =====  =====  =========  =========  =========
   Pair                 LUT4     CCU2C    FF     Sites  Seed 1     Seed 2     Seed 3
   ===================  =======  =======  =====  =====  =========  =========  =========
   Without              3,157    482      2,651  4,949  130.9 MHz  123.9 MHz  123.8 MHz
   With                 3,267    498      2,674  5,099  124.4 MHz  135.7 MHz  121.2 MHz
   ===================  =======  =======  =====  =====  =========  =========  =========

The sites are the LUT sites after placement, TRELLIS_DPR16X4 included. The abandonment logic
therefore costs 55 LUT4, 8 CCU2C and 12 flip-flops per lane, or 75 LUT sites, about 3%. Per lane
the pair now takes 2,550 LUT sites and 16.5 block RAMs. The Architecture's budget is 2,200 LUTs
and 12.5 block RAMs per lane, so the lane is 16% over in LUTs and 33% over in block RAMs (133
against 100 for the verifier). The block RAMs follow from the loop: each lane needs its own two TRANS
ports, so TRANS is held once per lane, not once per pair, and ROOT holds both default rows side by
side.

The table below shares the lane's logic out by block, as LUT4 plus two per CCU2C after synthesis
(2,175 in all per lane, before placement adds the sites of the 41 TRELLIS_DPR16X4). It was counted
before the abandonment logic, which adds about 71 to job control.

.. table:: Logic per lane by block

   ==============================================  =======
   Block                                           LUT4
   ==============================================  =======
   Retire: queue, action lists, byte_test          676
   Fetch and class lookup                          401
   Issue                                           381
   Job control, frame end and reports              254
   Transition loop                                 206
   Half of the pair's store and progress selects   195
   Half of the table write logic                   62
   ==============================================  =======

Every path that leaves the pair now starts at a flip-flop of a lane or of the pair, every path
that enters it ends at one, and the frame-end table is pipelined (10.5, 10.6 and 10.8). Only
``job_ready`` passes one LUT, its reset gate. In the logic-depth report of the synthesized inline
image (``flow/depth.py``), the deepest path inside a lane, a pair or the frame-end table has 9
levels (the job state into ``fw_req``, 8 when the pair is synthesized alone), and every other one
8.3 or less (a carry chain adds 0.15 per cell), against 10 and 10.2 before. The paths across the
boundaries that still have more than 8 levels have at most one of them in a lane and are listed
in 10.14. The table below gives the pair before and after these changes, placed freely at 120 MHz
out of context. The pair is timed alone (``lane_pair``) and with every port registered and the
frame-end table beside it (``ooc_pair_io``), which times the paths between the pair's registers
and its ports as well.

.. table:: Lane pair before and after the registered boundaries

   ========================================  =======  =====  =====  =========  =========  =========
   Pair                                      LUT4     CCU2C  FF     Seed 1     Seed 2     Seed 3
   ========================================  =======  =====  =====  =========  =========  =========
   Before, alone                             3,259    489    2,674  127.2 MHz  131.4 MHz  124.3 MHz
   After, alone                              3,379    547    2,956  141.0 MHz  124.5 MHz  120.2 MHz
   Before, ports registered                  -        -      -      122.2 MHz  117.7 MHz  117.6 MHz
   After, ports registered                   -        -      -      125.7 MHz  139.3 MHz  136.4 MHz
   After, ports registered, TRANS pinned     -        -      -      138.1 MHz  127.7 MHz  134.8 MHz
   ========================================  =======  =====  =====  =========  =========  =========

With registered ports, the worst path of every seed before the change was in the frame-end table,
from a lane's lookup request or a waiting frame end through 8 to 11 LUT levels into the read
address or the frame-end count. After it, the worst path of every free run is in the transition
loop of 10.2: a TRANS read through one LUT to a TRANS block in another EBR row (up to 3.3 ns of
route), the ROOT read into the miss-path address, or the match register to the far half of the
TRANS blocks (up to 7.0 ns of route). With the TRANS blocks pinned, one seed ends on a 6.4 ns route
across the pair from the job state to the retired count. The pair alone times neither its ports
nor the frame-end table, and its worst path is the loop before and after, so its seeds differ by
placement only. The change costs 60 LUT4, 29 CCU2C, 141 flip-flops and 6 TRELLIS_DPR16X4 per
lane, and 173 LUT sites after placement.

The walk costs one cycle per symbol. In the unit testbench, with flow responses after 1 to 64
cycles, the shortest job with an empty payload on a frame that had ended took 22 to 37 cycles
from acceptance to its result in 28 runs (19 to 30 before the registered boundaries). In one run
with tables that have no action lists, jobs of 100 bytes or more took 1.19 cycles per byte,
overhead included (1.16 before). A job spends about four cycles more than before in its
registered ready, fetch start, frame-end lookup and walk end. After a list with a counter or
byte_test action the next symbol retires at least 13 cycles after the state whose list caused the
restart (12 before), and a byte_test whose operand ends ahead costs a drain as well.

Skipping (10.10) adds the skip unit, the candidate flags of the retire stage and the fetch's start
position. The table below gives ``ooc_pair_io`` synthesized from the sources before and after it
and placed at 120 MHz (``tb/unit/lane/ooc.sh ooc_pair_io "1 2 3" [pin]``). The figures before are
those of the table above.

.. table:: Lane pair with skipping

   ========================================  =======  =====  =====  ==========  ==========  ==========
   Pair                                      LUT4     CCU2C  FF     Seed 1      Seed 2      Seed 3
   ========================================  =======  =====  =====  ==========  ==========  ==========
   Before, ports registered                  3,716    579    4,714  125.7 MHz   139.3 MHz   136.4 MHz
   With skipping, ports registered           4,560    834    5,318  121.2 MHz   120.0 MHz   128.0 MHz
   With skipping, TRANS pinned               -        -      -      131.4 MHz   125.7 MHz   131.8 MHz
   Frame-end lookup at hand-off, registered  4,626    854    5,440  126.25 MHz  127.10 MHz  125.31 MHz
   Port and frame of ``fin`` on the flag     4,630    854    5,440  118.43 MHz  132.84 MHz  130.11 MHz
   ========================================  =======  =====  =====  ==========  ==========  ==========

Skipping costs about 420 LUT4, 130 CCU2C and 300 flip-flops a lane, most of it in the 12-bit
compares and differences of the skip unit and the four-entry hit queue. The transition loop is
unchanged. With skipping alone, free seed 2 missed 120 MHz by 0.02% (119.98 MHz) on the loop, a
TRANS read through one LUT to a TRANS address with 3.7 ns of route to a block that the placer put
far away, the weakness of free placement listed in 10.14. With the TRANS blocks pinned every seed
has 125.7 MHz or more, and the worst path of seeds 1 and 2 lies in the skip unit, from L - 1
through the window start of a decision. Three paths of the first versions were registered after
they failed: the restart of the fetch decided in the cycle that the fetch was seen quiet (10 LUT
levels from the fetch's request state to the retire stage's mode, pinned seed 1 at 118.0 MHz), the
hit records taken straight from ``hq_data`` into the queue (9 levels, free seed 1 at 119.95 MHz),
and the skip candidate formed from the queue head into the mode (10 levels, pinned seed 2 at
117.5 MHz).

The row before the last is the pair of commit 877b154, whose lanes ask the frame-end table at
hand-off and hold ``fin`` (10.6 and 10.8), placed freely on 2026-12-23 (run record
2026-12-23-signoff-877b154). Every seed reaches 120 MHz. The worst path of seeds 1 and 3 is the
transition loop, a TRANS read into another TRANS block's address with 3.4 ns of route, and that
of seed 2 a lane's job register into the reset of a retire-stage register, with 5.9 ns of route.

The last row is the pair of commit 3300d24, whose lanes load ``fin_port`` and ``fin_frame`` on the
flag instead of its rise term (10.9), which removes 18 clock enables from the walk end (run record
2026-12-25-fin-room-ooc). Seed 1 misses 120 MHz at 118.43 MHz on the job state into the enable
of its own register, 8 LUT levels with 6.61 ns of route. The path has 8 levels in the netlist of
commit 877b154 as well. Seeds 2 and 3 end in the transition loop and the skip unit. Seeds 4 to 6
give 124.91, 124.33 and 127.91 MHz, against 129.23, 127.02 and 130.26 MHz for the pair of commit
877b154, so the mean of six seeds is 126.4 MHz after the change and 127.5 MHz before it.

``pf_hits`` was placed alone at 120 MHz out of context (``tb/unit/front/ooc.sh SEED pf_hits``):
622 LUT4, 12 CCU2C, 348 flip-flops and 4 DP16KD, 145.3, 142.0 and 143.2 MHz with seeds 1 to 3.

The synthesized inline image (``flow/synth.sh inline``) takes 43,300 LUT4, 34,805 flip-flops and
205 of the 208 DP16KD, against 39,068, 32,042 and 185 before skipping. The difference includes
the prefilter tables and scanners (16 DP16KD), which synthesis removed while no unit used their
hits. A first version of ``pf_hits`` with two 1,024 x 18 blocks a port made the image 209 DP16KD,
which does not fit, and was replaced by the single 512 x 36 block a port.

10.13 Verification
~~~~~~~~~~~~~~~~~~

``tb/unit/lane/run.sh`` runs the checks below and ends with a count of passes and failures. It
returns non-zero on any failure, a missing tool, a missing table image or a missing result.

.. table:: Lane unit tests

   ===================  ===========================================================================
   Test                 Content
   ===================  ===========================================================================
   ``loop_scheme.py``   The two-port schedule of 10.2, with both default rows, against the plain
                        delta on 300 random tables of 10% to 100% density (55,137 steps)
   ``tb_loop.v``        ``lane_loop`` with its tables against delta computed in the testbench,
                        200,000 steps per seed with random symbol gaps, output stalls, ROOT port
                        writes, drains and restarts with symbols in flight
   ``tb_frame_end.v``   ``lane_frame_end`` against a model, two seeds of 40,000 cycles. Four ports
                        end frames 8 to 71 cycles apart, and eight lanes ask for frames not yet
                        ended, ended within the last 256, ended longer ago and at the edge of the
                        256, all eight in one cycle every 400 cycles. An answer must have
                        ``fq_open`` set for a frame not ended at the answer and clear for one ended
                        before the request, carry the frame's length and error while its entry
                        stands and ``fq_err`` once the entry is reused, and come 4 to 11 cycles
                        after the request. ``fe_count`` must reach the frames ended within six
                        cycles of the pulse
   ``tb_lane.v``        A lane pair with random tables (or the table image
                        ``tests/cases/rules/tiny.tbl.json``), four ports of arriving frames with
                        errors and short frames, one or two jobs per frame, jobs released before,
                        during and after the frame, random grant refusals and flow response
                        delays, and rewrites of loaded table words while jobs run. Every flow
                        write, alert and result is compared with ``ref.py``, a reference of
                        section 4.1 written for this test. Four runs reset the core in
                        mid-traffic with a job waiting at lane 0, which must be taken in the first
                        cycle after the reset, and then replay the traffic, whose results must
                        match again. No job may be taken in reset, and no control output may be
                        unknown after it
   ``tb_lane.v``,       Six runs in which every port keeps to one lane in frame order and frames
   abandonment          are abandoned before the hand-off of their job, in its flow read (held 16
                        cycles), in its walk (at half the payload) and after its first alert (with
                        the collector held 16 cycles). The reference expects a clear write, no
                        alert (the first two in the alert case) and a result with ``res_drop`` and
                        ``res_cut`` clear for every job of an abandoned frame, and the normal
                        results for the other ports and for later frames of the same port, which
                        run while the horizon is set. The testbench also fails when a job behind
                        the horizon at its hand-off reads the store or walks, when a job abandoned
                        in its flow read walks, when a clear write comes with ``fw_abort`` or
                        ``fw_block``, when a rule is stored or ``al_unsent`` pulses outside a walk,
                        and when ``abandon_horizon`` with a horizon of three frames differs from a
                        mirror kept in the testbench
   ``tb_lane.v``,       Four random runs, two abandonment runs and one reset run against a store
   registered store     model whose grant is registered (``+store_reg``): the grant comes in the
                        cycle after the request and the address is taken in the cycle of the
                        grant. Every run, in both forms, also fails when two stores answer the
                        pair in the same cycle
   ``tb_lane.v``,       Sixteen random runs and two long runs (``--skip``) with groups that skip:
   skipping             random ``depth`` and ``longest``, an idle state without a list, byte_tests
                        that read only bytes at or after their action, and up to 20 hits a frame
                        of the job's groups, of others and of group 63, kept as a port keeps them.
                        The testbench serves the records as ``pf_hits`` does, and ``ref.py`` walks
                        with the rule of section 4.4. Besides every flow write, alert and result,
                        the bytes walked by each job must equal the reference's
   ===================  ===========================================================================

The random tables are dense in actions, so a run retires every kind of symbol, restarts a few
hundred times, flushes on TRANS writes and loses cycles to writes on the shared port; the
testbench prints these counts. It fails on a read of a store word that is not yet written and on
an overflow of a result queue. The tests were seen to fail on two planted faults in copies of the
RTL: a counter deadline one byte late (13 of 18 lane runs failed, on the counter of a flow write)
and a loop select not cleared at a restart (both ``tb_loop`` seeds and 8 of 15 lane runs failed).
``loop_scheme.py`` failed at its first table when a copy of it read the miss path with the
current class instead of the next one.

``tb_lane`` also checks ``fin`` in every run. A job that writes back its state must have raised
the flag at least 8 cycles before its write request and hold it until 2 cycles after its result,
and while the flag is set it must name the port and frame of the job that raised it. Every run
shows the flag up 10 cycles or more before each write-back. The lane checks its own registers as
well, in every simulation that contains it: ``fin_port`` and ``fin_frame`` must equal the job's
port and frame while ``fin_walk`` is set, and those of the last result while the tail is set
(10.9). A failure prints a line that begins with ``ERROR`` and stops the run.

The abandonment checks were seen to fail on the planted faults below, each in a copy of the RTL
and run with ``run.sh 1``. Every other run of those copies passed.

.. table:: Planted faults of the abandonment logic

   ===============================================  ===========  ==============================
   Fault                                            Failed runs  Check that failed
   ===============================================  ===========  ==============================
   Flag ignored in the walk                         6 of 6       Time-out, trigger not reached
   Fetch not held by the flag                       1 of 6       Store read behind the horizon
   Flag ignored at the end of the flow read         6 of 6       Walk after abandonment
   Flag ignored in the alerts                       6 of 6       Alert lines
   Horizon compared without the port's sample       6 of 6       Flow writes of other ports
   Compare the wrong way round (later frames)       6 of 6       Flow writes of later frames
   No result after a clear write                    6 of 6       Result lines, time-out
   Clear write sent without ``fw_clear``            6 of 6       Flow write lines
   ``fw_block`` not cleared on a clear write        5 of 6       Clear with abort or block
   Horizon kept one frame end too long              4 of 6       Horizon mirror
   Neither flush hold nor report gate after a walk  2 of 6       Report outside a walk
   ===============================================  ===========  ==============================

The flush hold and the report gate of an abandoned walk each cover the other, so removing only
one of them fails no run.

The checks added with the registered boundaries were seen to fail on the planted faults below,
each in a copy of the RTL and run with ``run.sh 2`` (30 runs).

.. table:: Planted faults of the registered boundaries

   ==================================================  =================  =========================
   Fault                                               Failed runs        Check that failed
   ==================================================  =================  =========================
   Both lanes of the pair request in the same cycles   25 of 27           Two stores answer the
                                                                          pair in one cycle
   Grant taken only in the cycle of the request        7 of 7 with the    Time-out, flow write and
                                                       registered store,  alert lines
                                                       0 of 20 without
   ==================================================  =================  =========================

The checks of the frame-end table and of ``fin`` were seen to fail on the planted faults below,
each in a copy of the RTL. ``tb_frame_end`` was run at seed 1, and ``tb_lane`` with ``run.sh 1``
(44 runs).

.. table:: Planted faults of the frame-end table and of ``fin``

   ==================================================  ===========  ==============================
   Fault                                               Failed runs  Check that failed
   ==================================================  ===========  ==============================
   ``fq_open`` only when the count equals the frame    1 of 1       Answer for a frame not ended
   Tag compare left out                                1 of 1       Reused entry without error
   Count moved at the frame-end pulse                  1 of 1       Length and error of the answer
   Lane 7 never picked                                 1 of 1       Lookup not answered
   Walk end after ``fin_age`` = 4                      5 of 44      ``fin`` late for a write-back
   ``fin`` held one cycle after the result, not two    44 of 44     ``fin`` down after the result
   ``fin_port`` and ``fin_frame`` taken at hand-off    44 of 44     ``fin`` names another job
   Tail of ``fin`` 16 cycles long, over the next rise  44 of 44     The lane's check of
                                                                    ``fin_port`` and ``fin_frame``
   ==================================================  ===========  ==============================

A copy in which the count moves one cycle ahead of the table write fails no run. It is
equivalent, because the table registers the count one cycle before it reads the entry.

A copy of the fetch that waits one cycle less after a request fails no run. It is equivalent,
because a lane requests only in every second cycle, and the shorter wait is now the one built.

The skipping runs were seen to fail on the planted faults below, each in a copy of the final RTL
and run on the 18 skipping cases. The first fault is a bug that the top-level comparison of walked bytes
found in ``ics512_mix`` (lanes walking 16 bytes where the model walked 119) before it was fixed.

.. table:: Planted faults of skipping

   ==================================================  ===========  ==============================
   Fault                                               Failed runs  Check that failed
   ==================================================  ===========  ==============================
   Decision before the tail has taken the last record  1 of 18      Walked bytes
   Skip after a byte while a counter runs              14 of 18     Walked bytes, flow writes
   Count set one byte past the target                  12 of 18     Walked bytes, flow writes
   Decision without waiting for the next record        4 of 18      Walked bytes
   Skips shorter than 32 bytes                         11 of 18     Walked bytes
   Fetch started again before its reads are in         7 of 18      Time-out, alert lines
   Early decision 8 bytes before the bound's tail      1 of 18      Alert lines
   ==================================================  ===========  ==============================

A copy that leaves out the check after a late ACTION lookup (10.10) fails no run, because the
idle state never met a late lookup at a skip candidate in these runs. ``pf_hits_test.py``
(``tb/unit/front/run.sh``) compares every record of 240 frames a seed with the model's records
and failed on both of its planted faults: the overflow mark written at index 16 instead of 15, and
the wrong record kept waiting when two hits complete a word (3 of 3 seeds each). At the top level,
``test_compare.py`` fails a run whose walked bytes differ for one job or whose ``walked.txt`` is
missing.

``run.sh`` fails when the table image is missing (seen with the suite copied to a folder without
it). ``tb/unit/lane/ooc.sh`` fails a seed whose log holds no timing report, and ``ooc_pin.py``
stops the placer unless it pins all 20 TRANS blocks, both seen with ``lane_frame_end`` as the top.

At the top level the case ``migration`` abandons 47 frames of ports 0 and 2 on its own seed and
matches the reference model (``tb/top/run.sh migration --drain-us 120``). It needs 120 us of drain
instead of 60, because the overloaded lanes still walk late frames when the counters are read, and
with 60 us the last alert of port 0 is counted after the read. In the sensor image
(``--image-mode sensor``) the same case abandons 7 frames at the head of the queues and matches as
well.

10.14 Known issues
~~~~~~~~~~~~~~~~~~

* A lane asks for its first skip decision only after the frame has ended, and its retire stage
  waits until then. The walk starts at the segment start while the frame arrives, but a walk that
  could skip ahead does not resume at a streamed hit before the frame end, as the Architecture,
  section 9, plans. A frame whose hits overflow is then walked from its 16th hit after its last
  byte, so two groups on a long payload with dense hits can still take about 2 x 16 us after the
  last byte, the case of review finding R3. No top-level case measures this latency.
* A frame keeps 15 hits. Behind the 16th hit every byte is walked, so long payloads with many hits
  gain little (10.10).
* A job more than 48 frame ends behind its port walks every remaining byte, and its walked bytes
  then differ from the model's. The top-level cases do not reach this.
* No register counts the walked bytes. The top-level testbench counts them from ``walk_byte``.
* A lane takes 2,708 LUT sites and 16.5 block RAMs against the Architecture's 2,200 and 12.5,
  before skipping added about 420 LUT4 and 130 CCU2C a lane (10.12). The hit records take 4 more
  block RAMs in ``pf_hits``.
* Out of context with free placement the pair misses the target on seed 1 at 118.43 MHz, on the
  job state into its own enable, and reaches 124.33 MHz or more on seeds 2 to 6 (commit 3300d24).
  The placer may put a lane's TRANS blocks far from their address LUTs, and the seeds move by up
  to 10% with any change of the netlist (commit 877b154 had 125.31 MHz or more on seeds 1 to 6,
  and with skipping alone seed 2 had 119.98 MHz). With the blocks pinned every seed had 125.7 MHz
  or more (10.12).
* In the synthesized inline image the job state reaches ``fw_req`` through 9 levels, one more than
  when the pair is synthesized alone.
* The unit testbench runs one pair. Four pairs together are not simulated by it.
* Rates were not measured at full load. The figures of 10.12 come from the unit testbench.
* Hold time is not reported by the out-of-context runs.
* A job takes about four cycles more than before its boundaries were registered, which costs 3% on
  jobs of 100 bytes or more.
* The frame store's arbiter still grants in the cycle of the request, so the path from a lane's
  request through the arbiter into the lane's grant register has 10 levels. The lanes are tested
  against a registered grant as well (10.13), so the arbiter can be registered without a change to
  them.
* The flow-state service arbitrates from the dispatcher's copies of ``fr_req`` and ``fw_req``
  (6.6), so only the raise terms cross from the lanes into registers there. The
  dispatcher's lane pick takes 10 levels from its registered copy of ``job_ready``. Both paths
  lie outside the lanes.
* A read on one port of a shared memory of the word written on the other in the same cycle returns
  undefined data. The lane relies on the compiler writing only rows and maps that no job uses.
* A loop of byte_tests that fail at once is not bounded in hardware. The model stops it with an
  error after 64 steps.
* The frame-end table keeps 256 frames per port. An older frame is treated as cut.
* A cut frame is walked to its stored length before its result is sent.
* The table image cases of the unit testbench walk random payload bytes, which match few rules.
* The testbench's table writes during jobs rewrite unchanged words. A swap to new rows while jobs
  run is not exercised.
* An alert that was sent cannot be taken back. The release queue never abandons a frame whose
  alerted mark is set or whose mark is on its way, and the collector drops a record of a frame at
  or behind its port's abandon horizon (section 7.6). Neither rule was seen to act in the rate runs
  or the top-level cases. The unit testbenches ``tb_release`` and ``tb_alert_abandon`` drive each
  cycle of the window.
* A walked job's write-back must not meet an abandonment of its frame, because the flow table
  ends the job at its write and no clear can follow. The ``fin`` hold of section 7.6 and the
  eight-cycle wait before the walk ends keep them apart. The bound rests on the horizon reaching
  the lane within six cycles of ``ab_valid``; ``variant_core`` checks the outcome in simulation
  but no proof covers it. While a walked job of the oldest frame holds ``fin`` that frame cannot
  be abandoned, so a store short of room waits up to about 40 cycles more on a long frame.
* An idle lane keeps ``fin`` set after its last job (8,826 cycles after the last job of one
  ``tb_lane`` run). The frame it names is freed or has a result applied, so the flag changes
  nothing until the port's frame numbers come round to it again after 65,536 frames. A lane still
  idle by then keeps the new frame of that number from being abandoned while it is the oldest.
* An abandoned job ends 8 or more cycles after its hand-off, against 19 or more for a job that
  walks, so a run of them uses the second entry of the result merge more often.
* A job abandoned in its flow read may already have read store words ahead, and the frame's words
  may already have been overwritten. The data is dropped with the job.
