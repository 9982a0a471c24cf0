# Rate runs of both images, 10 ms at line rate

`make rate RATE_ARGS="--jobs 4"` ran the eight runs of the rate list on commit 61bf61a with the
rate-run files of this change added (`tb/rate`, `sw/dyer/traffic/rate.py`, the `rate` target),
seed 1, 10 ms of traffic each, four runs side by side at a load average of 17 to 22. The whole
target took 21 min 43 s, of which 3 min 45 s were the two Verilator builds. The analysis was then
corrected to map a moved bucket through the dispatcher's effective bucket (Specification 6.5)
instead of the hash bucket, and `make rate RATE_ARGS="--jobs 4 --reuse"` compared and judged the
same run folders again in 21 s. Only the migration figures changed: 77 of the 80 moves of the
overload mix are now seen in mid-connection, where the hash bucket had shown 18 moves of buckets
without traffic. The target ends with `rate: 8 of 8 runs as listed, 0 not`.

| Run | Outcome | Simulated | Wall time | Notes |
|---|---|---|---|---|
| min_inline | pass | 45,859.5 us | 555 s | every check met |
| min_sensor | pass | 45,859.5 us | 554 s | every check met |
| full_inline | listed miss | 45,862.4 us | 538 s | 3,181 late verdicts, 2,790 frames abandoned (K3, K5) |
| full_sensor | listed miss | 45,862.4 us | 547 s | 3,181 late verdicts, 2,791 frames abandoned (K3, K5) |
| mix_inline | listed miss | 45,869.9 us | 522 s | 1,378 late verdicts, 285 frames abandoned (K20) |
| mix_sensor | listed miss | 45,869.9 us | 471 s | 1,378 late verdicts, 285 frames abandoned (K20) |
| late_open | pass | 45,864.5 us | 516 s | 3,250 late frames, every one released |
| late_closed | pass | 45,864.5 us | 522 s | 3,250 late frames, none released |

## Speed

A trial at 0.5 ms of traffic (`--duration-us 500`) took 284 to 384 s a run at 100 to 146 us of
simulated time per second, three runs side by side. The boot load of the 512-rule image is
35.0 ms of the 45.9 ms simulated in a 10 ms run, so it takes about three quarters of the wall
time. The runs use the CI build options (`-O3`, no trace, one thread) and reached 85 to 100 us/s
with four side by side. Model and comparison take 2 to 5 s a run, so neither needed a change.

## Minimum-size frames

Both images meet every target: 59,524 frames of 192 connections over all ten classes, no frame
lost, late or abandoned, and the alerts equal the model's. The lanes are unevenly loaded (busy
from 23% on lanes 2 and 3 to 72% on lanes 0 and 1), and the lane backlog never passed 102 bytes.

| Figure | min_inline | min_sensor |
|---|---|---|
| Traffic time (us) | 9,999.9 | 9,999.9 |
| Frames sent | 59,524 | 59,524 |
| Port load, share of line rate | 1.0000 to 1.0000 | 1.0000 to 1.0000 |
| Arriving bytes | 3,809,536 (381.0 MB/s) | 3,809,536 (381.0 MB/s) |
| Walked bytes | 604,560 (60.5 MB/s) | 604,560 (60.5 MB/s) |
| Walked ratio | 0.159 | 0.159 |
| Released bytes | 3,809,536 (381.0 MB/s) | 0 (0.0 MB/s) |
| Late frames | 0 (0 / 0 / 0 / 0) | 0 (0 / 0 / 0 / 0) |
| Late frames released | 0 | 0 |
| Abandoned frames | 0 (0 / 0 / 0 / 0) | 0 (0 / 0 / 0 / 0) |
| Frames lost | 0 | 0 |
| Lane jobs, 0 to 7 | 13,795 / 13,795 / 4,650 / 4,650 / 11,780 / 11,780 / 11,784 / 11,782 | 13,795 / 13,795 / 4,650 / 4,650 / 11,780 / 11,780 / 11,784 / 11,782 |
| Lane walked MB/s, 0 to 7 | 9.9 / 9.9 / 2.8 / 2.8 / 7.1 / 7.1 / 10.4 / 10.4 | 9.9 / 9.9 / 2.8 / 2.8 / 7.1 / 7.1 / 10.4 / 10.4 |
| Lane busy, 0 to 7 | 72% / 72% / 23% / 24% / 60% / 60% / 64% / 65% | 72% / 72% / 23% / 24% / 60% / 60% / 64% / 65% |
| Peak lane backlog (B) | 102 | 102 |
| Migrations | 0 (0 in mid-connection) | 0 (0 in mid-connection) |
| Victim-buffer stalls, evictions | 0, 0 | 0, 0 |
| Receive stalls (cycles, store full / dispatcher) | 0 / 0 | 0 / 0 |
| Alerts, hardware and model | 125 and 125, equal | 125 and 125, equal |

## Full-size frames of one class

Every frame of tcp/502 needs two groups walked in full, 2 x 1,460 bytes, so the four ports ask
for 949 MB/s of walking. The class is held by lanes 4 to 7 only (K3), which walk 81 to 84 MB/s
each at 95 to 99% busy, while lanes 0 to 3 stay idle. Almost every verdict is late, and the store
abandons 2,790 frames that were released by policy before they were walked, so the walked ratio
of 0.680 is low because those frames went uninspected. No frame was lost. The store-full stalls
held the receive FIFOs for 9,033 core cycles in the inline image and 14,330 in the sensor image
without an overflow. Of the late frames, 3,056 waited in their lane's queue past the deadline and
125 reached their lane in time but were walked past it.

| Figure | full_inline | full_sensor |
|---|---|---|
| Traffic time (us) | 10,003.1 | 10,003.1 |
| Frames sent | 3,252 | 3,252 |
| Port load, share of line rate | 1.0000 to 1.0000 | 1.0000 to 1.0000 |
| Arriving bytes | 4,936,536 (493.5 MB/s) | 4,936,536 (493.5 MB/s) |
| Walked bytes | 3,357,753 (335.7 MB/s) | 3,357,698 (335.7 MB/s) |
| Walked ratio | 0.680 | 0.680 |
| Released bytes | 4,936,536 (493.5 MB/s) | 0 (0.0 MB/s) |
| Late frames | 3,181 (795 / 805 / 788 / 793) | 3,181 (795 / 805 / 788 / 793) |
| Late frames released | 3,181 | 0 |
| Abandoned frames | 2,790 (650 / 725 / 701 / 714) | 2,791 (651 / 723 / 703 / 714) |
| Frames lost | 0 | 0 |
| Lane jobs, 0 to 7 | 0 / 0 / 0 / 0 / 1,620 / 1,628 / 1,632 / 1,624 | 0 / 0 / 0 / 0 / 1,620 / 1,628 / 1,632 / 1,624 |
| Lane walked MB/s, 0 to 7 | 0.0 / 0.0 / 0.0 / 0.0 / 82.3 / 80.9 / 83.9 / 80.9 | 0.0 / 0.0 / 0.0 / 0.0 / 82.2 / 80.9 / 83.9 / 80.9 |
| Lane busy, 0 to 7 | 0% / 0% / 0% / 0% / 97% / 95% / 99% / 95% | 0% / 0% / 0% / 0% / 97% / 95% / 99% / 95% |
| Peak lane backlog (B) | 27,740 | 27,740 |
| Migrations | 0 (0 in mid-connection) | 0 (0 in mid-connection) |
| Victim-buffer stalls, evictions | 0, 0 | 0, 0 |
| Receive stalls (cycles, store full / dispatcher) | 9,033 / 0 | 14,330 / 0 |
| Alerts, hardware and model | 21 and 21, equal | 21 and 21, equal |

## Overload mix with migration

Four heavy tcp/2404 connections on the buckets of lane 0 send every third frame of every port at
full size, among 160 light connections of all classes and sizes. The heavy buckets 0, 8 and 24
left lane 0 within 136 us. In all, 80 moves were made, 77 of them with frames of the bucket
before the move and jobs after it, and the alerts still equal the single-lane model's. Twenty of
the 55 buckets moved two or three times, some of them back to a lane that they had left, each
move at least the 1 ms cool-down after the one before.

The lanes walk 377 MB/s of the 720 MB/s they can, with a walked ratio of 0.771 and lanes 40 to
81% busy, yet 1,378 of 5,383 verdicts are late and 285 frames are abandoned. Of the late frames,
807 waited in a lane queue past the deadline and 571 reached their lane in time but were walked
past it. The latency of Specification 8.4 assumes an idle lane, and a job queued behind one or two
full-size walks (16.2 us each) passes the 24 us deadline (K20). The dispatcher also held the
receive FIFOs for 6,720 core cycles with descriptors not taken, and counted 395 victim-buffer
stalls with no eviction. Neither was examined further.

| Figure | mix_inline | mix_sensor |
|---|---|---|
| Traffic time (us) | 10,010.7 | 10,010.7 |
| Frames sent | 5,383 | 5,383 |
| Port load, share of line rate | 1.0000 to 1.0000 | 1.0000 to 1.0000 |
| Arriving bytes | 4,894,436 (488.9 MB/s) | 4,894,436 (488.9 MB/s) |
| Walked bytes | 3,773,485 (376.9 MB/s) | 3,773,485 (376.9 MB/s) |
| Walked ratio | 0.771 | 0.771 |
| Released bytes | 4,894,436 (488.9 MB/s) | 0 (0.0 MB/s) |
| Late frames | 1,378 (555 / 173 / 510 / 140) | 1,378 (555 / 173 / 510 / 140) |
| Late frames released | 1,378 | 0 |
| Abandoned frames | 285 (124 / 28 / 111 / 22) | 285 (124 / 28 / 111 / 22) |
| Frames lost | 0 | 0 |
| Lane jobs, 0 to 7 | 764 / 838 / 691 / 742 / 694 / 638 / 788 / 662 | 764 / 838 / 691 / 742 / 694 / 638 / 788 / 662 |
| Lane walked MB/s, 0 to 7 | 63.6 / 48.8 / 66.4 / 56.8 / 31.0 / 36.7 / 40.1 / 31.9 | 63.6 / 48.8 / 66.4 / 56.8 / 31.0 / 36.7 / 40.1 / 31.9 |
| Lane busy, 0 to 7 | 79% / 60% / 81% / 68% / 40% / 45% / 52% / 40% | 79% / 60% / 81% / 68% / 40% / 45% / 52% / 40% |
| Peak lane backlog (B) | 10,514 | 10,514 |
| Migrations | 80 (77 in mid-connection) | 80 (77 in mid-connection) |
| Victim-buffer stalls, evictions | 395, 0 | 395, 0 |
| Receive stalls (cycles, store full / dispatcher) | 0 / 6,720 | 0 / 6,720 |
| Alerts, hardware and model | 31 and 31, equal | 31 and 31, equal |

## One connection per lane past the deadline

One tcp/502 connection per segment sends full-size frames both ways, so both directions and
both groups of each direction fall on one lane (lane 5 or 6), 475 MB/s of walking against
90 MB/s (Specification 8.3). Every verdict but those of the first frames of ports 0 and 2 is
late, the late counter equals the late frame events, and 3,230 of the 3,252 frames are abandoned
unwalked, so their hits give no alert in the hardware or in the model, which takes the
abandonments as hints. Under fail-open every late frame is released, and under fail-closed none
is (the two frames released are those on-time first frames). All late frames but the first frames
of ports 1 and 3 are put down to one connection above one lane's rate.

| Figure | late_open | late_closed |
|---|---|---|
| Traffic time (us) | 10,003.1 | 10,003.1 |
| Frames sent | 3,252 | 3,252 |
| Port load, share of line rate | 1.0000 to 1.0000 | 1.0000 to 1.0000 |
| Arriving bytes | 4,936,536 (493.5 MB/s) | 4,936,536 (493.5 MB/s) |
| Walked bytes | 1,684,649 (168.4 MB/s) | 1,684,649 (168.4 MB/s) |
| Walked ratio | 0.341 | 0.341 |
| Released bytes | 4,936,536 (493.5 MB/s) | 3,036 (0.3 MB/s) |
| Late frames | 3,250 (812 / 813 / 812 / 813) | 3,250 (812 / 813 / 812 / 813) |
| Late frames released | 3,250 | 0 |
| Abandoned frames | 3,230 (807 / 808 / 807 / 808) | 3,230 (807 / 808 / 807 / 808) |
| Frames lost | 0 | 0 |
| Lane jobs, 0 to 7 | 0 / 0 / 0 / 0 / 0 / 3,252 / 3,252 / 0 | 0 / 0 / 0 / 0 / 0 / 3,252 / 3,252 / 0 |
| Lane walked MB/s, 0 to 7 | 0.0 / 0.0 / 0.0 / 0.0 / 0.0 / 81.5 / 81.5 / 0.0 | 0.0 / 0.0 / 0.0 / 0.0 / 0.0 / 81.5 / 81.5 / 0.0 |
| Lane busy, 0 to 7 | 0% / 0% / 0% / 0% / 0% / 98% / 98% / 0% | 0% / 0% / 0% / 0% / 0% / 98% / 98% / 0% |
| Peak lane backlog (B) | 27,740 | 27,740 |
| Migrations | 0 (0 in mid-connection) | 0 (0 in mid-connection) |
| Victim-buffer stalls, evictions | 0, 0 | 0, 0 |
| Receive stalls (cycles, store full / dispatcher) | 0 / 0 | 0 / 0 |
| Alerts, hardware and model | 0 and 0, equal | 0 and 0, equal |

## Not checked

Only seed 1 was run. The sensor image captures nothing, because the capture path ends at the
capture writer (K7). The frame causes are the analysis's reading of the monitor lines (README of
the rate runs, section 4), not a trace of each frame, and the full list of every lost, late or
abandoned frame with its cause is `causes.txt` of each run in the build folder, which is not kept.
No run was repeated to see whether the late counts vary between identical runs.
