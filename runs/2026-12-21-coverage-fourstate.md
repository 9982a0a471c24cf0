# Line coverage of the testbench and the four-state run after reset

Runs: `DYER_JOBS=3 make coverage` (Verilator 5.046) and `make fourstate` (Icarus Verilog 13), on
the working tree of commit 65f1d0c with the coverage and four-state scripts added. The RTL is
that of 65f1d0c. The machine was shared with other jobs (load average 20 to 26).

## Line coverage

`tb/top/coverage.py` builds the top-level testbench of both images with `--coverage-line`, runs
the CI set, builds and runs nine unit testbenches under Verilator with the same option, and
merges the data with `verilator_coverage`. Every run passed (`top: 28 passed, 0 failed, 0 listed
misses`, nine units `pass`). The whole target took 20 min 28 s, of which 8.6 min went to the two
coverage builds, 10.0 min to the CI runs and 1.8 min to the unit testbenches.

```
total                                3909   3737   3780   96.7%
coverage: top level alone 95.6% (27 runs), with 9 unit testbenches 96.7%
coverage: PASS (96.7% of 3909 lines, 1228 s)
```

The unit testbenches add 43 lines, most of them in the transmit and receive MACs.

| File | Top-level runs | With unit testbenches |
|---|---|---|
| `mac_tx.v` | 87.5% | 100.0% |
| `mac_rx.v` | 88.9% | 96.8% |
| `tx_port.v` | 75.0% | 93.2% |
| `regs.v` | 90.3% | 94.4% |
| total | 95.6% | 96.7% |

Six files stay below 90%: `record_port.v` 84.1%, `pf_scan.v` 85.0%, `lane_issue.v` 86.2%,
`shell_registers.v` 86.2%, `domain_sequencer.v` 89.7% and `release_tx.v` 89.8%. Their missing
lines are cuts by a reset in mid-transfer, which the reset cases keep out, register reads that
the traffic file cannot ask for, and coinciding events that no case aims at. No case was added,
because the total is above the target. The files are listed as a known issue.

`tb_host` (22 failed checks on record header order) and `tb_abandon` (time-out, no abandonment)
fail under Verilator and run only on Icarus in `make unit`, so they add nothing. The front, lane
and flow unit testbenches are driven from Python and were not tried.

The script was seen to fail on bad input. The first three lines come from its first version,
before the unit testbenches were added, and the first is the inline image alone, because the
capture writer exists only in the sensor image.

```
--cases tiny_rules           coverage: FAIL: rtl/core/capture_writer.v has procedural code but no coverage point
coverage.dat of vlan moved   coverage: FAIL: no coverage data from vlan (.../ci_vlan/coverage.dat)
line added to merged.info    unparsed line 'garbage line'
--report-only --minimum 97   coverage: FAIL: 96.7% of RTL lines, below 97%
coverage.dat of tb_tx moved  coverage: FAIL: no coverage data from tb_tx (.../units/tb_tx/coverage.dat)
```

## Four-state run

`flow/fourstate.sh` runs `non_ip` on Icarus with `--xcheck-reset`, so the check for unknown
outputs starts when every domain reset of the shell has been released after configuration. The
check now also covers the transmit data while TX_CTL is high, the bridge data while WR# is low,
and MDIO and the HyperRAM bus as pulled on the board.

| Run | Image | Reset ends | Unknown outputs | Wall time |
|---|---|---|---|---|
| Design as committed | inline | 17,788,352 ps | 0 | 123 s |
| Design as committed | sensor | 17,789,082 ps | 0 | 127 s |
| Blink counter without reset | inline | 17,788,352 ps | 133,597 | 140 s |

The planted run removes `blink <= 24'd0;` from the reset branch of a copy of `supervisor.v`. The
counter then stays X, and so does LED 0:

```
17792001 tb_top: unknown control output 0000001x000000000000000001101111 data 0000000000000000000000001111000000000
fourstate: planted X, exit 1, 133597 unknown outputs
fourstate: PASS
```

The target took 6 min 32 s. With the wider check in `tb_top.v`, the CI set on Verilator still
passes (`DYER_JOBS=2 tb/top/run.sh --ci`: `top: 28 passed, 0 failed, 0 listed misses`, 13 min
44 s), as does `pytest tests/unit` (681 passed, 10 skipped).

## Not run or not checked

- The smoke test on the synthesized netlist was not built or run.
- Neither target is part of `make test`. They were not run from a clean checkout.
- The four-state run covers one case per image. Later domain resets are not in it.
- Verilator counts no continuous assignment, so five structural files carry no line at all.
