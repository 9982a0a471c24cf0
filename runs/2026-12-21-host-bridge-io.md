# Host bridge input hold, output budget and global clocks

The host bridge budget of Interface 1.3 had no hold row at the FPGA's own input registers. With
its own figures an input can change at the ball 1.5 ns after a CLKOUT edge, while the edge reaches
the freely placed sampling flip-flops 3.0 ns after it, so hold needs 1.73 ns from ball to register
(with the 0.23 ns hold time of the database), and nothing set or checked that delay. Each of the
ten bridge inputs now passes the delay line of its own I/O cell (`DELAYG`, 59 taps, in the new
`rtl/shell/host_pads.v`). `flow/host_timing.py` reloads a routed image in nextpnr, walks every
arc from the input balls to their registers and from the output registers to the balls, sums the
fast and slow pip delays, adds the cell delays of the Trellis speed-8 database and reads the taps
from the written configuration. CI runs it with `--hold-only`, `make release` in full.

The output row also left out the board delay of CLKOUT and the output buffer, which nextpnr does
not count at an I/O endpoint (2.19 ns for data, 2.54 ns for the enable). With both included the
enable of D[7:0] misses the bridge's setup in the sensor image: `d_drive` sits 3.33 ns of routing
and logic away from the pads. The miss is listed in Interface 1.4 with its cause.

CLKOUT must stay on a global network, or the assumed insertion delay does not hold. nextpnr-ecp5
gives globals 0 to 7 only to clocks that reach a non-clock pin (block RAM clocks count, although
the EBR clock multiplexers take all sixteen globals) and hands out globals while walking its cell
table from the newest cell back. The previous `flow/globals.py` created empty buffers for all ten
clocks before packing. Packing erasures move the newest table entries into the holes they leave,
which scrambled the order. A `--pre-place` dump of the table predicted the core clock and port 1's
receive clock on general routing for the sensor netlist, and the routing log of the run agreed.
The hook now creates buffers only for the two clock-pin-only clocks, and nextpnr's own promotion
appends the other eight at the end of packing, so they are walked first.

Runs on the tree of commit 9fcabe1 with these changes, `flow/pnr.sh IMAGE build/hio build/hio 1
free` (static placer, seed 1, no lock), the two images beside each other and beside other work,
load 4 to 24. The inline netlist was made by `flow/synth.sh inline`. The sensor netlist joined the
new shell to the variant netlist that `flow/synth.sh sensor` had made from the same core RTL, with
the join commands of `flow/synth.sh`.

```
globals: shell.clk_tx, 445 clock pins, clock pins only, buffer made here
Info:     routing clock net $glbnet$clk using global 7
Info:     routing clock net $glbnet$shell.clk_tx using global 8
Clocks on general routing: 0 of 10
Input hold: host_rxf_n, buffer 0.92 + line 1.48 + routing 0.68 to shell.pins.rxf_sample_TRELLIS_FF_Q:M
  = 3.07 ns against 1.73, margin 1.34 (0.67 without routing)                          (inline)
Output setup: host_d[4].T, clock to output 0.40 + routing and logic 3.33 from
  shell.pins.d_drive_TRELLIS_FF_Q:Q + buffer 2.54 = 6.27 ns, margin -0.60           (sensor)
```

| Figure                                      | Before                      | After, sensor  | After, inline  |
|---------------------------------------------|-----------------------------|---------------:|---------------:|
| Clocks on a global network                  | 8 of 10 (sensor, old hook)  | 10 of 10       | 10 of 10       |
| `flow/globals_probe.sh`                     | 9 of 10 (old hook), FAIL    | 10 of 10, PASS |                |
| Input hold margin, worst input              | -0.19 ns (probe, no lines)  | 2.15 ns        | 1.34 ns        |
| Input setup margin before the clock delays  | 4.27 ns (probe, no lines)   | 2.77 ns        | 3.24 ns        |
| Output margin, worst output                 | 3.50 ns (table, incomplete) | -0.60 ns       | 0.67 ns        |
| Core clock                                  |                             | 90.51 MHz      | 85.43 MHz      |
| Hold violations (nextpnr)                   |                             | 0              | 0              |
| Place and route                             |                             | 7,625 s        | 5,574 s        |

The probe column is `host_pads` and `host_pins` alone on the same pins, built with the delay lines
removed, with zero taps and with 59 taps. The check failed the first two (hold missed on seven
inputs in each, "no delay line" or "delay line set to zero taps" on all ten) and passed the third. The
sensor run of the old hook was stopped in routing once its global assignment was in the log, so
it has no host figures. Every other clock met its target in both images. The inline core clock
misses 90 MHz as before (K2).

Not run: the floorplanned release flow (the shell lock predates `host_pads` and must be made
again), other seeds, `make top`, `make unit` beyond the shell unit, the netlist smoke test and the
four-state run. `make lint`, `make pytest`, the shell unit testbenches and the top-level cases
`host_reset` and `tiny_rules` passed.

## Enable one cycle ahead

The enable miss was then removed in `host_pins`: the bus is driven one cycle before the first
WR# of a write burst (state DRIVE), so the enable of D[7:0] has two periods, 16.06 ns of margin on
the 6.27 ns path above. `flow/host_timing.py` times the enable pin over two periods, and the
top-level testbench fails a run in which WR# is low without the enable in the cycle before: with
the enable switched on together with WR#, `bridge_turn` failed with 58 such errors, and with the
DRIVE state it passes. The worst output is then D[7:0] data at 0.82 ns. The cost is one CLKOUT
cycle per write burst of up to 64 bytes.
