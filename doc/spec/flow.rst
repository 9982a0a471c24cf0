The dispatcher takes the frame descriptors of the four ports in turn, looks each inspected frame's
connection up in the flow table, creates one job per selected group and queues the jobs on the
lane that owns the connection's effective bucket, which lies in the lanes that hold the frame's
groups. The flow table holds 1,024 connections in 256 sets of four ways. Lanes read a connection's
saved state when a job starts and write it back when the job ends on a good frame. Module
``dispatcher`` contains the flow table (module ``flow_table``) and is the only instance that
``variant_core`` needs.

Every inspected frame (``fd_inspect`` = 1) is looked up and, on a miss, inserted, whether or not
its class selects a group. Uninspected frames never touch the table. The table contents therefore
depend only on the order of good inspected frames, which is the order that the reference model
uses.

6.1 Flow entry
~~~~~~~~~~~~~~

An entry is 288 bits wide and is stored across 16 DP16KD configured 1K x 18, one column per block,
at address {set, way}. The four group slots are held in columns 0 to 11 and are written only by
the lane service. The header is held in columns 12 to 15 and is written only by the lookup engine,
apart from a full insert or restore, so the two ports never write the same block in one cycle.

.. table:: Flow entry layout

   =========  ==========  ============================================================
   Bits       Field       Content
   =========  ==========  ============================================================
   54k+12:0   state       Saved DFA state of slot k = {dir, gslot}
   54k+26:13  c0          Counter 0
   54k+40:27  c1          Counter 1
   54k+46:41  slot        Descriptor slot of the group version that wrote the state
   54k+47     valid       Slot holds a state
   54k+48     blocked     Direction blocked by a drop verdict written through this slot
   54k+53:49  \-          Zero
   216        valid       Entry in use
   217        gen         Generation, inverted by every insert into the way
   221:218    age         Time stamp bits 31:28 of the last lookup
   224:222    \-          Zero
   256:225    sig 31:0    Key signature, low half
   280:257    sig 63:40   Key signature, bits 63:40
   283:281    bucket      Effective bucket bits 2:0 of the entry's jobs (6.5)
   287:284    \-          Zero
   =========  ==========  ============================================================

Signature bits 39:32 are not stored. They equal the set index XOR bits 55:48, so a match of the
stored bits within a set is a match of all 64 bits. The header byte {age, gen, valid} is one 9-bit
byte lane, so freeing an entry writes that byte alone. Byte lane 31 holds signature bits 63:62 and
the bucket field. The blocked flag of a direction is the OR of the flags of its two slots. The lane
service writes a slot's flag as the value it read at the job's start ORed with ``fw_block``, and a
clear write (6.6) writes both flags of the direction with their OR, so the mark stays set until the
entry is freed or replaced. A slot may therefore hold a blocked flag with its valid bit clear.

6.2 Lookup and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

The set index is hash16[7:0] of the descriptor's signature. The lookup engine locks the set, reads
the four ways and compares the valid ways' signatures. On a hit the header's age is refreshed, and
the bucket field is written with the frame's effective bucket (6.5) when the frame selects a valid
group. On a miss the replacement way is the lowest invalid way, or else the way of LRU rank 0, and
the new entry is written with all slots invalid, the blocked flags clear, the generation of the
previous occupant inverted and the frame's effective bucket. A frame that selects no group has the
effective bucket of lane mask 0xff. The bucket of an evicted or freed entry, which the victim drain
uses, is {hash16[15:11] of the stored signature, bucket field}.

A frame is pending from its lookup until its frame end (``fe``) is processed. A port has at most
one pending frame, because a port's next descriptor arrives only after the previous frame ended.
The following rules keep the table equal to the order of good frames:

* A descriptor whose set holds another port's pending frame is not looked up. The dispatcher
  retries it after serving the other ports.
* An insertion is tentative. The previous occupant is copied to the victim buffer first
  (section 6.3), and a bad frame end writes it back, or frees the way when it was free before.
* An insertion waits, by a retry, until the lane queue of the frame has room for two jobs. Its
  frame end, which settles the rollback copy, comes only after its jobs are queued, and the head
  job of a full queue can be a job of the evicted entry that waits for that copy, so a queue
  that is full after the insert would never drain. A hit may wait for room without a retry.
* The LRU ranks (2 bits per way, 256 x 8 bits in distributed RAM) change only at a good frame
  end, which moves the frame's way to rank 3.

Because of the first rule, the frames that touch one set are dispatched and committed in the same
order. A frame whose lookup found its direction blocked gets no job (``dj_blocked``), but it is
still a pending frame and touches the LRU ranks when good. The blocked test uses the flag as it
stands at the lookup. A frame dispatched before an earlier frame's drop verdict was written is
walked, so which frames are dropped as blocked depends on lane timing, and the frame event records
report it.

6.3 Victim buffer
~~~~~~~~~~~~~~~~~

The victim buffer holds eight copies of evicted entries in distributed RAM. A victim is in one of
three states.

.. table:: Victim states

   ========  ==================================================================================
   State     Meaning
   ========  ==================================================================================
   free      Unused
   rollback  Copy taken by a tentative insert. A bad frame end restores it, a good one moves it
             to drain
   drain     Evicted for good. Jobs created before the eviction still use it. It is freed once
             its bucket has no job left from before the eviction
   ========  ==================================================================================

An insert needs a victim when the previous occupant is valid, or when its bucket still has jobs
outstanding (an entry freed by FIN or ageing keeps its data for those jobs). The drain test uses
the bucket's last-job marker (section 6.5) taken at the eviction. The copy is written only into a
free victim. The lookup is retried, and the stall counted, when no victim is free. It is also
retried, without counting, while a victim of the same way is still live, so that a way never has
more than one older incarnation and one generation bit tells the two apart.

A job refers to its entry by {set, way} and the entry's generation. At its hand-off the job
resolves to the victim whose way and generation match, if there is one, and to the table
otherwise. A job whose entry is only a rollback copy is not handed out until the frame end that
settles the copy. The flow table also keeps, per lane, the entry of the job that the lane holds.
An eviction moves the lanes that hold a job of the evicted entry to its victim, and a restore
moves the lanes that use the restored victim back to the table. The lane service uses this
record, so ``fr_flow`` and ``fw_flow`` are not needed.

6.4 Freeing and ageing
~~~~~~~~~~~~~~~~~~~~~~

A good frame with ``fd_finrst`` set frees its entry when its frame end is processed, after its
own jobs were created. The slot columns stay untouched for the jobs still running. The next
frame of the connection misses and starts fresh.

An ageing sweep reads one entry header every 4,096 cycles, so the whole table every 4.2 M cycles
(47 ms). It frees a valid entry whose age field is at least 8 units of 2^28 cycles behind the
current time stamp, which frees entries idle for 21 to 24 s. The reference model does not age
entries, and no test runs long enough to reach the limit.

6.5 Jobs and hand-off
~~~~~~~~~~~~~~~~~~~~~

The intake serves the ports round robin. For an inspected frame it reads the class and direction's
GROUPSEL word and the descriptor valid bits of the active bank. A frame gets a job for g0
(``job_gslot`` 0) and one for g1 (``job_gslot`` 1) when the word selects the group and its
descriptor is valid, and none when its direction is blocked. The dispatch record (``dj_valid``) is
sent in the cycle after the last job is queued.

The frame's lane mask is the ``lanes`` field of its first valid selected group (g0 if it is
selected and valid, else g1) in the bank that the jobs are made from, and 0xff when the frame
selects no valid group. The mask names an aligned lane range, as the table below gives. Any other
mask value is handled as 0xff.

.. table:: Lane masks

   ==========================  ===========  ======  ====================================
   Mask                        First lane   Lanes   Placement
   ==========================  ===========  ======  ====================================
   0xff                        0            8       Full replication
   0x0f, 0xf0                  0, 4         4       Pair set {0,1} or {2,3}
   0x03, 0x0c, 0x30, 0xc0      2k           2       One pair k
   ==========================  ===========  ======  ====================================

With first lane lo and n lanes, the effective bucket is eb = {hash16[15:11], lo | (hash16[10:8] &
(n - 1))}, and its home lane is eb[2:0], which lies in the range. Every effective bucket belongs to
exactly one lane range of an image, so markers, loads and migration stay per bucket. The bucket
map entry of eb gives a lane. The job's lane is that lane if the range holds it, and the home lane
otherwise, which only happens after a swap to an image with another layout. The intake writes the
job's lane back into the entry.

The intake prepares a frame in steps while the flow table looks it up, one step per cycle from the
cycle in which the table takes the lookup: the valid groups, the lane mask, the effective bucket,
the bucket map read, the lane, and the queue. The lookup is requested from the second cycle of a
descriptor. Measured on four ports with a descriptor always waiting and one job per frame
(``rate_hit`` and ``rate_insert`` of 6.11), the dispatcher takes 12.05 cycles per frame when the
lookup hits and 16.07 when it inserts. Most of the gap between lookups is the frame end of the
previous frame in the engine (6.9).

Jobs wait in nine queues of 32 jobs in three DP16KD: one per lane and the side queue of a bucket
that is moving (section 6.8). Each queue has a write, a hand-off and an end pointer of 6 bits, and
a job's queue position is its write pointer. A position counts as outstanding while it lies
between the end and the write pointer. Jobs of one queue end in order because one lane serves a
queue and holds one job at a time. The bucket map entry also keeps the position of the bucket's
last job (the marker), which is what the victim drain and the migration fence wait for.

A lane gets its next job only after the flow table has processed the write-back, clear or abort of
its last one. The descriptor fields of a job are read from the bank that was active when the job
was created. All lanes share one job bus. ``job_valid`` is raised for one lane at a time and only
when that lane's ``job_ready`` was high, so a lane must keep ``job_ready`` high while it is idle.
The hand-off picks the lane from a registered vector of idle lanes with a job waiting, registered
again after the round robin, so it sees ``job_ready`` two cycles late.

6.6 Flow state service
~~~~~~~~~~~~~~~~~~~~~~

``fr_req`` and ``fw_req`` are levels that a lane holds until the acknowledge, a one-cycle pulse,
and drops afterwards. The read data (``fr_valid``, ``fr_slot``, ``fr_state``, ``fr_c0``,
``fr_c1``) is shared by the lanes and is valid with the lane's ``fr_ack``. The service takes one
request per cycle, round robin. A request is granted in one cycle and accesses the memory in the
next, two cycles before ``fr_ack`` for a read and one cycle before ``fw_ack`` for a write. A
write-back, clear or abort ends the job: the dispatcher counts it one cycle after ``fw_ack``. The
table below gives the write request of lane l, each field valid with ``fw_req``.

.. table:: Flow state write request

   ===============  =====  ================================================================
   Port             Bits   Function
   ===============  =====  ================================================================
   ``fw_req``       1      Write request, held until ``fw_ack``
   ``fw_dir``       1      Direction of the job
   ``fw_gslot``     1      Group slot of the job
   ``fw_slot``      6      Descriptor slot of the group version that wrote the state
   ``fw_state``     13     Saved state
   ``fw_c0``        14     Counter 0
   ``fw_c1``        14     Counter 1
   ``fw_block``     1      Drop verdict: set the blocked flag of the slot
   ``fw_abort``     1      End the job without a write (frame with an error)
   ``fw_clear``     1      End the job with a clear write (abandoned frame)
   ``fw_ack``       1      Out. Job ended, one cycle after the memory access
   ===============  =====  ================================================================

A clear write serves abandonment (Specification 7.6 and 9.6). It writes both group slots of the
job's direction, {dir, 0} and {dir, 1}, with valid, state, counters and slot field zero and with
the blocked flag set to the direction's blocked mark as read at the job's start, the OR of the two
flags. It goes to the victim copy when the job's entry is there, as a write-back does. Because the
mark comes from the job's read, a lane must have its ``fr_ack`` before it asks for a clear write,
and ``fw_clear`` is never set together with ``fw_abort`` (an abort wins). The flags of a read are
kept one cycle after ``fr_ack``, and a write of the same lane reaches the memory two cycles after
``fr_ack`` at the earliest. The next frame of the direction reads fresh slots and starts from the
group's ``start`` state, unless the mark blocks it.

6.7 Descriptor banks and swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptors (two DP16KD), GROUPSEL words (distributed RAM) and PORTCLS entries (registers) are
written to the shadow bank. ``swap_req`` makes the swap pending, and it takes effect between two
descriptors once no job of the previous epoch remains: the banks change roles, the epoch counter
advances and the shadow PORTCLS entries are copied to the active ones. ``swap_busy`` is high while
a swap is pending or jobs of the previous epoch remain (``old_epoch_jobs``). A job that ends in the
cycle of the swap is counted among the previous epoch's jobs and counted down when it ends. The
host must write the shadow bank only while ``swap_busy`` is low, and must write every descriptor,
GROUPSEL word and PORTCLS entry of the new image, because after a swap the shadow descriptors and
GROUPSEL words are those of the old image.

The active PORTCLS entries are passed to the four port front ends on ``pc_table``. Entry e is held
in bits 22e+21:22e as {valid, UDP, class[3:0], port[15:0]}. A frame's class is looked up when its
header is parsed, so a frame parsed just before a swap and dispatched after it carries the old
class with the new descriptors.

6.8 Bucket map and migration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bucket map holds one lane for each of the 256 effective buckets. After reset bucket b maps to
its home lane, b mod 8. A lane's backlog is the payload bytes of its jobs that are queued or
running. A bucket's load is the payload bytes of the jobs created for it in the current window of
``MIG_WINDOW`` cycles. Each lane also keeps the lane range of the last job queued on it (0xff after
reset).

A move stays inside a lane range. When migration is enabled (CONTROL bit 5), the dispatcher finds
the lane with the highest backlog every 8 cycles, and the lane with the lowest backlog among the
other lanes of that lane's range. When the same lane stays above ``MIG_HIGH`` for ``MIG_HOLD``
cycles, one pass over the bucket map picks the heaviest bucket of that lane whose home lane lies in
the range, that is not cooling down and whose load is above zero and below the target's margin
(``MIG_HIGH`` minus the target's backlog). A bucket at or above the margin is never moved. The move
takes place between two descriptors, and the bucket then cools down for ``MIG_COOL`` cycles. Eight
buckets can be in cool-down at once, and a ninth move waits. A new move starts only when the
previous one is complete: its fence is open and every job of the side queue has ended.

The move is fenced. The bucket's marker becomes the fence, and new jobs of the bucket go to the
side queue. A marker whose job has already ended opens the fence two cycles later. The side queue
belongs to the new lane, which serves its own queue meanwhile and takes side jobs only after the
old lane has ended the marker job. New jobs of the bucket keep going to the side queue until it is
empty, unless the new lane is outside the frame's lane range. The side queue gets priority over the
lane's own queue once it is open.

6.9 Engine schedule
~~~~~~~~~~~~~~~~~~~

Port A of the entry memory belongs to the lookup engine and port B to the lane service. The engine
performs one operation at a time. The table below gives the cycles of a lookup, counted from the
cycle in which the engine takes the request and sets the lock of the set.

.. table:: Lookup schedule

   =====  ========================================================================================
   Cycle  Action
   =====  ========================================================================================
   0      Request taken, set locked (the lock is seen from cycle 1)
   1-4    Ways 0 to 3 read on port A
   2-5    Valid bit, generation, signature, blocked flags and bucket of each way registered
   3-6    Signature compare and blocked mark of each way registered
   5      Replacement way chosen (way 3's valid bit from the read data)
   6      Replacement way read, its bucket's marker requested, a free victim registered
   7      Hit: header written, result reported, lock released. Miss: previous occupant copied
          into the free victim, marker registered
   8      Queue pointers of the marker's queue registered, live victim of the way registered
   9      Drain test and retry decision registered, lanes that hold jobs of the entry registered
   10     Insert written and victim taken, or retry, result reported
   11     Lock released
   =====  ========================================================================================

A lane request is granted only while its set is unlocked and is dropped in its access cycle when
the set was locked meanwhile, so the lane service never touches a locked set. After releasing a
lock the engine idles for one cycle, so a lane granted in that cycle reaches the memory before the
next lock. A good frame end takes three cycles (select, read the LRU ranks and register the pending
frame's record, commit) and needs no lock, because freeing writes only the header byte. A bad
frame end of an insert locks the set and restores the victim in the next cycle. The ageing sweep
takes three cycles (read, compare, free).

Several decisions are registered one or more cycles before they are used, so that no path from a
block RAM output or a wide compare reaches its registers in one cycle. Each rests on a condition
that the unit testbench asserts in every cycle of every case. The table below lists them.

.. table:: Registered decisions and their assertions

   ==================================  ===============================================================
   Decision                            Condition asserted
   ==================================  ===============================================================
   Effective bucket and queue room of  The bucket is known by stage 7, the room by stage 9 and the
   the intake                          queue's fill at ``lk_done``
   Intake's bucket read                Never in the cycle of an eviction marker read
   Intake's queue write pointer        Equal to the queue's pointer in every cycle of I_JOBS
   Set test of a lookup                Never shows a set free that is busy when the lookup is taken
   Hand-off from registered vectors    A committed job comes from a non-empty queue to an idle lane
   Free victim (stage 6)               Still free in stage 7
   Lanes that hold jobs of an evicted  Unchanged in stage 10, and those of a restored victim in the
   or restored entry                   restore cycle
   Pending frame's record at E_FE      Unchanged in E_FE2 and the restore
   Victim pending flag                 A victim drains at least three cycles after it is taken
   Blocked flags of a read             No write of the lane in the cycle of its ``fr_ack``
   ==================================  ===============================================================

6.10 Checks by model
~~~~~~~~~~~~~~~~~~~~

Two Murphi models in ``formal/`` check the protocol. ``make -C formal model`` runs both with rumur
(C compiled with ``-O2 -mcx16``) and fails on any error or on a run longer than 300 s.
``make -C formal planted`` checks that each planted fault of the models is caught.

.. table:: Murphi models

   ==============  ==============================================  ===============================
   Model           Checks                                          Size
   ==============  ==============================================  ===============================
   migration.m     Ownership, data, order, fence marker            3 lanes, 3 connections in 2
                   outstanding, progress, unexpected messages      buckets, 4 jobs, queues of 3,
                                                                   cool-down, lanes as a
                                                                   symmetric scalarset
   flow_pipe.m     Table follows good frames, stale reads, port    1 set of 2 ways, 2 victims, 2
                   collisions, freed victim in use, quiescence     ports, 2 lanes, 3 connections,
                   reachable                                       3 frames of one job each
   ==============  ==============================================  ===============================

Ownership is stated exactly as follows: for every connection, at most one lane holds a job of it,
where a lane holds a job from its hand-off until the flow table has applied the job's write-back
or abort. Data requires that every read returns the state written by the last good job of the
same connection and entry incarnation in dispatch order, or a fresh slot after an insert.

``flow_pipe.m`` is cut to two ways, two victims and three frames. With four frames it explores
110 M states in 334 s without its liveness check. It leaves out migration, which
``migration.m`` covers, ageing, which frees entries like FIN does, and the blocked flags. The
migration model leaves out evictions, the victim buffer and frame timing, which ``flow_pipe.m``
covers. From a clean build ``make -C formal model`` takes 4 min 38 s on the project's 15-core
machine: ``migration.m`` explores 72 M states in 137 s and ``flow_pipe.m`` 2.9 M states in
130 s, most of it in its liveness check.

The models forced the following decisions, each now covered by a directed test in
``tb/unit/flow/``:

.. table:: Decisions forced by the models

   ===========================================  =========================================  ==========
   Counterexample                               Decision                                   Test
   ===========================================  =========================================  ==========
   A job is handed out with the index of a      A job whose entry is a rollback copy       rollback
   rollback copy, a bad frame end restores      waits for the settling frame end
   the entry and frees the victim under it
   An insert into a free way whose older        An insert waits while a victim of its      generation
   incarnation still drains reuses its          way is live
   generation bit
   With three lanes, side-queue jobs of two     A move waits until every side-queue        migration
   moves end out of order and release a         job has ended
   fence early
   A retrying lookup relocks the set in every   The engine idles one cycle after each      none
   free cycle, so a granted lane request is     unlock
   always dropped and its victim never drains
   The ownership property fails if it counts    Ownership ends when the table applies the  migration
   the acknowledge to the lane                  write-back
   ===========================================  =========================================  ==========

The idle cycle after an unlock has no unit test of its own, because the dispatcher's intake
already leaves at least two free cycles between two lookups. The model also showed that the
hand-off would not need the set lock, because no lane becomes idle while its set is locked. The
check is kept because it is cheap.

The models describe the protocol at the level of ways, victims, queues and frame ends, not the
stage numbers of the engine, and they were not changed for the lane masks, the clear write or the
registered decisions of 6.9. They do not cover the following, which the unit testbench does:
lane ranges and effective buckets (every job of a connection still goes to one bucket and one
queue), the clear write (an abandoned job writes fresh slots instead of its state), and queue
capacity. The models' queues never fill, so they cannot show the deadlock of a full queue whose
head job waits for the rollback copy of the insert that waits for room. The unit testbench found
it (case ``partial`` with seeds 3 and 4 stops), and an insert now waits for room (6.2).

6.11 Unit testbench
~~~~~~~~~~~~~~~~~~~

``tb/unit/flow/run.sh`` runs the cases below in Icarus Verilog, side by side, with seeds 1 and 2
unless the case names its own. ``gen.py`` writes the stimulus, ``tb_flow.v`` drives four
descriptor and frame-end streams and eight lane models, and ``check.py`` replays the log against a
reference table that applies good frames in dispatch order. It checks every read against the
reference, the job count, group, descriptor fields and entry of each frame, the lane of every job
against the frame's lane mask, ownership and order per connection, the end of every job, the
bucket of every eviction marker against the effective bucket of the evicted connection's last
insert or hit with a group, the range of every move, the state after the last swap and the
scenarios that each directed case must reach. A clear write empties both slots of the direction in
the reference and keeps the direction's mark, and a drop verdict counts for a lookup only if its
write-back came before the lookup's ``lk_done``. The simulation model of the entry memory reports
any cycle in which one port writes a block at an address that the other port accesses, and the
testbench asserts the conditions of 6.9.

A lane model ends an abandoned job without a walk with its clear write in the cycle after
``fr_ack``, as a lane does that finds the abandonment at the hand-off, and any other abandoned job
after its walk.

.. table:: Unit test cases

   ============  ================================================================================
   Case          Content
   ============  ================================================================================
   r7            Five connections in one set in turn, then a bad frame of a sixth connection into
                 the full set, which must evict nothing, then an eviction with a job still queued
   rollback      Eviction of an entry with a queued job by a bad frame, so the job meets the
                 rollback copy, then a restore while a lane walks a job of the entry
   generation    FIN, re-insert and insert into a way whose older incarnation still drains
   block         Drop verdict, blocked direction, other direction, FIN and a fresh entry
   swap          Swap with jobs in flight, then a second swap that must wait for the old epoch
   swaps         24 swaps under traffic of short jobs, so that jobs end in the cycle of a swap
   random        48 connections in 6 sets, 800 frames, 10% bad frames, FIN, uninspected frames
   dense         12 connections in 2 sets, 700 frames with short walks
   migration     One slow lane with twelve busy buckets, migration enabled
   partial       Layouts {0,1}{2,3}, {0,1}{2}{3}, {0}{1}{2}{3} and an unlisted mask in turn, 36
                 connections per layout in 8 sets, a slow lane with twelve busy buckets of its
                 range, bad frames, FIN, drop verdicts and abandoned jobs. A class whose g0 is
                 written invalid takes the mask of g1. Seeds 1, 3 and 4
   clear         Both slots of a direction cleared, a mark kept by a clear dispatched before the
                 drop verdict, a clear to the victim copy of an entry that a bad frame end restores
   room          An insert whose lane queue is full and holds a job of the entry it evicts
   full          Eight victims that drain behind a long job, a ninth eviction that finds the buffer
                 full, then the jobs of the evicted entries on their victims
   rate_hit      Four ports with a descriptor always waiting, hits, one job per frame: at most
                 12.5 cycles per frame
   rate_insert   The same with a new connection in a fresh set per frame: at most 16.5 cycles
   ============  ================================================================================

``tb/unit/flow/planted.py`` runs cases on copies of the RTL with 31 planted faults, among them one
for each check and assertion above. A move that starts while side-queue jobs still run is not
caught, because load-driven migration never produces the three overlapping moves it needs, and
only ``migration.m`` covers it.

.. table:: Unit test cases

   ==========  ==================================================================================
   Case        Content
   ==========  ==================================================================================
   r7          Five connections in one set in turn, then a bad frame of a sixth connection into
               the full set, which must evict nothing, then an eviction with a job still queued
   rollback    Eviction of an entry with a queued job by a bad frame, so the job meets the
               rollback copy, then a restore while a lane walks a job of the entry
   generation  FIN, re-insert and insert into a way whose older incarnation still drains
   block       Drop verdict, blocked direction, other direction, FIN and a fresh entry
   swap        Swap with jobs in flight, then a second swap that must wait for the old epoch
   random      48 connections in 6 sets, 800 frames, 10% bad frames, FIN, uninspected frames
   dense       12 connections in 2 sets, 700 frames with short walks
   migration   One slow lane with twelve busy buckets, migration enabled
   ==========  ==================================================================================

6.12 Known issues
~~~~~~~~~~~~~~~~~

* The flow unit takes 8,136 LUT4, 433 carry cells, 152 distributed RAM blocks and 5,187 flip-flops
  (10,212 logic cells placed) against the 3,000 LUTs of the budget, mostly in the victim buffer,
  the PORTCLS banks, the per-lane records and the marker tests.
* It takes 22 DP16KD against the 16 of the budget: the entry memory 16, the job queues 3, the
  descriptor banks 2 and the bucket map 1.
* Out of context (nextpnr-ecp5 ``--out-of-context --placer static``, ``tb/unit/flow/ooc.sh``) it
  reaches 136.9, 125.6 and 126.6 MHz on seeds 1 to 3 against the 120 MHz target, and 121 to
  137 MHz on seeds 1 to 6 over the last runs. The full device has not been placed and routed with
  this version (run record ``runs/flow-ooc-2026-12-20.md``).
* An insert takes 16.07 cycles per frame, so four ports of minimum-size frames that all open new
  connections (5.95 M frames/s) are dispatched at 5.6 M frames/s, and the stores absorb the rest.
  Hits take 12.05 cycles (7.5 M frames/s).
* A swap to an image with a different layout, which a live update never makes, can leave jobs of
  one connection on two lanes for a moment: jobs made under the old layout still run on the old
  lane while new frames go to the lane of the new effective bucket.
* After such a swap an entry's bucket field follows its first hit under the new layout, so the
  victim of an entry evicted while jobs of the old layout are still queued can drain before they
  end.
* A lane keeps the range of its last job until it takes a job under the new layout, so a move
  right after a layout swap can use the old range.
* A clear write takes the direction's blocked mark from the job's read, so a lane must read the
  entry before it clears it. The lanes always do (Specification 10).
* A bucket's load carries a one-bit window tag, so a bucket without jobs for an even number of
  windows shows its old load until it gets a job. A move of such a bucket is harmless but wasted.
* Entries age out in the hardware and not in the reference model.
* The unit testbench does not catch a move that starts while side-queue jobs still run. The
  migration model does.
* The Murphi models do not cover lane ranges, the clear write or queue capacity (6.10).
