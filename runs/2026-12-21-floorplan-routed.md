# Locked shell on the current design: lock, areas, global clocks and routed runs

Runs on the work tree of commit dfbb548 with the floorplan changes, on a machine shared with
other jobs, at most three of these runs at a time: `make lock` twice, `flow/pnr.sh IMAGE DIR DIR
SEED ci` (timing reported, not enforced) for both images, `flow/pnr.sh inline DIR DIR 1 free`,
`flow/hold_probe.sh`, `DYER_JOBS=2 tb/top/run.sh --ci`, `tb/unit/shell/run.sh`, `flow/lint.sh`
and `pytest tests/unit`. `make release` itself was not run.

## Shell with the image as an input

The image is now an input of the shell (`inline_image`), tied by `dyer_top`, so `supervisor`
and `shell_registers` are no longer synthesized per image. The shell netlist grew to 14,718
cells since the earlier lock (HyperRAM controller and capture DMA), and `netlist.py
shell-identity` finds it identical in both joined images (281 boundary bits tied, no instance
left out). The top-level CI set passes (`top: 30 passed, 0 failed, 0 listed misses`),
as do the four shell unit testbenches and lint of both images.

## Lock

`make lock` ran as the one command: 17 min 8 s, placement 707 s, 16,823 shell cells locked, 135
boundary and 140 port cells left free. A second run into another folder (`flow/lock.sh
build/lock2 build/lock2-shell_lock.txt`, 17 min 2 s) gave a file equal byte for byte, and so did
a third (17 min 47 s) with the final flow files, after `flow/globals.py` was added to the other
run modes.

The first try was stopped during synthesis, when the shell netlist showed 13 DP16KD: the four
of the capture crossing and the DMA stage fell to the `*` rule and so to `shell_top`, which has
no block RAM. They now have their own area, the upper half of the left columns beside bank 0.

## Areas

Counted from the first floorplan (run record 2026-12-21-floorplan-lock and its lock run): every
lane pair took 33 of the 34 DP16KD of its window, every lane 97% of the EBR sites of its lane
area, and the variant rectangle 74% of its logic sites while `shell_top` held 37%. The lane
areas were dropped, the windows widened from 38 to 45 columns (40 EBR sites each), and the
rectangle moved up to row 8 with `shell_top` on rows 2 to 7.

| Figure (inline, seed 1)              | First floorplan          | Present floorplan         |
|--------------------------------------|--------------------------|---------------------------|
| Window EBR use                       | 33 of 34                 | 33 of 40                  |
| Rectangle logic cells                | 74%                      | 72%                       |
| Sensor image placement               | legalising after 25 min  | placed in 10 min (seed 1) |
| Static placer, refinement            | assertion on seed 2      | seed 1 of both images went through; seed 2 not run |

## Global clocks

The routing of both images was slow and the sensor route failed (`Failed to find a route for
arc 0 of net shell.tx[1].port.fifo...`, after 1,217 s). The global router's log showed two
clocks left on general routing:

```
Info:     promoting clock net clk to global network          (10 clocks promoted)
...
Info:     routing clock net $glbnet$shell.clk_tx using global 6
Info:     routing clock net $glbnet$shell.clk_hram using global 7   (last line, 8 routed)
```

nextpnr-ecp5 0.11.1 gives a clock that reaches a non-clock pin only globals 0 to 7, and a
DP16KD clock pin counts as one. Eight clocks reach block RAMs or a PLL input; the two that do
not (`shell.clk_tx`, `shell.clk_hram_90`) took two of those eight, and the core clock and the
host clock were left on general routing without an error. The release try of the earlier record
had the same fault with nine clocks (the core clock left out). `flow/globals.py` now creates the
buffers before packing in an order meant to avoid this, and `flow/pnr_report.py` prints the clocks left on general routing, which
the release counts as a failure. The hook moved the core clock onto a global in the inline
image but not in the sensor image, because the order after packing is not the one it creates.
On the log of the first inline run the report gives `Clocks on general routing: 2 of 10 (clk
host_clk$TRELLIS_IO_IN)`, and `release_report.py` then prints `seed 1: 1 clocks failing, 0 hold
violations, 2 clocks on general routing` and fails.

## Routed runs, seed 1

| Run                  | Placement | Router1 | Clocks on general routing | Core clock | Hold | Result |
|----------------------|----------:|--------:|---------------------------|-----------:|-----:|--------|
| inline, no hook      | 11 min    | 1,446 s | core, host                | 71.93 MHz  | 0    | routed |
| sensor, no hook      | 10 min    | -       | core, host                | -          | -    | arc unroutable after 1,217 s of nextpnr |
| inline, globals.py   | 8 min     | 1,123 s | port 2 rx, HyperRAM       | 69.26 MHz  | 0    | routed, 1,619 s in all |
| sensor, globals.py   | 11 min    | -       | core, port 1 rx           | -          | -    | same arc unroutable after 1,372 s |

The routed inline run with the hook (`build/run2`):

```
  $glbnet$clk                                 69.26 MHz  target   90.00  FAIL
  $glbnet$shell.clk_tx                       127.73 MHz  target  125.00  met
  $glbnet$shell.clk_hram                     126.63 MHz  target  100.00  met
  $glbnet$host_clk$TRELLIS_IO_IN              93.35 MHz  target   60.00  met
  TRELLIS_COMB    60013 /  83640   71.8%      DP16KD  189 / 208  90.9%
Clocks on general routing: 2 of 10 (phy2_rxc$TRELLIS_IO_IN shell.clk_hram)
Hold violations: 0
floorplan check passed, 16823 shell cells outside the variant area (all 16823 locked cells at
their bels), 140 port cells of the shell outside it, 77555 variant and 135 boundary cells in
their areas
```

The receive clocks reach 155.50 to 176.68 MHz and the reference clock 156.23 MHz. The core
clock's worst path is 14.44 ns, 12.24 ns of it routing: `core.registers.control` (X45/Y20) to
`core.tx_down` (X117/Y20), down to `transmit[2].sender` (X117/Y86), through the combinational
`tx_ready` of `shell.tx[3]` (X119/Y86) and back to the sender's buffer. It crosses the
rectangle's border twice without a register, so registering the shell's variant-facing outputs
and the core's transmit enable is the next step.

Both sensor runs stopped on the same arc, from a logic cell at X5/Y84/SLICEC to a flip-flop at
X5/Y84/SLICEA of the locked transmit FIFO of port 1; the inline image places the same cells at
the same bels and routes them. The cause was not found.

`placement.py compare` of the second pair's pre-route placements passed (`shell placements
identical: 16823 cells`) and failed on a copy of the sensor placement with two locked flip-flops
swapped (`shell placements differ: 2 cells`, exit 1).

Grey is the shell, blue the lane pairs, black the block RAMs; red outlines the variant
rectangle, magenta the pair windows and orange the shell areas.

![inline, seed 1, routed](2026-12-21-floorplan-routed-inline.png)
![sensor, seed 1, placement before routing](2026-12-21-floorplan-routed-sensor.png)

## CI flow

The inline image placed freely (`flow/pnr.sh inline build/free build/free 1 free`, with
`flow/globals.py`, beside two other runs) took 1,779 s (placement 350 s of annealing, Router1
1,220 s), against 1,619 s with the lock. Its core clock reached 71.05 MHz, every other clock met
its target, no hold violation was reported, and the same two clocks (port 2 rx, HyperRAM) were on
general routing. Since the locked flow does not route the sensor image and neither flow fits
about 25 minutes for both images side by side, `flow/ci_build.sh` stays on free placement and
no longer compares shell placements; `make release` uses the lock. `flow/ci_build.sh` itself was
not run end to end.

## Hold

`flow/hold_probe.sh` reports `1 hold violation reported, so hold is analysed` (0.28 ns on seed
2). It was seen to fail when the probe's registers were renamed, which moved the placement and
removed the violation (`hold probe: FAIL, no hold violation reported`). It also showed that a
hold violation stops nextpnr without `--timing-allow-fail`.

## Not done

The release run, seeds 2 to 4, and a comparison of the two routed shell placements with
`placement.py compare` (no pair of routed images with the same lock exists yet). The out-of-context
lane-pair timing was not repeated with the wider window. The shell's variant-facing outputs were
not registered (K22).
