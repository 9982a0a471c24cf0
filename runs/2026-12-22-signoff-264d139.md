# Sign-off checks on the RTL of commit 264d139

Runs on the RTL of commit 264d139 (request copies in the dispatcher), on a machine shared with
place-and-route runs. The logs were kept under the build folder of that machine, which was not
kept, so only the figures below remain.

| Check | Command | Result |
|---|---|---|
| Line coverage | `make coverage` | PASS, 96.6% of 4,705 RTL lines, 95.8% from the top-level cases alone |
| Four-state run after reset | `make fourstate` | PASS, the reset ends at 17,788,352 ps (sensor) and 17,789,082 ps (inline), no unknown control output afterwards; the planted X gives 134,204 unknown outputs and fails |
| Murphi models | `make model` | PASS, migration 72,186,834 states in 192 s, flow-table pipeline 2,804,779 states in 171 s, both within 300 s |
| Netlist smoke test, inline | `flow/netlist_smoke.sh inline` | PASS after the testbench hooks were guarded for a netlist core (`-DTB_NETLIST`), 1,501 s from build to compare |
| Netlist smoke test, sensor | `flow/netlist_smoke.sh sensor` | not finished when the session ended, no result |
| Flow unit out of context | `tb/unit/flow/ooc.sh`, seeds 1 to 3 | 121.94, 109.95 and 117.59 MHz against 120 |

Eight files stay below 90% line coverage: `lane_issue.v` 87.2%, `lane_retire.v` 87.1%,
`pf_scan.v` 85.0%, `release_tx.v` 89.8%, `capture_dma.v` 89.6%, `domain_sequencer.v` 89.7%,
`record_port.v` 87.8% and `shell_registers.v` 87.2%. The new lines of `lane_retire.v` that no case
reaches are counter 1 loads and expiry, coinciding events and the byte_test operators `<`, `&`
and `!=`, which no rule of the cases uses.

Before the guard the netlist smoke test did not build, because the testbench hooks read
`swap_pending` and the lane walk counters inside the core, which a netlist does not have.

Out of context the worst path of seed 2 runs from the flow table's `hot_ready` through `hot_busy`
into the clock enable of `inf_ref`, and is mostly routing, so seeds 2 and 3 miss 120 MHz there.
`make rate` was not run on this RTL.
