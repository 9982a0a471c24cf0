Design review
=============

The plan was read against the requirements by working concrete cases through it: rates, buffer
depths, clock crossings, resources and pins. Each row below gives a fault that such a case shows,
its severity, the fix and the test or run that covers it. Rows R1 to R10 come from the first
reading of the plan, rows S1 to S6 from a second reading, and rows A1 to A5 from the same kind of
reading of the changes that those fixes made. Rows B1 to B7 come from the reading of the capture
path, the domain resets, full replication, skipping and the rate runs. Where a cover is missing the
row says so and names the known issue (Specification, section 11). A specification test named R2 is
the test of that finding in tests/unit/test_spec_review.py.

1. Findings
-----------

The findings and their status are listed in the table below.

.. table:: Review findings

   ====  ==========================  ============================================  ========  ============================================  ============================================
   Id    Fault                       Failing case                                  Severity  Fix                                           Covered by
   ====  ==========================  ============================================  ========  ============================================  ============================================
   R1    Tables too small            100 unanchored two-content text rules and     high      Position-selected class maps, sparse          Fill record of the 512-rule set with full
                                     412 positional rules need about 71K dense               transitions with two default rows (S4),       replication: 7,559 entries and 64 class
                                     transitions, 4.3 copies                                 per-position maps shared and joined, fill     maps per pair set, eight lanes per class;
                                                                                             measured before the RTL                       top-level cases ics512_mix, ics512_sensor
   R2    Offset counted from the     Modbus content at offset 7, depth 3, in the   high      Offset and depth per segment through the SEG  Specification test R2; top-level case
         stream start                second request of a long connection                     class                                         r2_positional against the model
   R3    Prefilter reports only at   Two idle groups with hits walked from the     high      Hits stream as (group, position) into per-    Front-end unit test (exact hit stream), hit-
         the frame end               last byte take 32.4 us                                  frame hit records; lanes skip between hits    record test, lane skipping unit tests;
                                                                                             after the frame end                           walked bytes per job equal to the model in
                                                                                                                                           every top-level case. Walking ahead at
                                                                                                                                           streamed hits not built (K5)
   R4    One connection outruns its  One TCP transfer of 1,518-byte frames brings  high      Conflict recorded (Specification 8.3),        Release unit test (abandonment from a nearly
         lane                        118.7 MB/s to one 90 MB/s lane                          abandonment, heavy buckets never move         full store); top-level case migration
                                                                                                                                           (overload, migration and abandonment
                                                                                                                                           against the model)
   R5    Gap counters not saved      Counter loaded in segment 1 of X,             high      Counters saved per group slot in the flow     Specification test R5; model case
                                     overwritten by Y's job, then X's segment 2              entry                                         within_gap
   R6    RX reset desynchronizes     RXC stops at byte 700; stale words are read   high      Paired reset with a four-step handshake; the  Shell unit tests tb_rx (stopped clock, first
         the CDC FIFO                after the clock returns                                 cut frame ends with an error                  frame after) and tb_reset
   R7    A busy set stalls every     Evicting a way with 81 us of work behind it;  high      Victim buffer of eight, tentative insertion   Flow unit test case r7; Murphi model of the
         port                        a bad-FCS frame evicting a live entry                   with rollback                                 pipeline
   R8    Class map overwritten by a  An old-epoch job reads the new version's      high      Every version has its own slot; maps and      Specification test R8; flow unit test case
         swap                        class map                                               states are shared read-only and freed after   swap; compiler update tests
                                                                                             their last reader
   R9    Block RAM count short,      A 36-bit true dual port does not exist        medium    Recount (Specification 8.5); store of four    Synthesis report of the images
         illegal store mode                                                                  1Kx18 blocks side by side
   R10   Aggregate margin needs      Nine equal connections put 154 MB/s on one    medium    Balance arithmetic (Specification 8.2);       Specification 8.2; register unit test of the
         balance                     lane                                                    table writes throttled                        throttle
   S1    A retransmitted dropped     'ATT' then 'ACK': the drop writes back the    high      Blocked flag per direction: later frames of   Specification test S1; model case
         segment passes              state after the match, and the retransmitted            the direction are dropped unwalked until the  blocked_retransmit; flow unit test case
                                     'ACK' matches nothing                                   entry is freed                                block
   S2    One stopped clock holds     A dead PHY never acknowledges the paired      high      The reference-domain sequencer acknowledges   Shell unit test tb_reset
         the core in reset           reset                                                   for a side whose clock monitor reports it
                                                                                             stopped
   S3    Two directions on two       Request and response classes on different     high      One bucket map for every class; the compiler  Flow unit tests; compiler fill (both
         lanes                       copies overwrite each other's state                     keeps both directions of a class on the same  directions per class)
                                                                                             lanes
   S4    Dense tables do not fit at  512 unanchored 8-byte contents need 65,536    high      Sparse transitions with an ownership check,   Lane unit test (loop against the plain
         wire-rate replication       dense transitions                                       read on both ports of per-lane tables         definition); fill record of the 512-rule
                                                                                                                                           set, full replication
   S5    byte_test on the last       Operand in payload bytes 10 and 11 of 12      high      Events are inserted after the byte that       Specification test S5; model case
         bytes has no effect                                                                 completes them, BT_FALSE after the last byte  byte_test_tail; lane unit test
   S6    An inline port falls        Sender +100 ppm, transmitter -100 ppm: the    high      The TX MAC shortens the gap to 11 bytes       Shell unit test tb_tx
         behind a faster sender      store fills in 0.33 s                                   while the release backlog is high
   A1    Both ports of every lane's  A table write must take a port from a lane    low       A write steals one cycle of each lane that    Specification 8.2
         table are busy              walking one byte per cycle                              holds the group: 1.1% at one million writes
                                                                                             a second
   A2    States with actions share   A 9-bit pointer reaches 511 lists; ids below  medium    Direct list address with a 3-bit tag of the   Compiler and specification tests of the tag
         one table                   1,024 left 32 blocks for 1,670 entries                  state id: any state can carry actions
   A3    At most eight alerts per    A frame matching nine distinct rules of one   low       The ninth and later are counted; a drop       Specification tests of report dedup
         job                         group                                                   among them still drops the frame
   A4    Blocked mark lost on        A flood of new connections evicts a blocked   medium    A blocked way is replaced only when every     Top-level case k10_blocked_flood; flow unit
         eviction                    entry, then the retransmission passes                   way of its set is blocked; the evicted marks  test case spill. Two narrow cases left (K10)
                                                                                             go to a spill word per set
   A5    Group slots for a swap      A reload of 40 groups needs 80 slots, but 64  medium    The compiler places a new version only in     Compiler test of --base
                                     exist                                                   free slots; larger reloads go in steps
   B1    Host reset drops the        Watchdog turned off after an expiry; a host   high      A change of the timeout restarts the count,   Shell unit test tb_reset; top-level case
         relays                      reset sends the reset timeout to the                    as a kick does                                host_reset
                                     reference domain, whose count is already
                                     past it, so the relays of a healthy device
                                     drop
   B2    No class map free for a     A changed Modbus positional rule (group of    high      New versions reuse running maps and states    Compiler update tests; live-update record:
         live update                 440 entries) beside the fully replicated                read-only; the full set keeps three maps      14 of 28 changed literals load. The rest
                                     512-rule set needs new maps, and all 64 are             free                                          need a reload (K3)
                                     in use
   B3    Capture ring overhead at    80 MB/s of 64-byte frames against a 40 MB/s   medium    None; the 200 ms holds for frames of about    Specification 7.17; listed (K7)
         minimum size                drain: header word and padding per frame                480 bytes and more
                                     leave 8 MB for 166 ms, not 200
   B4    Fixed read sampling phase   HyperRAM clock-to-data of 1.0 to 5.5 ns: no   high      None yet; the phase adjustment is not built   HyperRAM unit test at three device timings;
                                     fixed phase of the read capture samples both                                                          listed (K7)
                                     ends of the range
   B5    Never-used way counted as   A way that never held an entry reads bucket   low       None yet                                      Rate monitor of the overload mix run; listed
         busy                        0 from cleared memory; with bucket 0 heavy,                                                           (K27)
                                     inserts into such ways take victims, 121
                                     stalls from 6 frames in 2 ms
   B6    Verdicts late behind full-  A frame queued behind two full-size walks on  high      Skipping shortens walks; no other fix         Rate run of the overload mix; listed (K20)
         size walks                  its lane (2 x 16.2 us) passes the 24 us
                                     deadline at 40% lane load
   B7    Hit records cut at 16 per   A long frame with hits for two groups beyond  medium    None; within the 1.4 of the specification     Top-level case ics512_two_groups; listed
         frame                       its 16th record walks every later byte, 1.30                                                          (K5)
                                     times the frame bytes
   B8    Records lost at a host      The host domain's clear flushed the record    high      The FIFO keeps its records through a host     Top-level case host_reset_records; a record
         reset                       FIFO's write side, so records waiting for               reset and sends a cut record again whole      whose last bytes are in the bridge's output
                                     the host were lost and not counted                                                                    registers is still lost (Specification 2.11)
   B9    Port starved by a set lock  A port whose frames share a set with another  high      Descriptor queues of 32 per port and a        Top-level case shared_set_stream; flow unit
                                     port's full-size stream got one lookup per              ticket per set, the frames of one set served  cases
                                     frame of that port, and its receive FIFO                in the order of their takes
                                     overflowed
   B10   Port stuck after its        A frame started on the room of the cycle      high      The room flag is cleared in the cycle of a    Top-level case release_queue_full; testbench
         release queue filled        before a take, and the queue dropped its                take, and the queue never drops a descriptor  assertions
                                     descriptor and never released again
   B11   Bridge never turned round   After a 64-byte write burst the bridge wrote  high      A waiting read gets the bus after a full      Top-level case bridge_turn and its bus-turn
                                     again while records waited, so a read was               write burst                                   check
                                     never answered
   B12   Watchdog not restarted by   A re-sent unchanged WDOG_TIMEOUT did not      medium    Every timeout transfer restarts the count of  Shell testbench tb_watchdog
         a host reset                restart the count, so the relays could drop             a live watchdog
                                     less than 1 s after the host returned
   B13   No input hold budget at     Bridge inputs change 1.5 ns after CLKOUT at   high      A delay line in each input's I/O cell, the    flow/host_timing.py, seen to fail without
         the bridge                  the ball, before the edge reaches the                   bus driven a cycle before WR#, the budget     the delay lines; Interface 1.3
                                     registers, and no constraint or report held             read from the routed image
                                     hold
   B14   Second move onto a full     A lane carrying one minimum-size connection   high      The target is the lane of least weight,       Top-level cases lane_second_move and
         lane                        reads a backlog of 0 to 54 between jobs,                backlog plus window load, and the margin is   lane_three_start; flow unit case
                                     so a second bucket moved onto it and port               bounded by the target's weight and the        lane_second_move
                                     0 lost 114 frames                                       source's load
   B15   Alert left with the host    The alerted mark followed the collector's     medium    The queue voids a grant while a mark of its   Unit testbenches tb_release (phase 10) and
         for an abandoned frame      take by a few cycles, so a frame abandoned              port is in flight, and the collector drops a  tb_alert_abandon; rate runs late_open and
                                     in that window kept its alert (30 against               record of a frame at or behind the horizon    late_closed
                                     the model's 29)
   B16   Host link stopped by a      A hram notice while a capture message was in  high      A notice after the header is kept until the   Shell testbenches tb_capture_notice and
         notice mid-message          its type or header bytes left it waiting for            message ends, and a record's first word is    tb_record_notice
                                     words that the clear had discarded; a core              kept from its type byte
                                     notice zeroed a record's count byte
   B17   Abandoned frame keeps its   A frame abandoned while its walked state was  high      A lane shows fin from its last fetched byte   Top-level case lane_bucket (CI seed) with the
         walked state                being written back left that state for the              to its result, the queue voids a grant of     write-back check of variant_core, which fires
                                     next frame, where the model clears it; two              that frame meanwhile, and the walk ends at    twice on the RTL before; unit tests of
                                     ports in one bucket also overflowed, a                  least eight cycles after fin; the lane asks   tb_release, tb_lane and tb_frame_end
                                     walked minimum job taking 46.6 cycles                   the frame-end table at hand-off
   B18   One flow-table set at       Four ports of new connections in one set: a   high      A frame end that is in at the take is         Top-level cases set_insert_line and
         line rate                   set served 18 cycles an insert against 15.1,            committed with the lookup, a lookup keeps     set_retry_lanes, which lose frames on the
                                     so 16 to 21 frames a port overflowed the                only lane writes off its set while it reads   RTL before; unit cases set_line_two,
                                     receive FIFOs in 640; three ports of two jobs           the ways, and a head retried for room waits   set_line3_two and set_rate_insert (15.1
                                     a frame in one set lost 17 to 155 a port in             for room, deepest port queue first            cycles)
                                     700, because a retry for room held the set
                                     and locked it against the lanes
   ====  ==========================  ============================================  ========  ============================================  ============================================
