A verifier lane walks one group over one segment at a time and turns the symbol stream of
section 4.1 into states, reports and saved counters. Two lanes form a pair (``lane_pair``) and
share the pair's ROOT, CMAP, MAPSEL, ACTION, AUX and rule action memories through the two ports of
their block RAMs, while each lane holds its own TRANS copy and reads it on both ports every cycle.
The variant region holds four pairs and one frame-end table (``lane_frame_end``). The lane walks
every payload byte. Skipping (section 4.4) is not built, so its result is the walk of every byte by
construction.

A lane is a pipeline of five parts. The fetch reads the payload from the frame store and looks
up the byte classes ahead of the walk. The issue stage orders byte classes and event symbols into
the symbol stream. The transition loop follows the stream through TRANS and ROOT at one symbol per
cycle. The retire stage reads the action list of every new state, applies it and keeps the walk
state that the specification defines (the retired state). The job control reads and writes the
flow entry and sends the alerts and the result.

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

The schedule is checked against the plain definition in two ways (section 10.11). Results reach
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
the same list all follow from this, with no case of their own.

A BT symbol is issued only when the loop is empty and the result is known. When a byte_test falls
due, the issue stage stops and drains the loop, waits until every issued symbol is retired, and
requests a restart that does nothing but reload. The retire stage evaluates the test from the
history as soon as its operand is retired, one byte per cycle, and the BT symbol then carries the
result. Every operand byte is in the history at that moment, because an operand that starts more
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
               are stored. Otherwise it pulses ``al_unsent``. Two cycles per report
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
after the frame end, when it starts before the stored length. The request is a register raised
in every second cycle only, in the lane's own turn, so that the two lanes of a pair never receive
store data in the same cycle and the pair selects one store's data for both (section 10.6).

One byte per cycle is taken from the word buffer into a byte register, and its class is read from
CMAP with the map that MAPSEL gives for positions 0 to 31, read ahead into a two-entry buffer, or
with the descriptor's tail map. The class and the byte are written into a 32-entry class buffer by
position. The fetch runs at most 32 positions ahead of the retired count, because a restart may go
back to it.

The payload length is the descriptor's, clipped to the stored bytes once the frame has ended. The
stored length comes from the frame-end table: when the frame-end count of the job's port passes the
job's frame, the lane looks the frame up and learns its stored length and error flag.

10.6 Pair and frame-end table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_pair`` adds three things to its two lanes and their tables. The store progress
(``fs_wcount``) and the frame-end counts of the four ports are passed to the lanes one port per
cycle, so each lane samples its own port at most four cycles late and no lane has a 4-to-1
multiplexer for them. The store data of the four ports is selected once for the lane whose turn it
is. The turn toggles every cycle.

``lane_frame_end`` records the stored length and error flag of the last 256 frames of each port in
one DP16KD (1K x 18, address {port, frame[7:0]}, with frame[13:8] as a tag) and counts the frames
ended per port. A frame end is written within four cycles of its pulse, and the count moves with
the write. Lookups from the eight lanes are served round robin, one every three cycles. The ports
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
   ``fq_req``             out    2           Frame-end lookup, held until ``fq_ack``
   ``fq_port``            out    2 x 2       Port of the lookup
   ``fq_frame``           out    2 x 16      Frame of the lookup
   ``fq_ack``             in     2           Lookup answered, one cycle
   ``fq_len``             in     11          Stored bytes, with ``fq_ack``
   ``fq_err``             in     1           Frame error or entry reused, with ``fq_ack``
   ``al_unsent``          out    2           One pulse per report that sends no alert
   =====================  =====  ==========  =========================================================

10.7 Table writes
~~~~~~~~~~~~~~~~~

A table write is registered in ``lane_tables`` and written on port B of its memory at the next
clock edge. TRANS writes go to the lane that ``tw_lanes`` selects, the shared
memories to the pairs whose even lane bit is set, and the rule action memory to every pair. The
cycle before the write, ``steal_trans`` or ``steal_shared`` tells the lane that owns the port.

The shared memories' port B belongs to the odd lane. Its fetch, report unit and action reads issue
no read in that cycle and read data is always captured in the cycle after its read, so they only
lose the cycle. Its loop takes no symbol in that cycle. A TRANS write replaces the read data that
the lane's loop holds on port B, so the lane flushes: it restarts from the retired state once the
current action list is done and discards the symbols in flight. Writes of the register block
come at most once per 90 cycles.

10.8 Job sequence
~~~~~~~~~~~~~~~~~

A lane takes a job when it is idle and its fetch has no read in flight. It reads the flow entry,
and starts from ``start`` when the entry has no state for the slot, from ``resume`` with both
counters clear when the saved slot differs from the job's, and from the saved state and counters
otherwise. The walk ends when every symbol is retired and the frame has ended. The lane then
writes the flow entry: the state, both counters as the bytes left to their deadlines, and the drop
flag as ``fw_block``, or ``fw_abort`` when the frame has an error. After ``fw_ack`` it sends one
alert per stored rule, in report order, only when the frame has no error, and ends with a
one-cycle ``res_valid``. ``res_drop`` is the drop flag, which is meaningful only with ``res_cut``
clear.

10.9 Decisions
~~~~~~~~~~~~~~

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

10.10 Timing and resources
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
another EBR row. With the TRANS blocks pinned every seed has 128 MHz or more. The pair places in
4,949 LUT sites (3,157 LUT4, 482 CCU2C and 82 TRELLIS_DPR16X4), 2,651 flip-flops and 33 DP16KD.
Per lane that is 2,475 LUT sites and 16.5 block RAMs. The Architecture's budget is 2,200 LUTs and
12.5 block RAMs per lane, so the lane is 13% over in LUTs and 33% over in block RAMs (133 against
100 for the verifier). The block RAMs follow from the loop: each lane needs its own two TRANS
ports, so TRANS is held once per lane, not once per pair, and ROOT holds both default rows side by
side.

The table below shares the lane's logic out by block, as LUT4 plus two per CCU2C after synthesis
(2,175 in all per lane, before placement adds the sites of the 41 TRELLIS_DPR16X4).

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

The walk costs one cycle per symbol. In the unit testbench, with flow responses after 1 to 64
cycles, the shortest job with an empty payload on a frame that had ended took 19 to 28 cycles
from acceptance to its result in 20 runs. In one run with tables that have no action lists, jobs
of 100 bytes or more took 1.16 cycles per byte, overhead included. After a list with a counter or
byte_test action the next symbol retires at least 12 cycles after the state whose list caused the
restart, and a byte_test whose operand ends ahead costs a drain as well.

10.11 Verification
~~~~~~~~~~~~~~~~~~

``tb/unit/lane/run.sh`` runs the checks below and ends with a count of passes and failures. It
returns non-zero on any failure, a missing tool or a missing result.

.. table:: Lane unit tests

   ===================  ===========================================================================
   Test                 Content
   ===================  ===========================================================================
   ``loop_scheme.py``   The two-port schedule of 10.2, with both default rows, against the plain
                        delta on 300 random tables of 10% to 100% density (55,137 steps)
   ``tb_loop.v``        ``lane_loop`` with its tables against delta computed in the testbench,
                        200,000 steps per seed with random symbol gaps, output stalls, ROOT port
                        writes, drains and restarts with symbols in flight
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
   ===================  ===========================================================================

The random tables are dense in actions, so a run retires every kind of symbol, restarts a few
hundred times, flushes on TRANS writes and loses cycles to writes on the shared port; the
testbench prints these counts. It fails on a read of a store word that is not yet written and on
an overflow of a result queue. The tests were seen to fail on two planted faults in copies of the
RTL: a counter deadline one byte late (13 of 18 lane runs failed, on the counter of a flow write)
and a loop select not cleared at a restart (both ``tb_loop`` seeds and 8 of 15 lane runs failed).
``loop_scheme.py`` failed at its first table when a copy of it read the miss path with the
current class instead of the next one.

10.12 Known issues
~~~~~~~~~~~~~~~~~~

* Skipping (section 4.4) is not built. Every payload byte is walked, and ``job_idle``,
  ``job_longest``, ``job_depth``, ``job_noskip`` and the prefilter hits are not used.
* A lane takes 2,475 LUT sites and 16.5 block RAMs against the Architecture's 2,200 and 12.5.
* With free placement the worst of eight placer seeds has 121.2 MHz out of context, 1% above the
  target, because the placer may put a lane's TRANS blocks in two EBR rows.
* The unit testbench runs one pair. Four pairs together are not simulated by it.
* Rates were not measured at full load. The figures of 10.10 come from the unit testbench.
* Hold time and the input and output paths of the pair were not timed out of context. The store
  grant comes back in the cycle of the request and is timed only in the full design.
* A read on one port of a shared memory of the word written on the other in the same cycle returns
  undefined data. The lane relies on the compiler writing only rows and maps that no job uses.
* A loop of byte_tests that fail at once is not bounded in hardware. The model stops it with an
  error after 64 steps.
* The frame-end table keeps 256 frames per port. An older frame is treated as cut.
* A cut frame is walked to its stored length before its result is sent.
* The table image cases of the unit testbench walk random payload bytes, which match few rules.
* The testbench's table writes during jobs rewrite unchanged words. A swap to new rows while jobs
  run is not exercised.
