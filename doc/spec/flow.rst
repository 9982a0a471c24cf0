The dispatcher takes the frame descriptors of the four ports in turn, looks each inspected frame's
connection up in the flow table, creates one job per selected group and queues the jobs on the
lane that owns the connection's effective bucket, which lies in the lanes that hold the frame's
groups. The flow table holds 1,024 connections in 256 sets of four ways. Lanes read a connection's
saved state when a job starts and write it back when the job ends on a good frame. Module
``dispatcher`` contains the flow table (module ``flow_table``) and is the only instance that
``variant_core`` needs.

Every inspected frame (``fd_inspect`` = 1) is looked up and, on a miss, inserted, whether or not
its class selects a group. Uninspected frames never touch the table. The table contents therefore
depend only on the order of good inspected frames within each set, which is the order that the
reference model uses (9.2).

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
   224:218    age         Time stamp of the last good frame end (6.4)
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
entry is freed or ages out. An entry with a blocked flag is replaced only when every way of its set
holds one, and its marks then move to the set's spill word (6.4). A slot may therefore hold a
blocked flag with its valid bit clear.

6.2 Lookup and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

The set index is hash16[7:0] of the descriptor's signature. The lookup engine locks the set, reads
the four ways and compares the signatures of the valid ways that are not stale (6.4). On a hit the
bucket field is written with the frame's effective bucket (6.5) when the frame selects a valid
group. On a miss the replacement way is the lowest free way, that is a way that is invalid or stale.
Otherwise it is the way of lowest LRU rank among the ways without a blocked flag, and the way of LRU
rank 0 when all four hold one. The new entry is written with all slots invalid, the generation of
the previous occupant inverted and the frame's effective bucket. Its blocked flags are those of the
set's spill word when the word holds the connection's key (6.4), and clear otherwise. A frame that
selects no group has the effective bucket of lane mask 0xff. The bucket of an evicted or freed
entry, which the victim drain uses, is {hash16[15:11] of the stored signature, bucket field}.

A frame is pending from its lookup until its frame end (``fe``) is processed. When the frame end
is in and good when the lookup is taken (``lk_end``), the flow table processes it in the cycle
after the lookup's unlock, and the dispatcher does not pass it on (6.9). A port has at most
one pending frame, because the dispatcher does not pick a port's next frame while its previous
frame is pending. The following rules keep the table equal to the order of good frames:

* Frames of one set take the table one after another, in the order in which the dispatcher took
  their descriptors, and each frame's lookup waits until the frame end of the one before it has
  been processed. The dispatcher takes at most one descriptor a cycle, the lowest port first, and
  gives each inspected frame the next ticket of its set. It requests a frame's lookup only when
  the set serves that ticket, that is when every earlier frame of the set has ended (6.5). The
  flow table still retries a lookup whose set holds another port's pending frame, which this
  order never lets happen.
* An insertion is tentative. The previous occupant is copied to the victim buffer first
  (section 6.3), and a bad frame end writes it back, or frees the way when it was free before.
* A lookup, hit or miss, is retried when the lane queue of the frame lacks room for all of the
  frame's jobs (6.5), so the jobs follow the lookup at once. The frame then waits at the head of
  its descriptor queue until the lane queue shows room. An insert must never wait for room
  after its lookup, because its frame end, which settles the rollback copy, comes only after its
  jobs are queued, and the head job of a full queue can be a job of the evicted entry that waits
  for that copy.
* The LRU ranks (2 bits per way, 256 x 8 bits in distributed RAM) change only at a good frame
  end, which moves the frame's way to rank 3.

Because of the first rule, the frames that touch one set are dispatched and committed in the
order in which their descriptors were taken. A frame whose descriptor completes while an earlier
frame of its set is pending waits in its port's queue, and the port goes on receiving meanwhile.
A frame whose lookup found its direction blocked, in the entry or in the spill word of an insert,
gets no job (``dj_blocked``), but it is still a pending frame and touches the LRU ranks when good.
The blocked test uses the flag as it stands at the lookup. A frame dispatched before an earlier
frame's drop verdict was written is walked, so which frames are dropped as blocked depends on lane
timing, and the frame event records report it.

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

6.4 Freeing, ageing and blocked keys
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A good frame with ``fd_finrst`` set frees its entry when its frame end is processed, after its
own jobs were created. The slot columns stay untouched for the jobs still running. The next
frame of the connection misses and starts fresh.

Every other good frame end writes the current time stamp into the entry's age field. The stamp
counts units of 2^u core cycles in seven bits, and the FLOW_AGE register sets the unit exponent u
and the limit n (Interface, section 3). A lookup treats an entry whose stamp lies n units or more
behind the current stamp as stale, that is as free, so an entry idle for n units or more since its
last good frame is always dropped and one idle for less than n - 1 units is always kept. A frame
with a bad FCS leaves the stamp, and a stale entry keeps its slot columns for the jobs still
running, as a freed one does. The table below gives the settings.

.. table:: Ageing settings

   =========  ==============  ========  ==========  ====================================
   Setting    Field           Range     Reset       At reset and 90 MHz
   =========  ==============  ========  ==========  ====================================
   Unit u     FLOW_AGE 4:0    10 to 31  25          2^25 cycles, 373 ms
   Limit n    FLOW_AGE 14:8   1 to 64   64          Idle entries freed after 23.5 to 23.9 s
   =========  ==============  ========  ==========  ====================================

The ageing sweep reads one entry header every 2^(u-5) cycles while the engine is otherwise idle and
frees a stale entry, so it visits the whole table within 32 units. A stamp therefore never falls
128 units behind and wraps back into the window of fresh stamps, which is why n is at most 64. The
lookup needs the sweep for no other purpose, because it tests the stamps itself.

A blocked connection keeps its mark while its set has a way without a blocked flag, because the
replacement avoids blocked ways (6.2). When all four ways are blocked, a new connection evicts the
least recently used one, and its marks go to the set's spill word. The 256 spill words, one per
set, are held in one DP16KD. A word holds the two direction marks and signature bits 31:0 and
41:40 of the last blocked connection evicted from the set, and both marks clear mean empty. The
words are written as follows:

* The good frame end of an insert writes the marks and key of the evicted entry, taken from its
  victim copy, when the entry was valid and a flag is set.
* A drop verdict that sets a new mark in a victim in the drain state writes the victim's marks and
  key, because the connection left the table before its verdict.
* The good frame end of an insert that took the word's marks clears it, unless it writes a new
  key.

An insert whose signature bits match the word of its set takes the marks into the flags of slots
{0, 0} and {1, 0}, and its direction's mark blocks the frame. Ageing and a FIN or RST drop a
connection's mark with its entry. A set keeps the marks of five blocked connections, four in its
ways and one in its spill word, and the next new connection of the set then evicts the oldest
mark. With B blocked connections spread over the sets by the hash, a set holds five of them with
the Poisson probability of mean B / 256, so 128 blocked connections at once leave 0.04 sets
expected at five, and 256 leave 0.9. A source that aims connections at one set can push marks out,
and a set with three blocked ways leaves one way to all other connections of the set. The spill
word compares 34 signature bits, so a connection of the same set takes another connection's mark
with a probability of 2^-34 per insert while the word is set.

6.5 Jobs and hand-off
~~~~~~~~~~~~~~~~~~~~~

The dispatcher takes a port's descriptor (``fd_ready``) into the port's queue of 32 frames, one
descriptor a cycle over all ports and the lowest port first, so a descriptor offered alone is
taken in the cycle after it is offered and any descriptor within 4 cycles. While the queue is full
the descriptor waits, and so does the front end at the frame end (3.1). Section 8.8 gives when
that can happen. A frame leaves its queue with its dispatch record, and only
the head of a queue is picked, so the dispatch records of a port keep frame order. The queue
entry holds the descriptor without its frame number, which the queue counts, and without the
hash, which follows from the signature.

An inspected frame draws the next ticket of its set from a table of 256 counters when it is
taken. A second table holds the ticket that each set serves, and advances it when the flow table
drops the set's pending record. A head is ready when it is uninspected, or when its set serves
its ticket and its port has no frame pending. The served ticket is compared with the heads when
it advances, and a probe that visits one port a cycle compares it with a head that came up
later. Both tables hold 8-bit tickets in distributed RAM, more than the 132 frames that can be
queued or pending at once. Section 8.8 derives the queue depth. The table below gives the sizes.

.. table:: Descriptor queues and set order

   ==========================  ================  ==========================================
   Memory                      Words x bits      Content
   ==========================  ================  ==========================================
   Descriptor queue, per port  32 x 135          Start, inspect, offset, length, signature,
                                                 class, direction, FIN or RST, time stamp
   Queued tickets, per port    32 x 8            Written a cycle after the take
   Next ticket                 256 x 8           Per set, read at a take, advanced a cycle
                                                 later
   Served ticket               256 x 8           Per set, advanced at a pending frame's end
   Frame end error bits        4 x 32 x 1        Frame ends held until their lookup results
   ==========================  ================  ==========================================

The queues and queued tickets take 288 TRELLIS_DPR16X4 and 572 LUT4 that select between the two
halves of each 32-word queue. Four DP16KD of 512 x 36 written at the take could hold the four
queues instead, but their registered read would add a prep step, and the set, inspect and ticket
fields of the heads would still need distributed copies.

The head of a queue may also be picked early, while it is not ready, when the frame before it in
its set is in the back stage, did not retry and has its frame end in (``next_match``,
registered). Its prep steps then run while that frame's lookup and frame end finish, and its
lookup is requested once its set serves its ticket and its port has no frame pending
(``prep_go``, registered from the same terms as the head's ready flag). The prep steps read no
table state that the frame before changes. When the frame before retries, it keeps the ticket,
so the early frame goes back to its queue, also when it is picked in the retry cycle. A frame
whose earlier frame of the set is pending without its frame end is not picked early, so a long
pending frame never holds the prep stage.
The intake takes the ready heads round robin. For an inspected frame it reads the class and
direction's GROUPSEL word and the descriptor valid bits of the active bank. A frame gets a job for
g0 (``job_gslot`` 0) and one for g1 (``job_gslot`` 1) when the word selects the group and its
descriptor is valid, and none when its direction is blocked. The g0 job is queued first, so its
alert records come before those of the g1 job. The dispatch record (``dj_valid``) is
sent in the cycle after the last job is queued. An uninspected frame gets its record two cycles
after the intake takes it.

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

The intake has two stages, so that the next frame is prepared while the flow table looks up the
current one and its jobs are written. The table below gives their steps, one per cycle.

.. table:: Intake stages

   =====  =======  ==============================================================================
   Stage  Step     Action
   =====  =======  ==============================================================================
   Prep   0        Ready head picked, or the set's next head picked early
          1        GROUPSEL word and valid bits read
          2        Valid groups and the first valid group registered
          3        Lane mask read
          4        Lane range and effective bucket registered, lookup requested from the next
                   cycle once the set serves the frame's ticket
   Back   take     Lookup taken by the flow table (lookup stage 0), frame moved from the prep
                   stage
          1 to 4   Bucket map entry read, its lane, the job's lane and the queue registered
          5 to 6   Queue fill and write pointer, then room for the frame's jobs, registered
          lk_done  Result registered, jobs written one per cycle from the next cycle, the bucket
                   map entry with the first job and the dispatch record with the last
   =====  =======  ==============================================================================

The lookup is requested only while the back stage is empty. The jobs of the frame before and its
bucket map write are then complete before the next lookup reads a marker (stage 6) or the intake
reads a bucket, so markers, loads, queue fills and write pointers need no bypass. A retried lookup
returns the frame to the head of its queue, and the intake takes the other ports' frames first. A
later frame of the same port cannot overtake it, because only the head of a queue is picked.
Swaps and migration moves take place only while both stages are empty and no lookup is in the
engine, and no frame enters the prep stage while one of them waits.

The flow table retries a lookup in stage 7 when the queue of the frame lacks room for one job of
each group that the frame selects (``lk_room``), so the back stage never waits for a lane, and
frames whose lanes have room are dispatched while another lane's queue stays full. The room is
taken from registers, and the test is safe for the following reasons:

* The fill is read from the queue pointers in stage 5 and the room is registered in stage 6.
  Only the back stage adds jobs to a queue, and it holds the frame from the take to its last
  job, so the fill can only fall between the reading and the job writes.
* The queue is chosen in stage 4. A move or a swap takes place only with both stages empty, so
  the bucket map and the bucket of the side queue stay unchanged until the jobs are written. A
  fence that opens meanwhile leaves the frame on the side queue whose room was tested, which is
  the order that 6.8 gives.
* A retried frame keeps its ticket, and its set serves no later ticket until the frame has
  ended, so no frame of its set overtakes it. The next attempt reads the bucket map, the queue
  and the room again, so a move or a swap that takes place between two attempts is followed,
  and after a move of its bucket the frame goes to the side queue.

In simulation the dispatcher stops the run when a job is written into a full queue.

A retried frame returns to the head of its queue and waits there until its lane queue shows room
for its jobs (``wait_room``), so a full lane does not keep the engine busy with retries, and its
set stays open to the lanes meanwhile. One port a cycle, the fill of the queue that a waiting head
needs is compared with its jobs over three registered steps, and the head is let go once they
fit, one head at a time. The test is only a hint, because the flow table tests the room again at
the lookup. Heads of several ports that wait for one queue are let go first the port with the
most frames in its descriptor queue and among equals the one that began to wait first. A frame of another port that finds a head
waiting for its queue is retried as well, unless its own head was let go, so the room that a
full lane frees goes to the waiting heads in that order. The ports that share a full lane
therefore dispatch alike and their descriptor queues fill alike, and each sheds frames by
abandonment (7.6) instead of one port alone. The frames of the waiting ports stay in their
descriptor queues until the lane has room or a move takes their bucket (6.8), while the other
lanes' frames are dispatched.

A frame end that did not come with its lookup reaches the flow table in the cycle after the
frame's lookup result (``lk_done``), and for an uninspected frame in the cycle after its prep step
1. The dispatcher holds the frame ends
that come earlier, up to 32 per port, because the flow table would lose the frame end of a frame
that it has not looked up. A FIN frame can therefore free its entry before its jobs are queued.
No lookup sees the difference, because the next lookup waits for the empty back stage, and a job
refers to its entry by index and generation. A port's frame ends come in frame order, so only
their error bits are kept.

The lookup engine then sets the rate. A hit occupies it for 9 cycles (the take, stages 1 to 7 and
the cycle after the unlock) and an insert for 12. The frame end of a frame whose end was in at its
take is committed in the cycle after the unlock, which the engine leaves free of lookups anyway,
so such a frame takes 9 cycles when it hits and 12 when it inserts. A frame end that comes after
the lookup adds 3 cycles, the first of which can be the cycle after an unlock (6.9). Four ports of
minimum-size frames bring a frame every 15.1 cycles.

Frames of one set also wait for the frame end of the frame before. The table below gives the
cycles from one lookup of a set to the next when the frame ends are already in at the takes and
the next frame waits early in prep. A hit therefore takes 10 cycles and an insert 13, or more
when it retries (6.3). A frame whose end comes after its lookup adds the result to the back
stage, the frame end to the flow table and its select and read, 4 cycles more.

.. table:: Cycles between two lookups of one set

   ================================================================  =====  ======
   Step                                                              Hit    Insert
   ================================================================  =====  ======
   Take and lookup stages                                            8      11
   Commit of the frame end in the cycle after the unlock (6.9)       1      1
   Served ticket and ``prep_go``, set test registered (``busy_q``)   1      1
   ================================================================  =====  ======

Section 6.12 gives the rates measured in the unit testbench.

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

The hand-off takes one job at a time in five steps: the lane pick, the job record's address, its
read, the resolution against the victim buffer (6.3), and the commit, which raises ``job_valid`` in
the next cycle. It picks from a registered vector of lanes whose last job has ended and whose queue
holds a job, registered again after the round robin, and the commit waits for a registered copy of
the lane's ``job_ready``, which a lane raises in the cycle after ``fw_ack`` at the earliest. The lane
stays fixed from the job record's address to the commit, so the copy and the lane's flight flag are
registered for that lane alone, the flag from its next value. The copy ends the route from the lanes
at a flip-flop after the lane select and cannot be stale high, because ``job_ready`` falls only when
the lane takes a job and the lane is in flight from its commit on. While no lane is free, the
hand-off reads ahead the next job of a busy lane with a job waiting, a lane that asks for its
write-back first, and commits it in the first cycle in which that lane is free. The job then reaches
the lane two cycles after the lane raises ``job_ready``, against seven cycles later without the
read-ahead. A job read ahead gives way to a free lane with a job waiting and to a lane that asks for
its write-back, unless its own lane asks too. A lane's queue empties only by a commit to that lane,
and the candidates for a read-ahead are three registers behind the lanes' state, so a read-ahead
never finds its queue empty.

6.6 Flow state service
~~~~~~~~~~~~~~~~~~~~~~

``fr_req`` and ``fw_req`` are levels that a lane holds until the acknowledge, a one-cycle pulse,
and drops afterwards. The dispatcher keeps its own copy of every request, so that the arbiter
starts from registers next to it and not from the lanes. A read request rises in the cycle after
the lane takes its job (``fr_rise``, that is ``job_valid`` and ``job_ready``). The copy of a
write request is the lane's ``fw_req`` registered once, cleared by the acknowledge, so it rises
a cycle after the lane's request and the write takes a lane one cycle more per job. A copy made
from the lane's raise term instead (``fw_rise``, the three raise outputs of 10.6 with the lane's
``fr_ack`` and ``al_ready``), one cycle earlier, took the lane's walk logic across the device:
the copy's net to the grant into ``pg_vic`` took 11.50 ns in the sensor image of commit 5a8ebc8
(seed 1), and the lane's job state through its walk-end logic, placed beside the arbiter, 11.63
ns in the inline image of commit 0342763 (seed 2). Both copies fall in the cycle after the
acknowledge. In simulation the dispatcher stops the run in any cycle in which a copy differs
from the lane's request, the write copy's first cycle excepted. The read data (``fr_valid``, ``fr_slot``, ``fr_state``, ``fr_c0``,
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
written to the shadow bank. ``swap_req`` makes the swap pending, and it takes effect at the next
dispatch position: the banks change roles, the epoch counter advances and the shadow PORTCLS
entries are copied to the active ones. ``swap_busy`` is high while a swap is pending or jobs of
the previous epoch remain (``old_epoch_jobs``), so SWAP and STATUS bit 0 read 1 until the last
job of the old epoch has ended, and a SWAP written meanwhile is ignored. A job that ends in the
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
its home lane, b mod 8. A job costs its payload bytes plus 48 (``JOB_COST``), both in lane
cycles. A lane's backlog is the cost of its jobs that are queued or running. Loads are counted in
windows of ``MIG_WINDOW`` cycles and held at 65,535 when they would pass it. A lane's load in a
window is the cost of the jobs queued on it, and a bucket's load the cost of the jobs created for
it. Lanes and buckets keep the load of the current window and of the window before, and the
larger of the two is their load in the rules below. A lane's weight is its backlog plus its load.
Each lane also keeps the lane range of the last job queued on it (0xff after reset).

A move stays inside a lane range. When migration is enabled (CONTROL bit 5), the dispatcher finds
the lane with the highest backlog every 8 cycles (the source), and the lane with the lowest weight
among the other lanes of the source's range (the target). A tie goes to the lower lane number.
When the same lane stays above ``MIG_HIGH`` for ``MIG_HOLD`` cycles and the target's weight is
below ``MIG_HIGH``, one pass over the bucket map picks the heaviest bucket of the source whose home
lane lies in the range, that is not cooling down and whose load is above zero and below the
margin. The margin is the smaller of ``MIG_HIGH`` minus the target's weight and the source's load
minus the target's load (zero when the target's load is the larger). A bucket at or above the
margin is never moved. The move takes place between two descriptors, and the bucket then cools
down for ``MIG_COOL`` cycles. The move adds the bucket's load to the target's load of the current
window, so a search that follows before the bucket's next frame sees the target with it. Eight
buckets can be in cool-down at once, and a ninth move waits. A new move starts only when the
previous one is complete: its fence is open and every job of the side queue has ended. The search
tests this when it starts, and the move tests it again when it takes place with the intake empty,
because a frame chooses its queue before its lookup and can write its jobs to the side queue after
a long lookup retry, when the search has already begun. The second test is registered. Only a job
written to the side queue or a new fence can make the queue busy again, and either clears the
registered result on the same edge, so the move is at most one cycle later and never early, which
a testbench assertion checks.

The move is fenced. The bucket's marker becomes the fence, and new jobs of the bucket go to the
side queue. A marker whose job has already ended opens the fence two cycles later. The side queue
belongs to the new lane, which serves its own queue meanwhile and takes side jobs only after the
old lane has ended the marker job. New jobs of the bucket keep going to the side queue until it is
empty, unless the new lane is outside the frame's lane range. The side queue gets priority over the
lane's own queue once it is open.

A lane walks one byte per cycle, so a payload byte counts one lane cycle. A job also takes cycles
beside its walk (10.8): its hand-off, the flow read, the first progress sample and the fetch
start, the end of the walk, the write-back and its acknowledge. At minimum size a job takes about
53 cycles from its hand-off to its end with 6 or 18 payload bytes (6.12), so 35 to 47 cycles are
fixed. The job cost takes the 47 cycles of the shortest job, rounded up to 48. A lane queue full
of 6-byte jobs, with one more running, then counts 33 x 54 = 1,782, where its payload alone is
198 bytes.

The reset values of the migration registers (7.10) follow from two cases at line rate, with one job
of 6 payload bytes (a cost of 54) for every minimum-size frame and one such frame every 60.5 cycles
on each port. A lane ends a job every 53 to 62 cycles. The table below gives the first case, in
which the connections of two ports share a home lane, another lane of the range is idle and the
others carry at most one connection each, counted in cycles from the first frame.

.. table:: Two connections of minimum-size frames on one lane, reset values

   ==================================================  ================  ===================
   Event                                               Lane ends a job   Lane ends a job
                                                       every 62 cycles   every 53 cycles
   ==================================================  ================  ===================
   Jobs outstanding grow by 2/60.5 - 1/62 or 1/53      0.0169 a cycle    0.0142 a cycle
   Backlog above MIG_HIGH (1,500) at 28 jobs           1,654             1,973
   Lane queue full at 33 jobs                          1,949             2,326
   Move, at most 1,250 cycles after the backlog        2,904             3,223
   passed MIG_HIGH
   Port queues full, growing by 1/60.5 - 1/124 or      3,840             4,581
   1/60.5 - 1/106 a cycle from the full lane queue
   ==================================================  ================  ===================

The 1,250 cycles of the move are the hold of 900 cycles, up to 13 cycles until a pass watches
the lane and 8 until a pass finds the hold done, about 300 cycles for the scan of the 256
buckets, and up to 20 cycles for the intake to empty. The bucket moves 936 to 1,357 cycles before
a port's descriptor queue fills. The target is the idle lane, of weight 0, because a lane with one
such connection queues 16 or 17 of its jobs in a 1,024-cycle window (864 to 918). A window holds
at most 17 jobs (918) of a bucket. The source queues 34 jobs a window (1,836) until its queue is
full, and then as many as its job ends let in, 16 to 19 (864 to 1,026), shared by the two buckets.
The margin is therefore at least 864 and lies above the bucket's load in both phases. The moved
bucket's frames then wait in the side queue until the old lane has ended the marker job, up to 33
jobs later. In the unit case ``lane_move`` the bucket moves 3,089 and 3,028 cycles after the first
frame with seeds 1 and 2, and a port's descriptor queue holds at most 11 frames.

When every other lane of the range carries one such connection, no bucket moves. The target then
weighs at least 864, so ``MIG_HIGH`` leaves at most 636 against a bucket load of 918 while the
source's queue fills, and the source's load leaves at most 1,026 - 864 = 162 against a bucket load
of about 430 or more once it is full. A lane that one connection fills is therefore never the
target while an idle lane is in the range, and never takes a second connection. With three
connections on one lane and idle lanes beside it, the second move goes to another idle lane.

The bound by the source's load makes every move lower the sum of the squared lane loads. A
bucket of load L that moves from a source of load S to a target of load T changes that sum by
2L(T + L - S), which is negative when L is below S - T. Under a steady load no sequence of moves
can therefore bring the bucket map back to an earlier state, and no bucket moves back and forth. A
connection alone on its lane never moves either, because its bucket's load equals the lane's.

In the second case every lane carries one connection of minimum-size frames. A lane with one
connection keeps up with it, and in the unit cases ``lane_full`` and ``lane_move`` such a lane
holds at most 2 jobs (108), so no lane comes near the 28 jobs held for 900 cycles that start a
search. A connection of full-size frames at line rate outruns its lane (Specification 8.3), but its
bucket never moves, because one full-size job (1,460 payload bytes, a cost of 1,508) already
reaches the margin of 1,500 on an idle target. Its frames come 1,107 cycles apart, so every two
consecutive 1,024-cycle windows hold at least one of them, and the bucket's load stays at 1,508 or
more while the connection runs.

6.9 Engine schedule
~~~~~~~~~~~~~~~~~~~

Port A of the entry memory belongs to the lookup engine and port B to the lane service. The engine
performs one operation at a time. The table below gives the cycles of a lookup, counted from the
cycle in which the engine takes the request.

.. table:: Lookup schedule

   =====  ========================================================================================
   Cycle  Action
   =====  ========================================================================================
   0      Request taken, lane writes to the set kept off from cycle 1
   1-4    Ways 0 to 3 read on port A
   2      Spill word of the set read
   2-5    Valid bit, stamp, generation, signature, blocked flags and bucket of each way
          registered
   3-6    Signature compare, stamp test and blocked mark of each way registered
   4      Spill word compared with the signature
   5      Replacement way chosen from the valid bits, blocked flags and LRU ranks (way 3's valid
          bit and flags from the read data)
   6      Replacement way read, its bucket's marker requested, a free victim registered, set
          locked (the lock is seen from cycle 7)
   7      No room for the frame's jobs: retry reported, lock released. Hit: bucket field
          written, result reported, lock released, and a frame end that came with the lookup
          committed in the next cycle. Miss: previous occupant copied into the free victim,
          marker registered, replacement way chosen again with the stamps
   8      Queue pointers of the marker's queue registered, live victim of the way registered,
          the two choices compared
   9      Drain test and retry decision registered, lanes that hold jobs of the entry registered
   10     Insert written, victim taken and lock released, or retry, result reported. A retry
          after differing choices frees the stale way of stage 7. A frame end that came with the
          lookup is committed in the next cycle
   =====  ========================================================================================

A lane read is granted only while its set is unlocked, and a lane write only while its set is
unlocked and its ways are not being read by the engine (cycles 1 to 4 and 6). Either is dropped in
its access cycle when that changed meanwhile, so the lane service never touches a locked set and
never writes a way in a cycle in which port A reads it. Lane reads go ahead during the way reads,
because both ports may read one address, and lane writes go ahead in cycle 5, which the full read
of the replacement way in cycle 6 then includes. A blocked flag written in cycle 5 is
therefore missed by the replacement choice and the blocked test of that lookup, as if the verdict
had come after it, and the copy of an evicted way holds it. The victim and lane
records that an insert changes in stage 10 are registered by the end of that stage, so a lane
granted in the next cycle sees them. After releasing a lock the engine takes no lookup for one
cycle, so a lane granted in that cycle reaches the memory before the next lock. A good frame end
takes three cycles (select, read the LRU ranks and register the pending frame's record, commit)
and needs no lock, because its commit writes only the header byte (stamp or free) and the spill
word. When the frame end came with the lookup, the lookup registers the record, the LRU ranks of
its stage 2 and the victim's drain in its last stage, and the commit follows in the cycle after
the unlock. The pending record is set with the result and cleared by that commit, so the
dispatcher serves the set's next ticket two cycles after the unlock. The victim of such an insert
goes from rollback to drain in the commit cycle, before a lane can reach it, so a verdict written
to it later is pushed to the spill word (6.4). Its pending flag is valid only two cycles after it
is taken, so a victim is never freed within two cycles of its take (``vic_young``). Lane accesses to the victim buffer are dropped in a commit that reads a victim copy or
clears a spill word. Its select cycle may be the cycle after an unlock. A lookup request goes
ahead of the frame ends that wait, which then start in the cycle after its unlock, so a frame end
never delays the lookup of another set. When the set test shows the requested set or port busy,
the frame ends go first, and the lookup retries only when none waits. A bad frame end of an
insert locks the set in its third cycle and restores the victim in the next one. The ageing sweep
takes three cycles (read, compare, free).

The grant computes the lock test of its access in two parts, the pick's match with the locks that
the engine holds or that a restore takes and the write pick's match with the set of the lookup request,
and registers their combination with the take of the lookup. Both parts are kept as separate nets
in synthesis, so the frame-end flags, which decide whether the engine takes the lookup, meet the
lane requests, which decide the pick, only in the last gate before the register.

The stamps are tested a stage after their read, like the signatures, so stage 5 treats a stale
way as valid. The two choices differ only when the way of stage 7 is stale, and then the lookup
frees that way and retries, and the next attempt finds it invalid. Since a stale way stays stale,
the retry changes no result, and it is rare, because the sweep frees stale entries.

Several decisions are registered one or more cycles before they are used, so that no path from a
block RAM output or a wide compare reaches its registers in one cycle. Each rests on a condition
that the unit testbench asserts in every cycle of every case. The table below lists them with the
intake's ordering rules of 6.5, which are asserted in the same way.

.. table:: Registered decisions, ordering rules and their assertions

   ==================================  ===============================================================
   Decision                            Condition asserted
   ==================================  ===============================================================
   Effective bucket and queue room of  The back stage holds the frame of the lookup in every cycle of
   the intake                          it, the room is known by stage 7 and the queue's fill at
                                       ``lk_done``, and no job is written into a full queue
   Bucket and marker reads             Never in one cycle, and never while an earlier frame's bucket
                                       map write is due (from its result to its first job)
   Intake's queue write pointer        Equal to the queue's pointer in every cycle of B_JOBS
   Swap and move                       No frame in the prep or back stage, no lookup in the engine
   Frame end to the flow table         Only for the port's pending frame or a frame without lookup
   Set order of a lookup               No lookup is asked while its set or its port has a pending
                                       frame, and frames of a set are looked up in the order of
                                       their takes, each after the end of the one before
   Descriptor queues                   No take into a full queue, no frame released to its frame end
                                       before the last released one's end, at most one pending frame
                                       ending a cycle
   Set test of a lookup                Never shows a set free that is busy when the lookup is taken
   Hand-off from registered vectors    A committed job comes from a non-empty queue to an idle lane
   Hand-off resolution                 A job is never committed from a resolution that saw its set
                                       locked
   Frame end with the lookup           In and good when the lookup is taken (``prep_end``, registered
                                       a cycle before)
   Lane writes during a lookup         No lane write to the set in cycles 1 to 4 and 6, no lane access
                                       while the set is locked
   Free victim (stage 6)               Still free in stage 7
   Lanes that hold jobs of an evicted  Unchanged in stage 10, and those of a restored victim in the
   or restored entry                   restore cycle
   Pending frame's record at E_FE      Unchanged in E_FE2 and the restore
   Victim pending flag                 A victim is freed at least three cycles after it is taken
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
                   reachable                                       3 frames of one job each, frame
                                                                   ends in or to come
   ==============  ==============================================  ===============================

Ownership is stated exactly as follows: for every connection, at most one lane holds a job of it,
where a lane holds a job from its hand-off until the flow table has applied the job's write-back
or abort. Data requires that every read returns the state written by the last good job of the
same connection and entry incarnation in dispatch order, or a fresh slot after an insert.

``flow_pipe.m`` follows the lookup of 6.9 in six stages after the take. Stage 1 reads way 0 and
stage 2 the last way, as engine stages 1 to 4 do. Stage 3 chooses the replacement way (engine
stage 5) and stage 4 reads it (engine stage 6). A hit gives its result and releases the set in
stage 5 (engine stage 7). A miss copies the chosen way in stage 5, and in stage 6 it writes the
insert, takes the victim and releases the set (engine stages 8 to 10). The model holds both locks
of the engine. Lane writes are kept off in the cycles in which port A reads, and every lane access
from stage 5 to the release and during a restore. A grant sees the locks of its own cycle and the
access those of the next cycle, and the hand-off resolution is held by the full lock alone.

The environment gives each descriptor a frame end that is already in and good, already in and bad,
or still to come. A frame whose end is in and good when its lookup is taken is committed in the
cycle after the result, and no frame end is passed on for it. The commit sets and clears the
pending record, moves the victim from rollback to drain or frees it, moves the LRU ranks and frees
the entry of a FIN frame. Every other frame ends through its pending record.

``flow_pipe.m`` is cut to two ways, two victims and three frames. A frame's fields are dropped
once no step reads them, that is after its frame end, its hand-off and the end of its job, which
alone takes the previous version of the model from 2.80 M to 0.28 M states without its liveness
check. With four frames it explores 20.8 M states in 614 s without its liveness check and finds
no error. It leaves out migration, which ``migration.m`` covers, ageing, which frees entries as
FIN does, the blocked flags with the spill words, the room wait of 6.5, because its queues have
no capacity, and the two cycles in which a victim drained by a commit with its lookup is not
freed, because its drain test reads the marker in the cycle in which the marker is taken. It
always replaces the least recently used valid way, where the hardware may pass over a blocked
way, and the unit case ``spill`` covers the replacement and the spill word instead. It locks the
set for a restore in the step that takes the frame end, where the engine locks it two cycles
later, so a lane access between the select and the restore appears in the model only for a lane
granted before the select. The migration model leaves out evictions, the victim buffer and frame
timing, which ``flow_pipe.m`` covers.

From a clean build of commit 7286980 of the model, ``make -C formal -k model`` with rumur limited to
three threads gave ``flow_pipe.m`` 673,493 states in 174 s at a load average of 17 to 21, most of
it in its liveness check. On three threads ``migration.m``, which is unchanged, did not finish
within its 300 s limit, so the target did not pass. With ``LIMIT=900`` it explored 72.2 M states
in 610 s. The run of ``make model`` for this version is in run record 2026-12-26-signoff-45df216.

Two copies of the model were also run without the liveness check. The first stops on any lane
write that reaches the set between the take and the release, and found none in 673,493 states. A
write granted in engine stage 5 reaches the memory in stage 6 and is dropped there, so lane writes
reach a set only in the take cycle and after the release, while lane reads use stages 1 to 6. In
the second copy the hand-off ignores the set lock, and it found no error in 631,099 states, so the
hand-off does not need the lock. The check is kept because it is cheap.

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

``flow_pipe.m`` lets the ports look a set up in any order, each lookup waiting while another
port's frame of the set is pending. The ticket order of 6.5 is one of these orders, so the model
was not changed for it, and the unit cases ``order`` and ``order_min`` check the order itself.

The idle cycle after an unlock has no unit test of its own. The intake requests lookups in that
cycle, and ``flow_pipe.m`` catches a lookup taken in it (planted bug 7): a lookup that retries for
a victim of its way is then taken again after every release, its write lock drops every lane
write granted in the cycle of the take, and the victim never drains. Planted bugs 8 to 12 let lane
writes through during the way reads, let lane accesses through in engine stages 7 to 10, commit a
bad frame end or one not yet in with its lookup, and free a committed insert's victim without its
drain test, and each is caught.

The models describe the protocol at the level of ways, victims, queues and frame ends, not the
stage numbers of the engine, and they were not changed for the lane masks, the clear write, the
registered decisions of 6.9, the intake stages, the early pick of 6.5, the lookup's priority over
frame ends or the hand-off's read-ahead. A frame's jobs are created with its lookup result in
``flow_pipe.m``. The intake stages keep that order against every other lookup, because the next
lookup waits for the empty back stage. The frame's own end can be processed before its jobs are
queued. A job of a bad insert that was restored meanwhile then resolves to the restored entry and
ends without a write-back, as it does when the restore comes after the job is queued, and a FIN
frame's freed entry is seen by no lookup before the jobs are queued. They do not cover the
following, which the unit testbench does:
lane ranges and effective buckets (every job of a connection still goes to one bucket and one
queue), the clear write (an abandoned job writes fresh slots instead of its state), and queue
capacity. The models' queues never fill, so they cannot show the deadlock of a full queue whose
head job waits for the rollback copy of the insert that waits for room. The unit testbench found
it (case ``partial`` with seeds 3 and 4 stopped), a lookup without room for its jobs is now
retried (6.2), and case ``room`` stops without that rule. A retry for room, hit or miss, is the
same stutter as the insert retries that ``flow_pipe.m`` contains: the set is locked, read and
released without a write, and the engine idles a cycle. ``migration.m`` creates a job of any
connection whose queue has room, in any order, which is what the retry lets the intake do, and
chooses its moves freely, so the job cost of the counts does not change it. Neither model was
changed.

6.11 Unit testbench
~~~~~~~~~~~~~~~~~~~

``tb/unit/flow/run.sh`` runs the cases below in Icarus Verilog, side by side (at most ``DYER_JOBS``
at once when it is set), with seeds 1 and 2 unless the case names its own. ``gen.py`` writes the
stimulus, ``tb_flow.v`` drives four descriptor and frame-end streams and eight lane models, and
``check.py`` replays the log against a reference table that applies good frames in dispatch order.
It checks every read against the reference, the job count, group, descriptor fields and entry of
each frame, the lane of every job against the frame's lane mask, ownership and order per connection,
the end of every job, the bucket of every eviction marker against the effective bucket of the
evicted connection's last insert or hit with a group, the range of every move, the state after the
last swap and the scenarios that each directed case must reach. A clear write empties both slots of
the direction in the reference and keeps the direction's mark, and a drop verdict counts for a
lookup only if its write-back came before the lookup's ``lk_done``. The reference replaces a way as
6.2 gives and keeps a spill word per set. An evicted connection's marks written before the
evicting lookup go to it with the insert, each later one when it is written, and an insert takes
the word as it stands at its lookup. The testbench holds
FLOW_AGE at its reset value, so no entry ages out in the unit cases. It also checks that the
dispatch records and the lookups of every port come in frame order, that the frames of each set are
looked up in the order of their descriptors' takes, each after the frame end of the one before, the
intake rate where a case sets a limit, and the cycles a front end waits for a take where a case
sets one. Where a case sets a margin, it also checks that the frames of each set are looked up in
the order of the wire, that is in the order of the cycles in which a port that never waits for a
take would offer their descriptors, the lower port first. Frames offered within 8 cycles of each
other may be looked up in either order, as in the reference model (9.2). The simulation model of
the entry memory reports any cycle in which one port writes a block at an address that the other
port accesses, and the testbench asserts the conditions of 6.9. It also asserts that the granted
fields are those of the lane that the round robin picks, that the registered set index of a lookup
equals the one formed from its signature, that the eviction marker request comes in stage 6 of a
lookup only, and that no prep step is set while prep holds no frame.

A lane model ends an abandoned job without a walk with its clear write in the cycle after
``fr_ack``, as a lane does that finds the abandonment at the hand-off, and any other abandoned job
after its walk.

.. table:: Unit test cases

   ================  ================================================================================
   Case              Content
   ================  ================================================================================
   r7                Five connections in one set in turn, then a bad frame of a sixth connection into
                     the full set, which must evict nothing, then an eviction with a job still queued
   rollback          Eviction of an entry with a queued job by a bad frame, so the job meets the
                     rollback copy, then a restore while a lane walks a job of the entry
   generation        FIN, re-insert and insert into a way whose older incarnation still drains
   block             Drop verdict, blocked direction, other direction, FIN and a fresh entry
   spill             A blocked entry kept while the set churns, a set of four blocked entries whose
                     oldest goes to the spill word and comes back blocked, and a drop verdict that
                     reaches a drained victim and then blocks the connection's next insert
   swap              Swap with jobs in flight, then a second swap that must wait for the old epoch
   swaps             24 swaps under traffic of short jobs, so that jobs end in the cycle of a swap
   random            48 connections in 6 sets, 800 frames, 10% bad frames, FIN, uninspected frames
   dense             12 connections in 2 sets, 700 frames with short walks
   migration         One slow lane with twelve busy buckets, migration enabled
   partial           Layouts {0,1}{2,3}, {0,1}{2}{3}, {0}{1}{2}{3} and an unlisted mask in turn, 36
                     connections per layout in 8 sets, a slow lane with twelve busy buckets of its
                     range, bad frames, FIN, drop verdicts and abandoned jobs. A class whose g0 is
                     written invalid takes the mask of g1. Seeds 1, 3 and 4
   clear             Both slots of a direction cleared, a mark kept by a clear dispatched before the
                     drop verdict, a clear to the victim copy of an entry that a bad frame end restores
   room              An insert of two jobs whose lane queue is full and holds a job of the entry it
                     evicts at its head, and keeps 31 jobs after the lane's long job ends
   full              Eight victims that drain behind a long job, a ninth eviction that finds the buffer
                     full, then the jobs of the evicted entries on their victims
   rate_hit          Four ports with a descriptor always waiting, hits, one job per frame, frame end
                     one cycle after the descriptor: at most 11.5 cycles per frame
   rate_insert       The same with a new connection in a fresh set per frame: at most 14.5 cycles
   line_hit          Minimum-size frames on four ports with a descriptor always waiting, 600 frames a
                     port on 32 connections. Ports 0 and 2 carry two jobs a frame and their frame end
                     8 cycles after the descriptor, ports 1 and 3 one job and 14 cycles, as the front
                     ends bring TCP and UDP frames. At most 15.1 cycles per frame. Seeds 1 and 2
   line_insert       The same with a new connection for every frame, so the table fills and evicts
   order             One connection's 1,454-byte frames back to back on port 0 (a frame end 1,008
                     cycles after the descriptor, one frame per 1,061 cycles) and its other direction
                     on port 1, a 114-byte frame every 243 cycles, with other sets on ports 2 and 3.
                     Every descriptor is taken within 4 cycles of its offer
   order_min         The same with minimum-size frames on port 1, one per 60.5 cycles, so up to 18
                     frames of port 1 wait at once in its queue. Every descriptor is taken within 4
                     cycles, and the set follows the order of the wire
   queue_full        Frames of port 0 pending for 6,000 cycles and minimum-size frames of port 1 in
                     the same set, so port 1's queue stays full and its descriptors wait
   set_line          Minimum-size frames at line rate on four ports, one connection a port, all in one
                     set, one job a frame. Every descriptor is taken within 4 cycles, and the set
                     follows the order of the wire. Seeds 1 and 2
   set_line3_insert  The same on three ports with a new connection for every frame
   set_line3_two     The same on three ports with hits and two jobs a frame
   set_line_two      The same on four ports with hits and two jobs a frame
   set_rate_hit      Four ports with a descriptor always waiting, one connection a port in one set,
                     one job a frame: at most 15.1 cycles per frame
   set_rate_insert   The same with a new connection for every frame: at most 15.1 cycles
   wire_order        Full-size frames of a connection back to back on port 0 and 18 minimum-size
                     frames of its other direction on port 1 that complete while the first is pending,
                     then an RST frame on port 1 that completes 13 cycles before port 0's next
                     descriptor and must be looked up first. Every descriptor is taken within 4 cycles
   lane_full         Minimum-size frames on four ports, one per 60.5 cycles a port and one job of
                     about 55 lane cycles a frame. The connections of ports 0 and 1 share lane 3,
                     which falls behind, and ports 2 and 3 have a lane each. Migration is off. Every
                     descriptor of ports 2 and 3 is taken within 60 cycles
   lane_move         The same with migration on at the reset values of 7.10. A bucket of lane 3
                     moves, no port's queue fills and every descriptor is taken within 60 cycles
   ================  ================================================================================

The rate is the time between the 5th and the 5th last dispatch record after the stimulus starts,
divided by the records between them. ``tb/unit/flow/planted.py`` runs cases on copies of the RTL
with 63 planted faults, among them one for each check and assertion above, and one that restores
the engine schedule of the run before, which fails the rate of ``line_insert``. A move that starts
while side-queue jobs still run is not caught, because load-driven migration never produces the
three overlapping moves it needs, and only ``migration.m`` covers it. Frame ends that go ahead of a lookup of
another set are no longer caught by a rate, because a frame end that comes with its lookup never
waits for the engine.

6.12 Known issues
~~~~~~~~~~~~~~~~~

* The flow unit takes 11,092 LUT4, 588 carry cells, 647 TRELLIS_DPR16X4 and 8,559 flip-flops with
  the registers of its out-of-context harness, against the 3,000 LUTs of the budget, mostly in the
  victim buffer, the PORTCLS banks, the per-lane records, the marker tests and the descriptor
  queues. The same synthesis of the queues of 16 frames without the early pick of 6.5 gives
  10,519 LUT4, 576 carry cells, 503 TRELLIS_DPR16X4 and 8,525 flip-flops, so the queues of 32
  and the early pick take 573 LUT4, 12 carry cells, 144 TRELLIS_DPR16X4 and 34 flip-flops.
* It takes 22 DP16KD against the 16 of the budget: the entry memory 16, the job queues 3, the
  bucket map 2 and the spill words 1 (out-of-context synthesis). The descriptor banks are held in
  distributed RAM. The bucket map's second block holds the loads of the window before (6.8), and
  the unit took 21 DP16KD without it.
* Out of context (nextpnr-ecp5 ``--out-of-context --placer static``, ``tb/unit/flow/ooc.sh``) the
  unit is placed in ``tb/unit/flow/ooc_flow_io.v``, which drives every input from a register and
  ends every output at one, so the lanes' request lines are timed through the round robin. On the
  RTL of commit b46fd01 (12,392 LUT4, 664 carry cells, 9,311 flip-flops, 22 DP16KD) it reaches
  124.97, 122.07 and 120.34 MHz on seeds 1 to 3 and 123.89, 119.30 and 119.59 MHz on seeds 4 to
  6. The write lock of 6.9 adds a term to every lane's eligibility, so the granted lane's fields
  (``grant_ref``, ``grant_k``, ``grant_vic`` and the lane) are selected by a priority tree over
  the eligible lanes, three levels deep, instead of an AND-OR of the one-hot pick. The cancel of
  a grant (``pg_locked``) takes the granted lane's set matches from the same tree and meets the
  unlock, the restore and the lookup taken only in its last gate. The set index of a lookup is
  registered in the dispatcher (``prep_set``), and the eviction marker request (``ev_req``) is
  registered from stage 5. The table below gives the worst path of each seed.

  .. table:: Worst paths out of context, ``tb/unit/flow/ooc.sh``, commit b46fd01

     ====  =========  ========================================================================
     Seed  Fmax MHz   Worst path
     ====  =========  ========================================================================
     1     124.97     A way's valid flag through the hit into the entry memory's port A
                      address, 8.00 ns
     2     122.07     The entry memory's read data into the replacement way, 8.19 ns
     3     120.34     A lane's copied read request through the grant tree into a victim's
                      live flag, 8.31 ns
     4     123.89     The same path as seed 3, 8.07 ns
     5     119.30     A lane's read busy flag through the round robin into its write busy
                      flag, 8.38 ns
     6     119.59     The port pick's frame through the held count into a queue's
                      ``dq_any``, 8.36 ns
     ====  =========  ========================================================================

  The harness does not model the distance from the lanes. The dispatcher therefore keeps its own
  copies of the lanes' flow requests (6.6), and the grant's ``pg_ref`` select stays in the grant
  cycle, because moving it into the access cycle lengthens the paths into the entry memory by as
  much.
* With the frame end committed with its lookup, hits take 10.04 cycles per frame and inserts
  13.06 (9.0 and 6.9 M frames/s at 90 MHz), so four ports of minimum-size frames (5.95 M
  frames/s, one every 15.1 cycles) are dispatched at line rate whether they hit or open new
  connections. Frames of one set take 10.02 cycles when they hit and 13.30 when they insert
  (``set_rate_hit`` and ``set_rate_insert``, 9.0 and 6.8 M frames/s), so one set keeps up with
  four ports of minimum-size frames that all open new connections, with 12% of the budget left.
  Some of those inserts retry while the victim of their way still drains (6.3). The table below
  gives the rates of the unit testbench (6.11) with the frame end passed on after the result, on
  the RTL of commit e7436cb, and with the frame end taken by the lookup.

  .. table:: Intake rate in cycles per frame

     ===================  ===============================================  =======  =========
     Case                 Frames                                           e7436cb  End taken
     ===================  ===============================================  =======  =========
     ``rate_hit``         One job, frame end 1 cycle after the descriptor  11.05    10.04
     ``rate_insert``      The same, a new connection per frame             14.06    13.06
     ``line_hit``         Minimum size, seed 1                             11.02    10.55
     ``line_hit``         Minimum size, seed 2                             11.07    10.58
     ``line_insert``      Minimum size, new connections, seed 1            14.04    13.51
     ``line_insert``      Minimum size, new connections, seed 2            14.05    13.52
     ``set_rate_hit``     One set, four ports, hits                        14.02    10.02
     ``set_rate_insert``  One set, four ports, new connections             18.04    13.30
     ===================  ===============================================  =======  =========

* ``min_size_long`` (6,000 minimum-size frames on four ports, not in CI) matches the model, with
  all 1,500 frames of every port received and no receive error. Its 32 connections put 17% of the
  jobs on lane 4 and 17% on lane 7 against 12.5% for an even spread, and at minimum size a lane
  job takes about 53 cycles from its hand-off to its end, so these two lanes run close to full.
  Before this change their queues filled, the intake waited for room in 7.7% of the cycles, and
  each port received 1,475 to 1,478 of its frames with 37 to 42 receive errors. With the
  read-ahead hand-off the two queues held 6 jobs at most, with four clock seeds. With the
  descriptor queues of 6.5 and the same clock seeds every frame is still received without error, but lane 4 ends its jobs 62.3 cycles apart on average against 61.9
  before, the same pace as lane 7, and 525 verdicts are late against 106, each counted and
  released by the fail-open policy (302 against 83 with the default clock seed). The walks end at
  nearly the same cycles as before. The dispatcher without queues held the front ends at their
  frame ends while it waited for room on lanes 4 and 7, so the next frames were time-stamped later,
  up to 814 cycles, and the wait did not count against the deadline. Counted from the frame ends of
  the unheld run, that dispatcher gives 408 late verdicts against 302 (run record
  2026-12-22-late-verdicts-queues). With the job cost of 6.8 and the reset values of 7.10 the
  backlogs of lanes 4 and 7 pass MIG_HIGH and buckets move. The table below gives the Verilator
  runs of the case (``tb/top/run.sh min_size_long``), which match the model with every frame
  received and no receive overflow.

  .. table:: ``min_size_long`` with and without the job cost

     ============================  ===========  ==========  ==================================
     Version                       Clock seed   Moves       Late verdicts, ports 0 to 3
     ============================  ===========  ==========  ==================================
     Payload-only counts, 2,048    1            0           140, 173, 48, 188 (549)
     Job cost, 1,500               1            3           91, 1, 28, 74 (194)
     Job cost, 1,500               CI           2           0, 0, 0, 0
     ============================  ===========  ==========  ==================================

  With the target of lowest backlog, the RTL just before the lane weights of 6.8 gives 3 moves
  with the CI clock seed, and with the lane weights 2, with no late verdict in either run.
* A lane range whose lanes cannot end the minimum-size jobs of its ports, and which no move can
  relieve (for example two such connections in one bucket), fills its lane queues. The frames
  whose head waits for such a queue stay in their descriptor queues, while the other lanes'
  frames are dispatched (6.5). Their verdicts go late and are released by the policy. At most 32
  queued frames and 32 with jobs, about 4 KB of minimum-size frames, wait in a port's store of
  8 KB, so the store alone would never ask for room. A full descriptor queue (``fd_full``)
  therefore counts as a store short of room in the release queue (Specification 7.6), and the
  port's oldest late frame is abandoned. Its jobs end in the lane without walk or write-back.
  In the top-level case ``lane_bucket`` (two ports of minimum-size frames in one bucket, 400
  frames a port) no frame is lost at the CI seed or at clock seeds 1 to 6. A walked job takes the
  shared lane about 41 cycles and an abandoned one about 10, against 60.5 cycles for a frame of
  each port, so the lane keeps up only while most frames of the two ports together are
  abandoned. The waiting heads share the freed room (6.5), and both ports shed frames, port 0 4 to
  43 and port 1 207 to 261 over the seven seeds, because port 1's descriptor queue still reaches
  32 frames more often than port 0's (run record 2026-12-25-set-line-mend).
* Loads are counted when jobs are queued, so a lane whose queue is full counts only the jobs that
  its job ends let in, and its buckets look lighter than they arrive. A move can then overload
  its target. That target hands a bucket on only to a lane of lower load (6.8), so the bucket does
  not come back while the counted loads stay steady. Counted loads vary by about one job a window
  (54 at minimum size), and two lanes whose loads lie that close are not told apart.
* A move adds the bucket's load to the target's load at once, and the bucket's later jobs of
  that window count again, so for up to two windows the target looks heavier than it is. The
  source keeps the bucket's earlier jobs in its loads as long, so a second move from it in that
  time sees a source heavier than it is.
* The next move waits until the side queue is empty. The moved bucket's jobs fill that queue while
  the fence waits for the old lane's queue, and a bucket that nearly fills its new lane drains it
  only by the small excess of the lane's rate over the bucket's. In a unit run with three
  connections of minimum-size frames on one lane (a scratch stimulus, not a committed case) the
  side queue held 31 or 32 jobs after the first move and emptied about 50,000 cycles later, so
  the second move came 54,121 cycles after the first (58,959 with the target of lowest backlog).
* At that rate the hand-off is busy in about 87% of the cycles, a third of them waiting with a job
  read ahead. It serves one job at a time, so it is the next shared limit on the job rate.
* A front end still waits at its frame end when its queue holds 32 frames, which the traffic of
  8.8 does not reach, and the order of its set then follows the takes instead of the wire (8.8).
* Frames of one set on several ports at line rate are checked against the reference model only
  over limited runs. In ``set_insert_line`` four ports open a new connection with every frame, all
  in one set. Two evicting frames of one set whose descriptors complete within the model's order
  margin (9.2), which grows with the run at 200 ppm, stop the model, so the case starts the ports
  168 ns apart and ends at 640 frames a port. In ``set_retry_lanes`` three ports of two jobs a
  frame overload their lanes, and the frame events of the late and abandoned frames come close to
  what the host bridge carries, so the case runs 600 frames a port with the host never stalling.
  At 700 frames one event record was lost at the CI seed (``alerts_lost``) and the model missed
  one abandonment. Both cases pass with every frame received (run record 2026-12-25-set-line-mend).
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
* A bucket's loads carry a one-bit window tag, so a bucket without jobs for two windows or more
  shows its last loads until it gets a job. A move of such a bucket is harmless but wasted.
* The unit testbench holds FLOW_AGE at its reset value, so the stamp test, the retry that frees a
  stale way and the sweep are checked only by the top-level case ``flow_ageing`` against the
  model.
* A drop verdict of a job dispatched before its entry's eviction that is written after the
  connection was inserted again goes to the spill word, not to the new entry, so the connection
  is blocked only after its next eviction. A set keeps at most five marks (6.4).
* A connection whose frames all end with a bad FCS ages out, because only a good frame end writes
  the stamp. The model does the same.
* The unit testbench does not catch a move that starts while side-queue jobs still run. The
  migration model does. The move's own test of the side queue (6.8) was missing until a trial
  with the lane requests registered at the flow table's boundary changed the timing of ``partial``
  seed 4, which then ran a side job of one connection after a later frame's job on another lane.
  With the present lane service no unit case reaches that order, so the test is not checked by a
  planted fault, and the migration model creates a frame's jobs in one step, so it does not cover
  it either.
* The Murphi models do not cover lane ranges, the clear write, queue capacity, the intake stages
  or the read-ahead (6.10).
