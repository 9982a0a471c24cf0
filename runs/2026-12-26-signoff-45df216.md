# Sign-off runs on the RTL of commit 45df216

Commit 45df216 holds the frame end taken by its lookup, the narrow set lock and the room wait of
run record 2026-12-25-set-line-mend, with the fin registers and the registered store-room test of
run record 2026-12-25-fin-room-ooc. The commits after it change documents, records, the
Murphi model and, in commit 8f51dc2, two RTL comments, whose out-of-context synthesis of the flow
unit gives the same cell counts, so their logic is that of 45df216. The runs below were made on
trees 33c92e6 to f0ee60f beside the eight layout runs of run record 2026-12-26-layout-45df216, at load
averages of 13 to 21 on the 15-core machine.

| Check | Command | Result | At commit 877b154 |
|---|---|---|---|
| CI | `make test` | `.ci/run` in a clean clone of commit b9d3665 with an empty HOME passes in 1,250 s (images 931 s, lint 69 s, pytest 538 s, unit 787 s, top 1,247 s, faults 831 s): top level 47 passed with no listed miss, 3 of 3 planted faults caught | 45 passed |
| Four-state | `make fourstate` | pass: reset ends at 17,788,352 ps (inline) and 17,789,082 ps (sensor), no unknown control output after it; the planted X gives 134,204 | the same |
| Line coverage | `make coverage` | pass: 96.7% of 4,968 lines, 95.8% from the 46 top-level runs alone, 9 unit testbenches, 2,263 s; the same seven files below 90% (K21), `lane_retire.v` at 87.9% | 96.5% of 4,883 lines, 95.6% |
| Murphi models | `make model` | pass: migration 72,186,834 states in 193 s, flow pipeline 673,493 states in 169 s | 72,186,834 and 2,804,779 states |
| Murphi planted faults | `make -C formal planted` on the model commit 7286980 | 15 of 15 caught (3 in the migration model, 12 in the flow pipeline, 5 of them new) | 10 of 10 |
| Rate runs | `make rate` | 8 of 8 as listed (run record rate-2026-12-26-45df216) | 8 of 8 as listed |
| Netlist smoke test | `make smoke` | pass: 8 of 8 alerts (inline) and 9 of 9 (sensor) equal to the model (synthesis 597 s and 638 s, build and run 2,230 s and 2,450 s) | pass, 8 of 8 and 9 of 9 |
| Flow unit | `tb/unit/flow/run.sh` | 56 passed, no listed miss | 53 passed, 3 listed misses |
| Flow unit planted faults | `tb/unit/flow/planted.py` | 57 of 59 caught; fault 8 (a move while side-queue jobs run) is not caught, as before, and fault 47 (frame ends ahead of another set's lookup) no longer moves a rate (run record 2026-12-25-set-line-mend) | |
| Flow unit out of context | `tb/unit/flow/ooc.sh "1 2 3"` | 119.02, 114.90, 116.97 MHz, below 120 MHz (K32); 12,238 LUT4, 664 CCU2C, 9,313 FF, 22 DP16KD | 127.50, 123.11, 121.46 MHz at commit e7436cb |
| Lane pair and release path out of context | run record 2026-12-25-fin-room-ooc | lane pair 118.43, 132.84, 130.11 MHz (K32); release 145.94 to 148.46 (inline), 138.37 to 143.16 (sensor) | 126.25, 127.10, 125.31; 130.24 to 140.65, 128.32 to 135.06 |

The first netlist smoke run stopped with a segmentation fault of Yosys in the synthesis of the
inline core, while eight place-and-route runs and three rate runs shared the machine. The same
script on the same sources then synthesized in 597 s, and the fault did not come back, so its
cause is not known.

The first version of the waiting heads' room test held the flow unit at 106.66, 109.60 and
106.17 MHz out of context. A first layout of that version was stopped before routing, and the test
was split into three registered steps (commit 45df216). The figures above are of that commit.

Not run again: the alert collector, front end, hit records and HyperRAM out of context (their RTL
did not change), and `make release`, whose locked placement does not route (K25).
