# Capture path out of context at 133 MHz

Run: `tb/unit/hram/ooc.sh` (harness `tb/unit/hram/ooc_capture.v` with `capture_port`,
`capture_dma` and `hram_controller`), `yosys synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 133`
on seeds 1, 2 and 3. Every clock of the harness is timed at 133 MHz. The change was run before
it was committed, so the runs name no commit.

The first version missed 133 MHz on the hram clock by a wide margin. Each worst path was a chain
of arithmetic in the DMA. One step of it was registered at a time, each with a rule that keeps
the DMA correct when a count is a cycle old, until no path was left below 133 MHz.

| Version | Worst hram path | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| First | ring pointers to used and free words to the size compare | 116.20 | 113.10 | 120.67 |
| Used and free registered | crossing queue read to record size to free compare | 115.58 | 110.63 | 115.67 |
| Header registered before the size is worked out | burst choice to the controller's command registers | 125.20 | 125.16 | 122.93 |
| Burst lengths registered, no burst for three cycles after done | staging block RAM output (4.26 ns) into the record framing | 123.15 | 124.12 | 122.49 |
| Staging output in two fabric registers | header to record size to free compare | 128.44 | 132.10 | 139.63 |
| Record size registered one state before the compare | none below 133 | 148.06 | 144.11 | 147.82 |
| Last version: a dropped frame no longer waits for its last word after a core notice, no empty drain burst | none below 133 | 150.53 | 153.85 | 142.13 |

The last run: core 223.02, 224.52 and 219.15 MHz, host 184.26, 181.49 and 186.57 MHz, and
1,023 LUT4, 238 CCU2C, 21 DPR16X4, 1,165 TRELLIS_FF and 4 DP16KD.

```
seed 1 hram_clk: 150.53 MHz PASS
seed 2 hram_clk: 153.85 MHz PASS
seed 3 hram_clk: 142.13 MHz PASS
```

The registered used count broke the unit testbench once: a drain burst could start one cycle
after the previous one ended, before the count had followed the read pointer, so the drain read
past the last record. The controller's recovery after a read had also shrunk to one cycle,
because its timer ran on through the read tail. Both were fixed before the third run, and
`tb/unit/hram/run.sh` passed after every later change.

Not checked here: the I/O registers of `hram_phy`, the paths between the harness clocks (which
nextpnr reports but does not hold), and the placement next to the bank 0 pins in the full
device.
