# Capture path: top-level runs and synthesis

The HyperRAM controller, the capture DMA and the drain to the host were added to the shell. The
change was run before it was committed, so the runs name no commit.

## Top-level runs

`DYER_JOBS=3 tb/top/run.sh --ci` on a machine shared with other builds: the comparator self-test
and all 21 cases passed (`top: 22 passed, 0 failed, 0 listed misses`). The three cases that
capture frames gave the lines below.

```
run_case: ics512_sensor: 35875.0 us simulated in 422.7 s (84.86 us/s)
compare: capture: 123 frames captured of 123, 0 dropped at the ring, 0 refused, 0 lost to a reset, 0 cut by a reset
run_case: capture_overflow: 5168.0 us simulated in 61.6 s (83.85 us/s)
compare: capture: 138 frames captured of 216, 78 dropped at the ring, 0 refused, 0 lost to a reset, 0 cut by a reset
run_case: capture_hram_reset: 4143.9 us simulated in 49.5 s (83.72 us/s)
compare: capture: 48 frames captured of 54, 0 dropped at the ring, 0 refused, 5 lost to a reset, 1 cut by a reset
```

Two first attempts at the overflow case dropped nothing and failed their `--capture-drops some`
check: `ics512_sensor` with a ring of 256 words, and `tiny_rules` with a ring of 32 words. The
staging buffer and the drain crossing hold 4 KB behind the ring, more than either case captures
faster than the host drains. `capture_burst` sends the frames of `tiny_rules` 24 times over,
back to back. The first version of the hram reset case, on the sparse `tiny_rules` timing,
passed without losing a frame, so it was made dense as well. Its first dense run showed a message
cut by the reset and completed with zero bytes, which the comparison then counted as a
difference; the rule of the Specification, section 9.11, now counts such a frame as lost. The
core side first took and dropped capture words while the hram domain was down. It now holds
them back, because no port may accept a transfer while the logic behind it is in reset, and the
run above was made after that change.

## Synthesis

`flow/synth.sh sensor`, against the same source without the capture path (`git archive HEAD`):

| Sensor image | Without | With |
|---|---|---|
| LUT4 | 37,444 | 39,281 |
| TRELLIS_FF | 30,140 | 31,826 |
| DP16KD | 181 | 189 |

Four of the new block RAMs belong to the capture path (`shell.capture` 3, `shell.dma` 1). The
other four are the capture header times of the four release queues, which synthesis had removed
while the shell dropped the capture words.

## Place and route, sensor image

`flow/pnr.sh sensor build/synth build/pnr 1 ci` (seed 1, timing reported, not enforced) placed,
routed and packed the sensor image with the capture path (bitstream 1,648,821 bytes, no hold
violation). The HyperRAM ODDRs went into the I/O logic of bank 0. The netlist placed was
synthesized before the last three changes of the DMA and the capture port (the record size
check one state later, no empty drain burst, and the hold-back above), so the figures below are
those of that earlier netlist.

```
  TRELLIS_COMB    58225 /  83640   69.6%
  DP16KD            189 /    208   90.9%
  $glbnet$clk                                 82.16 MHz  target   90.00  FAIL
  $glbnet$shell.clk_hram                     126.82 MHz  target  100.00  met
Info: Max delay posedge $glbnet$shell.clk_hram         -> posedge $glbnet$shell.clk_hram_90     : 3.41 ns
Info: Max delay negedge $glbnet$shell.clk_hram         -> posedge $glbnet$shell.clk_hram_90     : 1.29 ns
```

The negedge path is the CK enable, which has 7.5 ns by construction (Specification, section
2.11). The posedge path is the hram reset into the CK registers. The core clock reached 82.16 MHz
against 91.3 MHz in the sensor image of the run record of commit 19fc298. Its worst path lies in
the dispatcher's table unit, far from the capture path; whether the eight added block RAMs or
other changes since that commit moved it was not found out. Every other clock met its target.

## Not run

`make test` as a whole, the inline image's place and route, other seeds, and `make release`.
