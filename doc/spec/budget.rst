The figures below are derived from the field widths and the line rate. Figures measured by a run
name that run, and the README lists them with the commit that made them.

8.1 Frame and byte rates
~~~~~~~~~~~~~~~~~~~~~~~~

A gigabit port carries 125 MB/s on the wire. Every frame also takes 8 bytes of preamble and SFD
and at least 12 bytes of interframe gap, so the rates per port are the following.

.. table:: Rates per port at line rate

   ==================  ==============  ==============  =========================
   Frame size (FCS)    Frames/s        Frame bytes     TCP/IPv4 payload
   ==================  ==============  ==============  =========================
   64 B                1,488,095       95.2 MB/s       0 (padding only)
   1,518 B             81,274          123.4 MB/s      118.7 MB/s (1,460 B each)
   ==================  ==============  ==============  =========================

Four ports bring 493.6 MB/s of frame bytes and 5.95 Mpps at minimum size. The core side of a
receive FIFO reads one 16-bit word per core cycle, 180 MB/s against 123.4 MB/s.

8.2 Verifier rate
~~~~~~~~~~~~~~~~~

Eight lanes walk one byte per core cycle each, 8 x 90 = 720 MB/s. Walking 1.4 times the
arriving frame bytes at full size needs 1.4 x 493.6 = 691 MB/s, a margin of 4%. The margin holds
only when buckets balance. With N equal connections the busiest lane carries ceil(N/8)/N of the
load, which stays within 90/691 = 0.130 only for N of 169 or more. At minimum-size frames the
lanes have 720 M / 5.95 M = 121 lane cycles per frame for job set-up and walking.

Skipping keeps the walked bytes within the 1.4. In the top-level cases on the 512-rule set the
lanes walk 0.36 times the frame bytes with mixed traffic and 1.30 times with long payloads of two
groups each, against 1.11 and 1.73 without skipping (Specification, section 10.10). A skip
decision costs a lane 5 to 6 cycles and a skip 20 to 25 more, which these ratios do not count.

A table write takes one cycle from every lane that holds the group. At the throttled rate of one
million writes per second this costs 1.1% of each lane's cycles.

8.3 Wire-rate conflict of one connection per lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame of a connection is walked by one lane, in order, so that its saved state is
consistent. One lane walks 90 MB/s, while one connection at line rate carries 118.7 MB/s of
payload. One group walked over every byte therefore falls behind by 28.7 MB/s, and the connection
is inspected in full at line rate only when skipping removes at least 1 - 90/118.7 = 24% of its
payload (more with two groups). The external figure (wire rate on every port) stands. Beyond this
point the connection's verdicts become late, the late-verdict policy applies and is counted, and
when the store needs room the oldest frames released by policy are abandoned and counted.

Minimum-size frames load a lane by their number rather than their bytes. A lane ends such a job
every 53 to 62 cycles, and a port brings one such frame every 60.5 cycles, so two connections of
minimum-size frames on one lane are beyond its rate, and migration moves one of them (section
6.8). Where no move can help, for example two such connections in one bucket, the frames wait in
their ports' descriptor queues and their verdicts go late. The waiting frames take only about
3 KB of a port's 8 KB store, so a full descriptor queue counts as a store short of room (section
7.6) and the port's oldest late frame is abandoned. This sheds too slowly for two ports of
minimum-size frames in one bucket, and the receive FIFO of one of them still drops frames
(section 6.12).

8.4 Verdict latency
~~~~~~~~~~~~~~~~~~~

An inline verdict is due 24 us after the frame's last byte (2,160 core cycles, the reset value of
DEADLINE). A 1,460-byte payload arrives in 11.7 us. Walked once from the segment start on an idle
lane, behind the arriving data, it is finished 16.2 us after the first payload byte, 4.5 us after
the last byte. A second group walked in full adds 16.2 us, 20.7 us in all. A frame can never meet
the deadline when it needs more than (11.7 + 24) us x 90 MB/s = 3.2 KB of walking. A lane decides
its first skip only after the frame has ended, so the bytes that it walks after a skip all come
after the last byte.

8.5 Block RAM
~~~~~~~~~~~~~

The device has 208 DP16KD (18 Kbit each). The table below counts them from the memory sizes of
the Interface and the Architecture.

.. table:: Block RAM count

   =================================  =================  ========  ========  =======
   Memory                             Words x bits       Mode         Count    Total
   =================================  =================  ========  ========  =======
   TRANS, per lane                    8,192 x 20         8Kx2        10 x 8       80
   CMAP, per pair                     16,384 x 5         16Kx1        5 x 4       20
   ROOT, per pair                     4,096 x 13         2Kx9         3 x 4       12
   MAPSEL, per pair                   2,048 x 6          2Kx9         1 x 4        4
   ACTION, per pair                   1,024 x 13         1Kx18        1 x 4        4
   AUX, per pair                      1,024 x 18         1Kx18        1 x 4        4
   Frame store, per port              1,024 x 72         1Kx18        4 x 4       16
   Prefilter table, per port          4,096 x 14         4Kx4         4 x 4       16
   Hit records, per port              512 x 36           512x36       1 x 4        4
   Flow table, queues, descriptors    \-                 \-              22       22
   Release queue, per port            \-                 \-           1 x 4        4
   Alert and record FIFOs             512 x 33           512x36           2        2
   Receive and transmit FIFOs         1,024 x 18 each    1Kx18        1 x 8        8
   HyperRAM and capture DMA           \-                 \-               4        4
   Total                                                                         200
   =================================  =================  ========  ========  =======

The 200 block RAMs are 96% of the device, against 174 in the Architecture's estimate. The
per-lane transition tables (80 against 72), the per-pair maps and action tables, the flow
unit's job queues and descriptor banks and the hit records make the difference. The hit records
fit in the Architecture's 24 block RAMs of the prefilter (16 for the tables and 4 for the
records). Note that synthesis removed the prefilter tables while no unit used their hits, so
the built images counted 16 block RAMs fewer than this table before the lanes took the hits. The HyperRAM row is the
Architecture's estimate, since that unit is not built. The counts of the built design are those
of the synthesis run that the README names.

8.6 Transition capacity
~~~~~~~~~~~~~~~~~~~~~~~

A dense table with rows aligned to the class count needs 2^k entries for every state of a group
with up to 2^k classes. A group of unanchored literals with 16 to 32 classes then takes 32
entries a state, and 512 rules of one 8-byte literal each take about 4,096 x 16 = 65,536
entries, which fills the Architecture's four dense copies with no replication. The sparse format
of the Interface stores one entry for every transition that differs from the group's idle row. In
a literal trie that is about one entry per state plus the failure transitions into deeper
states, so the same rules need about 5,000 entries, which fit every lane's 8,192 with full
replication. The fill of the 512-rule set is given in its run record.

8.7 Rates in full-length runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rate runs (``make rate``, outside CI) send 10 ms of traffic at line rate on all four ports
into the whole inline and sensor images with the 512-rule set loaded. They compare the alerts with
the single-lane model, count the bytes that every lane walks from the lanes' own retired byte
counts, and put every lost, late or abandoned frame down to a cause. Walked bytes count every
job, so a frame walked for two groups counts twice, and the walked ratio divides them by the
arriving frame bytes with FCS.

The demand of each case follows from its traffic. A minimum-size frame carries 6 payload bytes
(TCP) or 18 (UDP), so that case loads the dispatcher and the job overhead more than the walk. A
full-size frame of tcp/502 carries 1,460 payload bytes and selects two groups in either
direction, so four ports ask for 4 x 81,274 x 2,920 = 949 MB/s of walking. The four lanes that
hold the class walk 360 MB/s (K3), and all eight would walk 720 MB/s, so even full replication
needs skipping to remove 1 - 720/949 = 24% of that walk (K5). The deadline case places both
directions of one such connection on one lane, 2 x 237 = 475 MB/s against 90 MB/s, which is the
conflict of section 8.3.

The table below gives the figures of the run record of the rate runs on commit 61bf61a, seed 1.
The sensor runs give the same lane figures as the inline runs and release nothing.

.. table:: Rates in full-length runs, inline image

   ============  ===========  =======  =============  ======  =========  ====  ==========  ===========
   Run           Arriving     Walked   Busiest lane   Late    Abandoned  Lost  Migrations  Outcome
   ============  ===========  =======  =============  ======  =========  ====  ==========  ===========
   min_size      381.0 MB/s   0.159    72%            0       0          0     0           met
   full_size     493.5 MB/s   0.680    99%            3,181   2,790      0     0           missed
   overload      488.9 MB/s   0.771    81%            1,378   285        0     80          missed
   deadline      493.5 MB/s   0.341    98%            3,250   3,230      0     0           counted
   ============  ===========  =======  =============  ======  =========  ====  ==========  ===========

Minimum-size frames at line rate meet every target. The full-size run misses by the arithmetic
above. The overload run moves 77 buckets in mid-connection with the alerts unchanged, but a
quarter of its verdicts are late at a walked ratio of 0.771, because section 8.4 holds for an
idle lane and a job queued behind one or two full-size walks of 16.2 us passes the deadline
(K20). In the deadline run every late verdict is counted, the fail-open policy releases every
late frame and the fail-closed policy none, and the frames abandoned before their walk give no
alert. No run lost a frame in the receive MACs.

8.8 Frames waiting for a flow-table set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frames of one set take the flow table one after another, each after the frame end of the one
before (6.2). A frame is pending from its lookup, just after its L4 header, to its frame end, so
a full-size TCP frame holds its set for the 1,460 bytes after its headers, 11.7 us or 1,051 core
cycles. A port whose frames share the set completes descriptors meanwhile, and they wait in its
descriptor queue (6.5) while the port goes on receiving. The table below derives the worst case,
one port sending back-to-back full-size frames of the set and another port minimum-size frames
of the same set at line rate.

.. table:: Worst case of one set at line rate

   ==============================================  ==========================================
   Figure                                          Value
   ==============================================  ==========================================
   Period of a full-size frame                     1,538 byte times, 12.3 us, 1,107 cycles
   Its next descriptor after its frame end         74 byte times (gap, preamble, headers),
                                                   53 cycles
   Minimum-size frames of the other port           one per 60.5 cycles, 18.3 per period
   Frames completing after the next descriptor     (1,107 - 53) / 60.5 = 17.4, at most 18
   Descriptor queue per port                       32 frames
   Cycles per waiting frame                        10 for a hit, 13 for an insert
   Frames of the set served per second             9.0 M for hits, 6.8 M for inserts
   ==============================================  ==========================================

The cycles per waiting frame run from one lookup of the set to the next (6.5). A waiting frame's
end is in at its take, so its lookup commits it in the cycle after the unlock. The next frame of
the set runs its prep steps during the lookup of the frame before, and its lookup follows that
commit by two cycles. They were measured in the unit cases ``set_rate_hit`` (10.02) and
``set_rate_insert`` (13.30, where some inserts retry while the victim of their way drains).

A frame's next descriptor is younger than every frame of the set that completed before it, so it
waits until they have ended. In each period the other port's frames that completed while the
full-size frame was pending therefore drain first, 18 x 10 = 180 cycles, and the next full-size
frame is then looked up and pends for the rest of its frame, at least 640 cycles. The other port
completes at most 18 frames in that time, so the queue does not grow from period to period and
the port keeps up. All 18 wait in the queue of 32, and every descriptor is taken within 4 cycles
of its offer. In ``order_min``, whose long frames are of 1,454 bytes, the long frames were looked
up at most 409 cycles after their descriptors. The other direction of the connection at 114
bytes every 2.7 us, as the acknowledgements of a TCP download, leaves at most 5 frames waiting
(unit case ``order``).

One set serves 9.0 M frames/s when its frames hit and 6.8 M frames/s when every frame opens a new
connection, so four ports of minimum-size frames in one set (5.95 M frames/s) are dispatched at
line rate either way (unit cases ``set_line`` and ``set_line3_insert``, top-level case
``set_insert_line``). A lookup keeps lane writes off its set for five of its cycles and every lane
access for one cycle on a hit and four on an insert (6.9), so the lanes of a busy set keep up with
two jobs a frame on four ports (unit cases ``set_line3_two`` and ``set_line_two``).

A front end waits at a frame end until its descriptor has been taken (3.1). A descriptor is taken
within 4 cycles of its offer while its port's queue holds fewer than 32 frames, so the front end
of a short frame can wait 1 to 4 cycles, which moves its later descriptors by less than the margin
of 9.2. It waits longer only while its port's queue is full. That needs one set to hold 32
frames of the port behind it, for example a set kept pending for 32 minimum-size frame times
(19.4 us), or the frames of one set arriving faster than it serves them for long enough. The
front end's later descriptors then complete after their bytes arrive, and their tickets follow
the takes, so the order of that set can differ from the reference model's (9.2) for frames of
other ports that complete meanwhile. Beyond that the receive FIFOs drop frames, counted in
RX_OVERFLOW. A front end also waits at a frame start while its frame store has too little room
(3.1), which the dispatcher does not cause.
