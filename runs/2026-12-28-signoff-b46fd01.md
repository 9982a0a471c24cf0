# Sign-off runs on the RTL of commit b46fd01

Commit b46fd01 holds the flow-table grant tree and the registered set index, marker request and
prep steps of run record 2026-12-28-grant-tree-ooc on top of the RTL of commit 45df216. The later
commits change documents, records and `tb/unit/flow/planted.py` only. The runs below were made on
the working tree of those commits beside the eight layout runs of run record
2026-12-28-layout-b46fd01, at load averages of 6 to 20 on the 15-core machine.

| Check | Command | Result | At commit 45df216 |
|---|---|---|---|
| CI | `make test` | `.ci/run` in a clean clone of commit 9526334 with an empty HOME passes in 947 s (images 728 s, lint 68 s, pytest 417 s, unit 473 s, top 945 s, faults 571 s): top level 47 passed with no listed miss, 3 of 3 planted faults caught | 47 passed |
| Top level | `tb/top/run.sh --ci` | 47 passed, no listed miss, `set_insert_line` and `set_retry_lanes` among them | 47 passed |
| Four-state | `make fourstate` | pass: reset ends at 17,788,352 ps (inline) and 17,789,082 ps (sensor), no unknown control output after it; the planted X gives 134,204 | the same |
| Line coverage | `make coverage` | pass: 96.8% of 4,983 lines, 95.8% from the 46 top-level runs alone, 9 unit testbenches, 1,481 s; the same seven files below 90% (K21), `rtl/core/flow_table.v` at 98.5% and `rtl/core/dispatcher.v` at 98.7% | 96.7% of 4,968 lines, 95.8% |
| Rate runs | `make rate` | 8 of 8 as listed, every figure that of commit 45df216 (run record rate-2026-12-28-b46fd01) | 8 of 8 as listed |
| Netlist smoke test | `make smoke` | pass: 8 of 8 alerts (inline) and 9 of 9 (sensor) equal to the model (synthesis 306 s and 333 s, build and run 1,067 s and 1,219 s) | pass, 8 of 8 and 9 of 9 |
| Flow unit | `tb/unit/flow/run.sh` | 56 passed, no listed miss, every rate case unchanged | 56 passed |
| Flow unit planted faults | `tb/unit/flow/planted.py` | 61 of 63 caught; faults 8 and 47 not caught, as before | 57 of 59 |
| Flow unit out of context | `tb/unit/flow/ooc.sh "1 2 3"` | pass: 124.97, 122.07, 120.34 MHz; 12,392 LUT4, 664 CCU2C, 9,311 FF, 22 DP16KD | 119.02, 114.90, 116.97 MHz, failing |

The layout's synthesis of the inline image stopped with a segmentation fault of Yosys in the
variant region, three times (once on commit 4e9ce64 and twice on b46fd01, the last time in
`OPT_CLEAN` early in `synth_ecp5`), each time beside the sensor image's synthesis and unit or
out-of-context runs. Started again while only the four sensor place-and-route runs shared the
machine, the same script on the same sources synthesized in 293 s, and that netlist was placed.
The cause is not known.

Not run again: `make model` and `make -C formal planted`, because the Murphi models and `formal/`
did not change since commit 45df216, whose runs stand (run record 2026-12-26-signoff-45df216); the
lane pair, release path, alert collector, front end, hit records and HyperRAM out of context,
whose RTL did not change; and `make release`, whose locked placement does not route (K25).
