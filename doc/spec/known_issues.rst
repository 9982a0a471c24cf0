This list holds every missed target, failing test and part not yet built, with its reason. The
sections above give the details, and each figure names the run or test that made it.

.. table:: Known issues

   ====  ==========================================================  ========================================================
   Id    Issue                                                       Reason or state
   ====  ==========================================================  ========================================================
   K2    The core clock misses 90 MHz on one inline seed, and        The layout of commit b46fd01 (run record
         the release rule's second seed is not shown                 2026-12-28-layout-b46fd01, free placement) finished
                                                                     three of eight runs: the sensor image meets every clock
                                                                     on its committed seed 1 (core 96.47 MHz), and the inline
                                                                     image on seed 4 (93.53 MHz) but reaches 86.91 MHz on
                                                                     seed 3, on a lane's copied read request through the
                                                                     round robin into a write busy flag, with two routes of
                                                                     about 3.1 ns across the device. Inline seeds 1 and 2 and
                                                                     sensor seeds 2 to 4 did not finish routing and were
                                                                     stopped, at 92.9% (inline) and 93.2% (sensor) of the
                                                                     logic cells and 205 of 208 block RAMs. So neither image
                                                                     has the committed seed and one other with every clock
                                                                     met. The last layout with the committed inline seed met
                                                                     is that of commit 877b154 (92.40 MHz, run record
                                                                     2026-12-23-layout-877b154)
   K3    The fully replicated 512-rule set leaves little room for    7,638 of 8,192 transition entries and 61 of 64 class
         a live update                                               maps per pair, three maps kept free for updates
                                                                     (runs/fill-ics512-live-update.md). New versions share
                                                                     states and maps of the running ones, so 14 of 28
                                                                     changed literals and 2 of 16 changed offsets load
                                                                     beside the set. The others find no TRANS room for
                                                                     their new states and need a full reload, and no rule
                                                                     can be added live to a set of 512 rules
   K5    Walked bytes exceed 1.4 times the arriving bytes on full-   In the full-size rate run of the tree of commit 81b8476
         size frames of one class                                    (the Modbus class on four ports at line rate, run record
                                                                     rate-2026-12-21-81b8476) the lanes walk 1.92 times the
                                                                     arriving bytes and 416 verdicts are late, as at commit
                                                                     82e757f (373 at commit 877b154, run record
                                                                     rate-2026-12-23-877b154); skipping saves nothing on
                                                                     those payloads, cause not found. Elsewhere skipping
                                                                     holds: 1.30 in
                                                                     ics512_two_groups, where every byte behind a frame's
                                                                     16th hit is walked, and 0.36 in ics512_mix (section
                                                                     10.10). A lane resumes at a hit only after the frame has
                                                                     ended
   K7    The capture path misses two of its figures                  No fixed sampling phase closes the HyperRAM read
                                                                     over the assumed tCKD range of 1.0 to 5.5 ns, and the
                                                                     phase adjustment is not built. The 8 MB ring holds
                                                                     200 ms of excess only for frames of about 480 B and
                                                                     more, and 166 ms at 64 B (section 7.17)
   K9    Resource use above the estimates                            The flow unit takes 11,092 LUT4, 8,559 flip-flops and 23
                                                                     block RAMs against 3,000 LUTs and 16 (section 6.12),
                                                                     the release units about 10,800 logic cells
   K10   A blocked mark can still be lost in two narrow cases        A set keeps five marks (four ways and its spill word),
                                                                     so traffic aimed at one set pushes the oldest out. A
                                                                     drop verdict of a job dispatched before its entry's
                                                                     eviction, written after the connection was inserted
                                                                     again, goes to the spill word and not to the new
                                                                     entry (section 6.4, review finding A4)
   K11   Ageing in the model is decided in nanoseconds               The model assumes a 90 MHz core clock and stops on an
                                                                     idle time within one ageing unit of the limit, which
                                                                     the hardware rounds to its stamp units (section 9.4)
   K15   Domain resets are compared at the top level only with       A job in flight at the start of a transmit or core
         quiet times around them                                     reset, and a frame between the reset and the reload
                                                                     of the variant registers, have outcomes that the
                                                                     single-lane model does not time, so the cases keep
                                                                     them out (section 9.4). The frames that a hram reset
                                                                     takes from the capture ring are taken from the
                                                                     testbench's list and checked only for their count
   K16   A receive clock stop shorter than the monitor's limit       A stop under 5.12 us is seen as a frame error, not as
         is not a cut                                                a cut; a frame sent within about 30 us after the
                                                                     clock returns can be lost while the port repeats its
                                                                     reset sequence. The model assumes neither
   K17   A swap to an image of another pair layout can split a       Jobs made under the old layout still run on their lanes
         connection                                                  while new frames of the connection go to the new
                                                                     layout's lane. A live update keeps the layout, so only
                                                                     a full reload meets this (section 6.12)
   K19   Little margin for minimum-size frames at line rate          ``min_size_long`` matches the model, but the shared
                                                                     hand-off is busy in about 87% of cycles, and lanes 4 and
                                                                     7 take 17% of the jobs each, because the bucket spread
                                                                     of the case is uneven. Buckets of these lanes move, and
                                                                     verdicts still go late while they fill: 194 with clock
                                                                     seed 1 and none with the CI seed, against 549 with
                                                                     payload-only migration counts (section 6.12). Two ports
                                                                     of minimum-size frames in one bucket (``lane_bucket``)
                                                                     lose no frame at the CI seed or at seeds 1 to 6 only by
                                                                     abandonment, at about 41 cycles a walked job and 10 an
                                                                     abandoned one, against 60.5 for the pair. Port 0 sheds
                                                                     only 4 to 43 frames against port 1's 207 to 261 (run
                                                                     record 2026-12-25-set-line-mend)
   K20   Verdicts go late behind full-size walks at moderate         In the overload run of the rate runs (10 ms, seed 1)
         lane load                                                   9 verdicts are late in each image, none abandoned
                                                                     (run record rate-2026-12-23-877b154). The queues move
                                                                     migration decisions and
                                                                     one frame waits behind a full-size frame of its set
                                                                     (run record 2026-12-22-late-verdicts-queues). Section
                                                                     8.4 holds for an idle lane, and a job queued behind
                                                                     one or two full-size walks of 16.2 us passes the
                                                                     24 us deadline
   K21   Seven RTL files stay below 90% line coverage                The total is 96.7% (section 12.1). Cuts by a domain
                                                                     reset in mid-transfer are kept out of the cases (K15),
                                                                     the traffic file has no register read, no case aims at
                                                                     coinciding lane events or paired prefilter hits, and
                                                                     no rule of the cases loads counter 1 or uses the
                                                                     byte_test operators <, & and !=
   K22   Not every shell cell is locked                              135 boundary and 140 port cells next to the variant
                                                                     share a slice with a variant cell in one image and
                                                                     not in the other, so each image places them (section
                                                                     13.2). Counted from the shell netlist, registering its
                                                                     outputs would free the cells behind its 90 logic-
                                                                     driven output bits (rx words and
                                                                     ready signals) at one cycle of latency, and the
                                                                     variant must register its own outputs to free those
                                                                     behind the 172 shell input registers
   K23   The heap placer cannot place the shell areas                With the first areas of section 13.2 it stopped in
                                                                     legalisation at its 27th iteration on a flip-flop of
                                                                     the six-column ``shell_left`` area, so the flow uses
                                                                     the static placer. Heap was not tried again
   K24   The static placer can stop when the shell is locked         nextpnr-ecp5 stopped at the start of refinement with
                                                                     ``Assertion failure: slot == nullptr`` in
                                                                     ``ecp5/arch.h`` on the inline image, seed 2, with the
                                                                     first areas and lock. Seed 2 was not run with the
                                                                     present ones (section 13.6)
   K25   The floorplanned design misses the core clock               69.26 MHz against 90 in the inline image, seed 1
                                                                     (section 13.7). The worst path crosses the
                                                                     rectangle's border twice through the shell's
                                                                     combinational ``tx_ready``. The sensor image stopped
                                                                     in routing on one arc of the locked transmit FIFO of
                                                                     port 1 on both tries, cause not known, so it has no
                                                                     clock figure with the floorplan. The lane pair's
                                                                     floorplan window was timed only before skipping, with
                                                                     its first width (section 13.4)
   K26   The order of the global clocks rests on nextpnr's cell      nextpnr-ecp5 0.11.1 hands globals 0 to 7 only to
         table                                                       clocks that reach a non-clock pin, block RAM clocks
                                                                     included, in the order of its cell table.
                                                                     ``flow/globals.py`` puts the eight such clocks of the
                                                                     images first (section 13.6), and all ten clocks took a
                                                                     global in the sensor image of run record
                                                                     2026-12-21-host-bridge-io. A ninth such clock, or a
                                                                     nextpnr that orders its table otherwise, would leave a
                                                                     clock on general routing. ``flow/globals_probe.sh``,
                                                                     ``flow/pnr_report.py`` and, for CLKOUT,
                                                                     ``flow/host_timing.py`` fail on it
   K27   A flow-table way that never held an entry is taken as busy  Cleared memory gives such a way bucket 0, so while
                                                                     bucket 0 has jobs in flight an insert into it takes a
                                                                     victim. The rate monitor found 121 victim stalls from 6
                                                                     frames in 2 ms of the overload mix, with no eviction;
                                                                     alerts are unchanged
   K30   The takes follow the wire only while a port's descriptor    A front end waits at its frame end while its queue holds
         queue has room                                              32 frames, for example behind a set pending for 32
                                                                     minimum-size frame times or behind a lane that stays full,
                                                                     and that port's later frames then take their set after
                                                                     frames of other ports that completed later, so alerts can
                                                                     differ from the reference model's (section 8.8)
   K31   Long runs of one flow-table set at line rate are not        Two evicting frames of one set that complete within the
         checked against the model                                   model's order margin stop the model, so
                                                                     ``set_insert_line`` ends at 640 frames a port. Three
                                                                     overloaded ports of two jobs a frame send frame events
                                                                     close to the host bridge rate, so ``set_retry_lanes``
                                                                     runs 600 frames a port, and at 700 one record was lost
                                                                     (section 6.12)
   K32   The lane pair misses 120 MHz out of context on one seed,    The lane pair reaches 118.43 MHz on seed 1, on the job
         and the flow unit passes it by little                       state into its own enable (section 10.14). The flow
                                                                     unit reaches 124.97, 122.07 and 120.34 MHz on seeds
                                                                     1 to 3 but 119.30 and 119.59 MHz on seeds 5 and 6, on
                                                                     the grant and on the port pick (section 6.12). The
                                                                     full device is timed in K2
   ====  ==========================================================  ========================================================
