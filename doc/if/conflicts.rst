This section gives the outcome wherever two requests can meet on one address or resource inside
the variant region or the capture path, or states that their order is free. An entry marked *not built* gives the
specified outcome and what the RTL does instead (Specification, section 11).

8.1 Frame store
~~~~~~~~~~~~~~~

The table below covers the two ports of a port's frame store.

.. table:: Frame store conflicts

   ==============================  =================================================================
   Requests                        Outcome
   ==============================  =================================================================
   Front-end write and reader      The write wins. The release or capture reader is granted only
   read on port A, same cycle      in a cycle without a write and keeps its request until then.
                                   The two never address the same word, because the reader only
                                   reads frames whose end has been seen
   Lane read on port B of the      The DP16KD returns undefined data. It cannot happen, because a
   word written on port A          lane reads only below ``fs_wptr``, and the front end's byte
                                   count trails its write by one cycle
   Several lanes on port B         One grant per cycle, round robin. The order among lanes is free,
                                   and a waiting lane is granted within eight cycles
   Freeing a frame and a lane      After a normal free, cannot meet, because a frame is freed only
   read of it                      after every job of it has ended. After an abandonment the front
                                   end may overwrite the frame's words from three cycles after
                                   ``ab_valid``. A lane can then read new data, which it must not
                                   use, because the job ends without write-back or alerts
   ==============================  =================================================================

8.2 Release queue
~~~~~~~~~~~~~~~~~

Events of one frame meet in the queue's update engine, which takes one per cycle in the order
descriptor, dispatch count, alert mark, job result, deadline. The outcomes follow.

.. table:: Release queue conflicts

   ==============================  =================================================================
   Requests                        Outcome
   ==============================  =================================================================
   Last job result and deadline    The result goes first, so the frame is walked and not late. A
   of a frame, same cycle          frame never gets both its own verdict and the policy
   Results of one port from        Each lane holds two results, and the merge delivers one per
   several lanes, same cycle       cycle. The order among lanes is free, and results of one lane
                                   keep their order
   Abandonment and a job result    The frame is freed by the abandonment. A result that arrives
   of the abandoned frame          in the same cycle or later is ignored, and so is one taken in
                                   the two cycles before the free, between request and grant
   Abandonment and the head        Cannot meet. The head decides only walked or faulty frames,
   decision, same frame            and only late, unwalked frames without error are abandoned
   Abandonment requests of         One per cycle, round robin over the ports. The others keep
   several ports, same cycle       their request
   Alert record and the late       The late bit is the flag at the time the record is written. A
   flag of its frame               record written before the deadline has it clear
   Frame events of one port,       Cut first, then abandonment, then blocked, then late. Blocked
   same cycle                      and late wait a cycle. An abandonment waits when a cut event
                                   of its port takes the slot
   Frame end and ``tx_down`` of    A frame in transmission is cut without ``tx_eof``, and the
   the egress port                 frames decided during ``tx_down`` are discarded
   ==============================  =================================================================

8.3 Flow table and lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The flow table serves the dispatcher's lookups and the lanes' state reads and write-backs through
one read-modify-write engine.

.. table:: Flow table conflicts

   ==============================  =================================================================
   Requests                        Outcome
   ==============================  =================================================================
   Lane state access and a         A lane's write-back to an entry of the set waits while the
   dispatcher lookup or insert     lookup reads the set's ways, and any access waits from the
   in the same set                 lookup's result cycle until the set is unlocked (one cycle for
                                   a hit, four for an insert). A drop verdict written while the
                                   ways are read counts as written after the lookup
   A frame whose lane queue is     The frame's lookup is retried and the frame waits in its
   full                            descriptor queue until the lane queue has room. Frames of
                                   several ports waiting for one lane queue are let go one at a
                                   time, the port with the most queued frames first
   Lane write-back and the         The evicted entry moves to the victim buffer, and the jobs that
   eviction of its entry           hold it read and write it there. The victim is freed once its
                                   bucket has no job from before the eviction
   Job and a tentative insert of   A job whose entry is only the rollback copy of a tentative
   its entry                       insert waits at hand-off for the frame end that settles it
   Several lanes at the flow       One grant per cycle, round robin. The order among lanes is free
   state service
   Job of a bucket that is moving  New jobs of the bucket wait in the side queue, in dispatch
                                   order, until the old lane has ended the bucket's last job
   Two jobs of one connection      Cannot meet. Every job of a connection runs on one lane, in
                                   dispatch order
   ``ab_valid`` and a job of the   The job ends without walking further, sends no alert record
   abandoned frame                 that it has not yet offered, and ends with a clear write of
                                   both slots of its direction instead of its write-back. A job
                                   already past its write request keeps its write-back
                                   (Specification 10.9)
   ==============================  =================================================================

8.4 Tables and swap
~~~~~~~~~~~~~~~~~~~

The table below covers table writes and the swap of the descriptor banks.

.. table:: Table and swap conflicts

   ==============================  =================================================================
   Requests                        Outcome
   ==============================  =================================================================
   Table write and a lane read     The write takes the memory port of the lane pair in the cycle
   on the same memory port         after ``tw_valid``, and the lanes that use that port wait one
                                   cycle
   Table write to a word that a    Cannot meet on a live word. A new group version is written to
   running job reads               rows and map slots that no job of the active bank uses, and
                                   the old ones are reused only when no job of the old epoch
                                   remains
   Two table writes                Issued at least 90 cycles apart by the register block, whose
                                   acknowledge waits for the throttle
   Swap and jobs in flight         The swap takes effect at the next dispatch position. Every job
                                   carries its bank and its descriptor fields, so jobs dispatched
                                   before the swap keep the old descriptors. SWAP and STATUS bit 0
                                   read 1 until the last job of the old bank has ended
   Second SWAP write while a swap  Ignored
   is pending
   Descriptor or class write and   No effect on dispatch. The writes go to the shadow bank, which
   a dispatch                      only a swap makes active
   ==============================  =================================================================

8.5 Registers, counters and records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last table covers the register bus and the record stream.

.. table:: Register and record conflicts

   ==============================  =================================================================
   Requests                        Outcome
   ==============================  =================================================================
   Host read of a counter and an   The read returns every increment up to the cycle before the
   increment of it                 read strobe. An increment in the strobe cycle shows in the
                                   next read
   Two register accesses           Only one access may be outstanding. The shell waits for
                                   ``reg_ack`` before the next strobe
   Alert record and a full record  The record is taken from the lane and dropped, and the loss is
   FIFO                            counted. The lane never waits for the host
   Alert records of several lanes  Round robin over the lanes and the four event buffers. The
                                   order among sources is free, and records of one source keep
                                   their order
   ==============================  =================================================================

8.6 Capture path
~~~~~~~~~~~~~~~~

The capture path lies in the shell. The table below covers the requests that meet on the ring,
the HyperRAM and the host link.

.. table:: Capture path conflicts

   ==============================  =================================================================
   Requests                        Outcome
   ==============================  =================================================================
   A store burst and a drain       They alternate, one burst each, when both wait. One burst runs
   burst                           at a time, so a drain never reads a record that is not
                                   complete, and a store never writes a word not yet read back
   A frame and a full ring         The frame is dropped whole and counted. A drain burst that ends
                                   in the same cycle as the size comparison frees its words for
                                   the next frame only, because the free count is registered
   A read reply, a record and a    The host bridge sends whole messages and serves the three
   captured frame for the host     sources in turn. The order among them is free, and each source
                                   keeps its own order
   A captured frame and a reset    The frame waits, is cut and counted, is left out of the ring
   of the hram, core or host       or is lost in the drain path as Specification, section 7.18,
   domain                          gives, and the message in progress is completed with zero
                                   bytes or cut
   ==============================  =================================================================
