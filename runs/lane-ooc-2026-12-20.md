# Lane pair out of context, 2026-12-20

Target: 120 MHz out of context (nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --placer static --freq 120), a third above the 90 MHz core clock.
Command: `tb/unit/lane/ooc.sh TOP "1 2 3 4"`, seeds 1 to 4.

## 1. Transition loops and tables alone

The first run timed two transition loops (`lane_loop`) with the pair's tables
(`lane_tables`, 31 DP16KD) behind registered inputs (`tb/unit/lane/ooc_loop_pair.v`),
before the rest of the lane existed.

In the first version the hit-path address was built in two LUT levels, because the
entry multiplexer was shared with the register that keeps the next state, and the
ownership compare took four LUT levels from the read data to the select flip-flop.
Seed 1 reached 119.77 MHz with the compare path critical:

    clk-to-q  4.26  4.26 Source tables.trans[0].ram.mem.0.0.DOB0
    routing   0.71  4.97 Net qa[0] (49,46) -> (49,45)
    logic     0.18  5.15 Source lane[0].loop.entry_LUT4_Z_10.F
    routing   1.03  6.18 Net lane[0].loop.entry[0] (49,45) -> (69,45)
    logic     0.18  6.36 Source tables.trans[0].ram.a_addr_LUT4_Z.F
    routing   1.82  8.18 Net ta[0] (69,45) -> (98,46)
    setup     0.17  8.35 Source tables.trans[0].ram.mem.0.7.ADB1

Two changes followed. Both ports' read data are now registered separately for the
result, so the address LUT has no other load and maps to one LUT4. The compare is
split at a register: three partial compares per port are registered, and the select
of the next step is formed from them ahead of the read data.

The table below gives the maximum frequency per seed.

| Version                               | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---------------------------------------|--------|--------|--------|--------|
| Shared entry mux, 4-level compare     | 119.77 |   -    |   -    |   -    |
| Address LUT unshared                  | 118.84 | 120.98 | 123.38 |   -    |
| Compare split at a register           | 135.21 | 121.61 | 128.85 | 129.94 |

The critical path of the last version is the loop itself, one LUT between two
DP16KD, with most of its delay in routing because the static placer spread one
lane's ten TRANS blocks over two EBR rows (seed 2):

    clk-to-q  4.10  4.10 Source tables.trans[0].ram.mem.0.6.DOA0
    routing   1.70  5.80 Net qb[12] (69,70) -> (69,47)
    logic     0.18  5.98 Source lane[0].loop.entry_LUT4_Z_6.F
    routing   2.07  8.05 Net ta[12] (69,47) -> (64,70)
    setup     0.17  8.22 Source tables.trans[0].ram.mem.0.8.ADB13

Utilization of this harness: 31 DP16KD, 275 LUT4, 384 TRELLIS_FF.
