# Transition loop probe, single-port sparse table

Run: `flow/exp/loop_sparse_single_port.v`, `yosys synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120 --placer static`
(nextpnr from the machine's install, one seed, default).

The probe is one lane reading a 16K x 19 sparse transition table (19 DP16KD in 16Kx1) on one
port. The next address is the stored next state when the stored check class equals the current
class and the group's default row otherwise, XORed with the next class.

| Variant | Fmax out of context | LUT levels in the loop |
|---|---|---|
| With read-during-write bypass (yosys default) | 90.07 MHz | 6 |
| `no_rw_check`, no bypass | 99.83 MHz | 4 |

Critical path of the second run:

```
clk-to-q  4.26  4.26 Source mem.0.17.DOB0
routing   1.25  5.51 Net e[17] (44,46) -> (57,47)
logic     0.18  5.69 (check compare)
routing   0.62  6.31
logic     0.18  6.49 (check compare)
routing   0.79  7.28
logic     0.18  7.46 (hit mux)
routing   0.55  8.01
logic     0.18  8.19 (start mux, class XOR)
routing   1.65  9.84 Net addr[3] (60,47) -> (82,46)
setup     0.17 10.02
```

The block RAM's clock-to-output (4.26 ns) and the spread of 19 block RAMs over about 40 columns
take most of the period. With the ownership compare between the read data and the address, the
loop misses 120 MHz (a third in hand over 90 MHz) by about 2 ns.

Decision: each lane gets its own transition table and reads it on both ports every cycle, one
read assuming the previous entry matched and one at the default successor, so the compare moves
off the address path and only one LUT level remains between read data and address (Specification,
lane section). The table shrinks to 8,192 entries per lane (ten DP16KD) to keep the block RAM
count of four pair copies plus per-pair maps within the device.
