This list holds every missed target, failing test and part not yet built, with its reason. The
sections above give the details, and each figure names the run or test that made it.

.. table:: Known issues

   ====  ==========================================================  ========================================================
   Id    Issue                                                       Reason or state
   ====  ==========================================================  ========================================================
   K1    Two top-level traffic cases differ from the reference       ``migration`` (a listed CI miss): abandoned frames
         model                                                       still alert and write back (K6). ``min_size_long``
                                                                     (not in CI, 6,000 frames): about 350 frames per port
                                                                     are lost in the receive FIFOs, because the dispatcher
                                                                     takes descriptors more slowly than four ports of
                                                                     minimum-size frames bring them (it must average 15.1
                                                                     cycles per frame or less; a four-entry descriptor
                                                                     queue in the front end was tried and did not help)
   K2    The core clock misses 90 MHz in the full device             The flow table's victim logic and the release pick are
                                                                     too deep (run record of the full-device runs). The
                                                                     transition loop is not the critical path
   K3    No full replication of the 512-rule set                     8,388 transition entries against 8,192 per lane and 84
                                                                     class maps against 64 per pair; every connection class
                                                                     is held by four lanes, so wire rate holds only when
                                                                     traffic spreads over classes held by both lane halves
   K4    The dispatcher ignores the lanes a group is placed on       Partial replication (section 5) is not supported by the
                                                                     RTL, so the 512-rule image cannot run in the device yet
   K5    Skipping is not built                                       Every payload byte is walked, so walked bytes exceed
                                                                     1.4 times the arriving bytes for frames with two groups
   K6    Abandonment is not connected to the lanes and dispatcher    An abandoned frame's jobs still run and write back,
                                                                     which differs from the model
   K7    The HyperRAM controller and the capture DMA are not built   The sensor image's capture path ends at the capture
                                                                     writer, whose words the shell accepts and drops
   K8    Flow-table inserts run at 5.0 M frames/s                    Four ports of minimum-size new connections bring 5.95 M
                                                                     frames/s; hits run at 6.4 M frames/s
   K9    Resource use above the estimates                            The flow unit takes about 10,300 logic cells and 22
                                                                     block RAMs, the release units about 11,100 cells
   K10   The blocked mark is lost when an entry is evicted           A retransmission after the eviction is walked again
                                                                     (review finding A4)
   K11   Entries age out in the RTL but not in the model             No ageing time is specified yet
   K15   Only receive-domain resets are compared at the top level    The model accepts reset lines for rx0 to rx3 only
   K16   A receive clock stop shorter than the monitor's limit       A stop under 5.12 us is seen as a frame error, not as
         is not a cut                                                a cut; a frame sent within about 30 us after the
                                                                     clock returns can be lost while the port repeats its
                                                                     reset sequence. The model assumes neither
   ====  ==========================================================  ========================================================
