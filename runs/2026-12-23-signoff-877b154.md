# Sign-off runs on the RTL of commit 877b154

Commit 877b154 holds the frame-end lookup at hand-off and the write-back hold of the release
queue (run record 2026-12-23-lane-bucket-877b154). The commits after it up to fa5ed30 change only
a simulation check, comments, documents and tests, and their synthesized RTL is that of 877b154.
The first runs below were made on one machine with the layout runs of commit 877b154, and the
second set, after that machine was replaced, on tree fa5ed30 beside the layout runs of run record
2026-12-23-layout-877b154.

| Check | Command | Result | At commit 92d85dd |
|---|---|---|---|
| CI | `make test`, and `.ci/run` in a clean clone with an empty HOME | `make test` passes on 877b154; `make test` passes on fa5ed30 (images 562 s, lint 36 s, pytest 272 s, unit 327 s, top 753 s, faults 392 s); top level 45 passed with no listed miss, 3 of 3 planted faults caught; `.ci/run` passes on commit 0f472ce (images 492 s, lint 40 s, pytest 257 s, unit 368 s, top 718 s, faults 403 s) | top 44 passed, 1 listed miss (`lane_bucket`) |
| Four-state | `make fourstate` (fa5ed30) | pass: reset ends at 17,788,352 ps (inline) and 17,789,082 ps (sensor), no unknown control output after it; the planted X gives 134,204 | the same |
| Line coverage | `make coverage` (fa5ed30) | pass: 96.5% of 4,883 lines, 95.6% from the 44 top-level runs alone, 9 unit testbenches, 978 s; the same seven files below 90% with the same figures (K21) | 96.6% of 4,820 lines, 95.8% |
| Murphi models | `make model` | pass on 877b154 (migration 72,186,834 states in 146 s, flow pipeline 2,804,779 states in 113 s) and on fa5ed30 (the same states in 145 s and 119 s). Neither model holds the frame store or abandonment | not run |
| Rate runs | `make rate` (877b154) | 8 of 8 as listed (run record rate-2026-12-23-877b154) | 8 of 8 as listed |
| Netlist smoke test | `make smoke` | inline pass on 877b154; sensor pass on fa5ed30, 9 of 9 alerts equal to the model (synthesis 292 s, build and run 985 s) | pass, 8 of 8 and 9 of 9 |
| Unit testbenches | `make unit` on commit 89a9f60, the tree with the release, lane and frame-end tests | 6 of 6 pass; 6 of 6 again in the CI run of commit 0f472ce | 6 of 6 |
| Lane pair out of context | `tb/unit/lane/ooc.sh ooc_pair_io "1 2 3"` | 126.25, 127.10, 125.31 MHz; 4,626 LUT4, 854 CCU2C, 5,440 FF; the same figures on both machines | not run (121.2, 119.98, 128.0 MHz at commit 2509082) |
| Release path out of context | `flow/ooc_units.sh release sensor` | inline 138.26, 140.65, 130.24; sensor 135.06, 128.32, 134.30 MHz; the same figures on both machines | inline 127.05, 132.47, 131.65; sensor 133.21, 138.73, 123.82 MHz |

The first release run on the first machine was started from the sources of the main checkout
instead of those of commit 877b154, and its figures were thrown away. The lane pair's worst path
is the transition loop on seeds 1 and 3 (a TRANS read into another TRANS block's address, 3.4 ns
of route) and a lane's job register into the reset of a retire-stage register on seed 2 (5.9 ns
of route). The release unit's worst paths run from a queue's free status RAM into its pick or
deadline offset, or from the engine status copy into the status RAMs.

The Murphi models were not changed for commit 877b154 and do not model the `fin` hold, so their
pass says nothing about it. The hold's eight-cycle bound is watched only by the simulation check
of `variant_core`, which printed no line in any run above.

Not run again: the alert collector, flow unit and front end out of context (their RTL did not
change), and `make release`, whose locked placement does not route (K25).
