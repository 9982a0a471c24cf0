# Domain resets at the top level, relay causes and the host-reset watchdog

Runs: `DYER_JOBS=3 tb/top/run.sh --ci` (Verilator 5.046), `tb/top/run.sh core_reset
--simulator icarus`, `tb/unit/shell/run.sh tb_reset` (Icarus 13), on the working tree that adds
the reset cases. The machine was shared with other jobs.

## Host reset and the relays

A host reset restores WDOG_TIMEOUT to 25,000,000 and sends it to the reference domain. A
watchdog that had been turned off (timeout 0) after an expiry, or never kicked, was then dead at
once and the relays dropped, although nothing else was wrong. The supervisor now restarts the
count whenever the timeout it holds changes, as a kick does. The unit check "host reset keeps the
relays" in `tb_reset` failed with the old supervisor and passes with the new one.

```
old:  1225.060 us FAIL host reset keeps the relays     FAILED with 1 failures
new:  PASS tb_reset
```

The supervisor alone grows from 83 to 115 flip-flops and from 59 to 158 LUT4 (`yosys
synth_ecp5` of `supervisor.v` on its own). The full images were not synthesized or placed again.

## Top-level cases

Eight cases were added. All 27 CI runs and the comparator self-test pass (`top: 28 passed, 0
failed, 0 listed misses`, about 8.5 min of wall time with three runs side by side). The figures
below are from that run.

| Case | Simulated | Wall | Relays down (ns from traffic zero) | Probes refused |
|---|---|---|---|---|
| `rx_hold` | 804 us | 7.5 s | never | |
| `tx_reset` | 843 us | 7.0 s | never | |
| `host_reset` | 802 us | 6.0 s | never | |
| `core_reset` | 935 us | 7.8 s | 65,780 to 85,900 (reset 65,704 to 85,704) | 4 of 13 |
| `ref_reset` | 959 us | 10.5 s | 65,704 to 106,320 | 0 of 105 |
| `pll_a_loss` | 846 us | 9.0 s | 65,704 to 115,800 (lock back at 115,704) | |
| `pll_b_loss` | 954 us | 9.3 s | 65,704 to 97,340 (lock back at 85,704) | 46 of 85 |
| `watchdog_stall` | 772 us | 6.9 s | 39,100 to 118,780 (expiry 38,400, kick 118,400) | |

The reload after a variant reset was answered 43 to 64 us after its nominal SWAP time, because
every register write waits for its round trip through the register crossing. The first version
of the cases let frames start 20 us after the nominal time, so they met the registers of bank 0
and went uninspected in both the device and the model. The quiet time is now the nominal SWAP
plus twice the nominal load time plus 20 us, and the model refuses a reload hint beyond it.

## Reset assertions on a broken design

A copy of `rtl/shell` with the hold input of the receive MAC tied low (`.hold (1'b0)` in
`rx_port.v`) was run on `core_reset` with `--design`. The assertions fired and failed the run:

```
506581429 tb_top: rx FIFO write, port 2 while the logic behind it is in reset
reset_violations 41
compare: testbench: testbench control errors: 41
```

## Four-state runs

Every new case was also run on Icarus (`--simulator icarus`), with the same comparison and the
check for unknown control outputs. All pass, at 2.9 to 5.7 us/s.

## Not run

The full CI (`make test`) with lint, synthesis, place and route and packing of both images was
not run. Lint (`flow/lint.sh`) and the unit tests (`pytest tests/unit`) were.
