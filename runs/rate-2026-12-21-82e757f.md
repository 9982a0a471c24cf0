# Rate runs after full replication and skipping

The two runs that were listed misses at commit 61bf61a (`runs/rate-2026-12-21-61bf61a.md`) were
repeated at commit 82e757f, which adds full replication of the 512-rule set, skipping in the
lanes, the blocked-mark spill word and ageing. Command: `make rate RATE_ARGS="--jobs 2 full_inline
mix_inline"` (10 ms of traffic, seed 1), 483 s and 475 s of wall time. The sensor runs and the
minimum-size and deadline runs were not repeated.

| Figure                     | full_inline 61bf61a | full_inline 82e757f | mix_inline 61bf61a | mix_inline 82e757f |
|----------------------------|--------------------:|--------------------:|-------------------:|-------------------:|
| Arriving bytes, MB/s       |               493.5 |               493.5 |              488.9 |              488.9 |
| Walked ratio               |               0.680 |               1.924 |              0.771 |              0.816 |
| Late verdicts              |               3,181 |                 420 |              1,378 |                  8 |
| Abandoned frames           |               2,790 |                   2 |                285 |                  0 |
| Frames lost                |                   0 |                   0 |                  0 |                  0 |
| Lanes holding each class   |                   4 |                   8 |                  4 |                  8 |
| Migrations                 |                   0 |                   0 |                 80 |                 80 |
| Alerts, hardware and model |               equal |     70 and 70, equal |              equal |   32 and 32, equal |

Full-size frames in one class now spread over all eight lanes (116.5 to 120.0 MB/s walked per
lane, 50 to 56% busy), so abandonment all but ends. The walked ratio rose to 1.92, above the 1.4 of
the specification: these frames carry payload that selects two groups of the Modbus class, and
skipping saves nothing on them (at commit 61bf61a only four lanes walked and the rest of the
work was abandoned, which is why that ratio was lower). The 420 late verdicts have two causes in
the run's cause list: a walk longer than the deadline allows (the second group of a full-size
frame) and a lane queue of several connections. Why skipping leaves these payloads walked in full
was not found in this session.

In the overload mix the late verdicts fall from 1,378 to 8 and none is abandoned, with 80 bucket
moves; lanes 0 and 1 carry 65% and 56% of their cycles against 16 to 41% on the others. Both runs
stay listed misses: full_inline for its walked ratio and late verdicts (K5), mix_inline for its
eight late verdicts (K20).
