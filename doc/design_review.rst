Design review
=============

The plan was read against the requirements by working concrete cases through it: rates, buffer
depths, clock crossings, resources and pins. Each row below gives a fault that such a case shows,
its severity, the fix and the test or run that covers it. Rows R1 to R10 come from the first
reading of the plan, rows S1 to S6 from a second reading, and rows A1 to A5 from the same kind of
reading of the changes that those fixes made. A row whose cover is not yet in place says so.

1. Findings
-----------

The findings and their status are listed in the table below.

.. table:: Review findings

   ====  ===========================  =============================================  ========  =================================================  ==========================================
   Id    Fault                        Failing case                                   Severity  Fix                                                Covered by
   ====  ===========================  =============================================  ========  =================================================  ==========================================
   R1    Tables too small             100 unanchored two-content text rules and      high      Position-selected class maps, sparse transitions   Fill record of the 512-rule set
                                      412 positional rules need about 71K dense                (S4), fill measured before the RTL
                                      transitions, 4.3 copies
   R2    Offset counted from stream   Modbus content at offset 7, depth 3, in the    high      Offset and depth per segment through SEG           Model and top-level case r2
         start                        second request of a long connection                                                                          
   R3    Prefilter reports at frame   Two idle groups with hits walked from the      high      Hits stream as (group, position) while the frame   Lane unit test, skipping check of the
         end                          last byte take 32.4 us                                   arrives                                            model
   R4    One connection outruns its   One TCP transfer of 1,518-byte frames brings   high      Conflict recorded with its arithmetic (Spec 8.3),  Release unit test (abandonment)
         lane                         118.7 MB/s to one 90 MB/s lane                           abandonment, heavy buckets never move
   R5    Gap counters not saved       Counter loaded in segment 1 of X, overwritten  high      Counters saved per group slot in the flow entry    Model case r5, top-level case r5
                                      by Y's job, then X's segment 2
   R6    RX reset desynchronizes the  RXC stops at byte 700; stale words read after  high      Paired reset with handshake; frame cut with error  Shell unit test, top-level case r6
         CDC FIFO                     the clock returns
   R7    Busy set stalls every port   Evicting a way with 81 us of work behind it;   high      Victim buffer of eight, tentative insertion        Flow unit test, top-level case r7
                                      a bad-FCS frame evicting a live entry
   R8    Class map overwritten by a   Old-epoch job reads the new version's class    high      Versions occupy their own slots and maps           Model case r8, top-level case r8
         swap                         map
   R9    EBR count short, illegal     36-bit true dual port does not exist           medium    Recount (Spec 8.5), store as 1K x 72 of 1Kx18      Synthesis report
         store mode
   R10   Aggregate margin needs       Nine equal connections put 154 MB/s on one     medium    Balance arithmetic (Spec 8.2), writes throttled    Spec 8.2
         balance                      lane
   S1    Retransmission of a dropped  "ATT" then "ACK": the drop writes back the     high      Blocked flag per direction: every later frame of   Model case blocked_retransmit
         segment passes               state after the match and the retransmitted              the direction dropped until the entry is freed
                                      "ACK" matches nothing
   S2    One stopped clock holds the  A dead PHY never acknowledges the paired       high      The reference-domain sequencer acknowledges for a  Shell unit test
         core in reset                reset, so the core never leaves reset                    side whose clock monitor reports it stopped
   S3    Two directions on two lanes  Request and response classes mapped to         high      One bucket map for all classes, both directions    Spec 6, flow unit test
                                      different copies overwrite each other's                  of a class on the same lanes
                                      saved state
   S4    Dense tables do not fit at   512 unanchored 8-byte contents need 65,536     high      Sparse transitions with an ownership check, per    Fill record, lane unit test
         wire-rate replication        dense transitions                                        lane tables read on both ports
   S5    byte_test on the last bytes  Operand in payload bytes 10 and 11 of 12: the  high      Events are inserted after the byte that completes  Model case bytetest_tail
         has no effect                result would enter after a byte that never               them, and BT_FALSE after the last byte
                                      comes
   S6    Inline port falls behind a   Sender +100 ppm, transmitter -100 ppm: the     high      TX MAC shortens the gap to 11 bytes while the      Shell unit test (TX MAC)
         faster sender                8 KB store fills in 0.33 s                               release backlog is high
   A1    Both ports of every lane's   A table write must take a port from a lane     low       A write steals one cycle of each lane that holds   Spec 8.2
         TRANS busy                   walking at one byte per cycle                            the group: 1.1% at one million writes a second
   A2    Action states limited        A rule set with more than 2,048 states that    medium    The compiler fails with a clear error; the fill    Compiler test
                                      carry actions                                            record gives the margin
   A3    At most eight alerts a job   A frame that matches nine distinct rules of    low       The ninth and later are counted, and a drop        Model test
                                      one group                                                among them still drops the frame
   A4    Blocked mark lost on         An attacker floods the set to evict a          medium    None yet. Listed as a known issue                  \-
         eviction                     blocked connection, then retransmits
   A5    Group slots for a swap       A full reload of 40 groups needs 80 slots,     medium    The compiler places a new version only in free     Compiler test (--base)
                                      but 64 exist                                             slots; larger reloads go in steps
   ====  ===========================  =============================================  ========  =================================================  ==========================================
