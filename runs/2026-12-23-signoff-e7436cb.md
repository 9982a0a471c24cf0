# Sign-off runs on the RTL of commit e7436cb

Commit e7436cb holds the RTL of this layout: the registered reset copies and side-queue and
room tests, the weight-based migration target, the closed alert window, the earlier lane result
and the host messages completed across a notice. Later commits change only documents, tests and
the release harness's copy of the abandonment block. The runs below shared the machine with the
place-and-route runs of run record 2026-12-23-layout-e7436cb.

| Check | Command | Result |
|---|---|---|
| CI | `.ci/run` in a clean clone of commit e7436cb with an empty HOME | pass; images 621 s, lint 46 s, pytest 325 s, unit 463 s, top 957 s (43 passed, 1 listed miss), faults 496 s (3 of 3 caught) |
| New top-level case | `tb/top/run.sh lane_three_start` (commit 274e04c, same RTL) | pass, 1.87 ms simulated in 24 s |
| Four-state | `make fourstate` | pass: no unknown control output after the reset (ends at 17,788,352 ps inline and 17,789,082 ps sensor); the planted X gives 134,204 unknown outputs |
| Line coverage | `make coverage` at commit 67a5b2d | pass, 96.6% of 4,821 lines, 95.8% from 44 top-level runs alone; seven files below 90% (K21) |
| Murphi models | `make model` | pass: migration 72,186,834 states in 226 s, flow pipeline 2,804,779 states in 128 s |
| Rate runs | `make rate` | 8 of 8 as listed (run record rate-2026-12-23-e7436cb) |
| Flow unit out of context | `tb/unit/flow/ooc.sh "1 2 3"` | 127.50, 123.11, 121.46 MHz, all above 120 |
| Release path out of context | `flow/ooc_units.sh release sensor alert` (commit 67a5b2d for release and sensor) | inline 132.63, 134.90, 136.20; sensor 137.06, 132.36, 140.21; alert collector 151.24, 140.96, 147.10 MHz |
| Front end out of context | `tb/unit/front/ooc.sh SEED` | 143.9, 159.7, 151.8 MHz |
| Netlist smoke test | `make smoke` | pass: `tiny_rules` on the synthesized core, 8 of 8 alerts (inline) and 9 of 9 (sensor), equal to the model |

The first run of `flow/ooc_units.sh release sensor` refused both units, because the harness's
copy of the abandonment block still reset from `rst` where variant_core now uses its reset copy.
Commit 67a5b2d matches the copy, and the run above is of that tree.

The alert collector's worst path out of context is now the new drop test, from the latched port
through the horizon select and its 16-bit compare into the FIFO's word count (6.61 to 7.09 ns).
It stays above 140 MHz on every seed, against 169.9 to 171.9 MHz before.

The frame store's new check that no write lands on the oldest frame held was seen to fail once:
with the room test of the release testbench's front-end model lowered from 192 to 40 words,
`tb_release` stops with "a write at word 628 overwrites the oldest frame held".
