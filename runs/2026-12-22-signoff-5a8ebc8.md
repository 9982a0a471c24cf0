# Sign-off checks on the RTL of commit 5a8ebc8

Runs on the RTL of commit 5a8ebc8 (room retry and job cost of migration, early pick of a set's
next frame with descriptor queues of 32, the registered take of the release queue, the lanes'
own copy of the TRANS steal and the release sender's output stage), on the machine shared with
six place-and-route runs.

| Check | Command | Result |
|---|---|---|
| CI | `.ci/run` in a clean clone with an empty HOME | PASS in 803 s: lint 36 s, pytest 289 s (846 passed, 13 skipped), unit 463 s (six testbenches), faults 503 s, top 42 passed, images 566 s |
| CI after the last RTL change | `make top` on commit b90e0dc | 42 passed, 0 failed |
| Line coverage | `DYER_JOBS=3 make coverage` | PASS, 96.6% of 4,753 lines, 95.6% from the 41 top-level runs alone, 1,199 s |
| Four-state run after reset | `make fourstate` | PASS, the reset ends at 17,788,352 ps (inline) and 17,789,082 ps (sensor), no unknown control output afterwards; the planted X gives 134,204 unknown outputs and fails |
| Rate runs | `make rate` | 8 of 8 runs as listed (`runs/rate-2026-12-22-5a8ebc8.md`) |
| Flow unit out of context | `tb/unit/flow/ooc.sh` | 124.36, 125.50 and 125.34 MHz on seeds 1 to 3 against 120 |
| Netlist smoke test | `make smoke` | PASS, `tiny_rules` on the synthesized core: 8 of 8 alerts (inline) and 9 of 9 (sensor), no difference to the model; synthesis 280 and 323 s, build and run 960 and 1,079 s |
| Murphi models | `make model` | not run; neither model changed since the run on the RTL of commit 264d139 (`runs/2026-12-22-signoff-264d139.md`) |

```
total                                4753   4546   4591   96.6%
coverage: top level alone 95.6% (41 runs), with 9 unit testbenches 96.6%
coverage: PASS (96.6% of 4753 lines, 1199 s)
```

Seven files stay below 90% line coverage, the eight of the run on commit 264d139 without
`release_tx.v`, which the output stage's new unit checks raise to 97.4%. The dispatcher reaches
97.7% of its lines and the flow table 98.2%.

The last RTL change, commit b90e0dc, takes `tx_down` out of the release sender's `tx_valid`. It
touches only the inline image, and after it the release unit bench and `make top` were run
again (42 passed). Coverage, the four-state run, the rate runs and the inline smoke test ran on
the RTL before it. The sensor netlist is the same for both commits.
