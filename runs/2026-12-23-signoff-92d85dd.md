# Sign-off runs on the RTL of commits e7436cb and 92d85dd

Commit e7436cb holds the registered reset copies and side-queue and room tests, the
weight-based migration target, the closed alert window, the earlier lane result and the host
messages completed across a notice. Commit 92d85dd adds one change, the store's room taken in one
subtraction, which gives the same `fs_room` for every input (checked over all 2^21 combinations
of tail, write pointer and held flag), so every simulation of it matches e7436cb cycle for cycle.
The later commits change only documents and tests. The runs shared the machine with the
place-and-route runs of run record 2026-12-23-layout-92d85dd.

| Check | Command | e7436cb | 92d85dd |
|---|---|---|---|
| CI | `.ci/run` in a clean clone with an empty HOME | pass; images 621 s, lint 46 s, pytest 325 s, unit 463 s, top 957 s (43 passed, 1 listed miss), faults 496 s (3 of 3 caught) | pass in clean clones of commits ee3149b (images 476 s, lint 32 s, pytest 243 s, unit 358 s, top 657 s, faults 382 s) and ec7280b (422, 35, 210, 326, 610 and 348 s); top 44 passed, 1 listed miss (`lane_bucket`: port 1 365 of 400 frames, 67 overflows, as at e7436cb) |
| New top-level case | `tb/top/run.sh lane_three_start` | pass at commit 274e04c, 1.87 ms simulated in 24 s | pass in CI |
| Four-state | `make fourstate` | pass | pass: reset ends at 17,788,352 ps (inline) and 17,789,082 ps (sensor), no unknown control output after it; the planted X gives 134,204 |
| Line coverage | `make coverage` | 96.6% of 4,821 lines (commit 67a5b2d) | 96.6% of 4,820 lines, 95.8% from the 44 top-level runs alone, 9 unit testbenches; the same seven files below 90% (K21) |
| Murphi models | `make model` | pass: migration 72,186,834 states in 226 s, flow pipeline 2,804,779 states in 128 s | not run; neither model holds the frame store |
| Rate runs | `make rate` | 8 of 8 as listed | 8 of 8 as listed, every figure as at e7436cb (run record rate-2026-12-23-e7436cb) |
| Netlist smoke test | `make smoke` | pass, 8 of 8 and 9 of 9 alerts | pass, 8 of 8 (inline) and 9 of 9 (sensor) alerts equal to the model |
| Flow unit out of context | `tb/unit/flow/ooc.sh "1 2 3"` | 127.50, 123.11, 121.46 MHz | unit unchanged |
| Release path out of context | `flow/ooc_units.sh release sensor` | inline 132.63, 134.90, 136.20; sensor 137.06, 132.36, 140.21 MHz | inline 127.05, 132.47, 131.65; sensor 133.21, 138.73, 123.82 MHz |
| Alert collector out of context | `flow/ooc_units.sh alert` | 151.24, 140.96, 147.10 MHz | unit unchanged |
| Front end out of context | `tb/unit/front/ooc.sh SEED` | 143.9, 159.7, 151.8 MHz | unit unchanged |

The first run of `flow/ooc_units.sh release sensor` on e7436cb refused both units, because the
harness's copy of the abandonment block still reset from `rst` where variant_core now uses its
reset copy. Commit 67a5b2d matches the copy, and the figures above come from that harness.

The alert collector's worst path out of context is now the new drop test, from the latched port
through the horizon select and its 16-bit compare into the FIFO's word count (6.61 to 7.09 ns),
against 169.9 to 171.9 MHz before. The release path's worst paths run from the status RAMs into
the abandonment and release offsets; none runs through the store's room.

The frame store's check that no write lands on the oldest frame held was seen to fail once: with
the room test of the release testbench's front-end model lowered from 192 to 40 words,
`tb_release` stops with "a write at word 628 overwrites the oldest frame held".
