# Flow unit out of context with ageing and spill words, 2026-12-21

Target: 120 MHz out of context on seeds 1 to 3. Command: `tb/unit/flow/ooc.sh`, which runs
`synth_ecp5 -nowidelut` on `dispatcher` with `flow_table` and `flow_ram`, then `nextpnr-ecp5 --85k
--package CABGA381 --speed 8 --out-of-context --placer static --freq 120`, one process per seed.
The machine ran at a load average of 19 to 38 during these runs.

## 1. Cause

The stale test, the spill words and the blocked preference of the replacement (Specification 6.2
and 6.4) first brought the unit down to 95 to 99 MHz. The stamp test sat on the entry memory's read
data, whose clock-to-output takes 4.1 ns, in front of the replacement choice:

    clk-to-q  4.10  4.10 Source table_unit.column[12].ram.ram.DOA2
    logic     0.18  5.22 Source table_unit.age_wrap_..._CCU2C_COUT$CCU2_COMB0.F
    logic     0.18  8.83 Source table_unit.age_wrap_LUT4_A_Z_LUT4_D.F
    setup     0.00 10.12 Source table_unit.replace_q_TRELLIS_FF_Q.DI

Each cut then exposed the next path: the spill word write from the victim RAM, the flags of ways
2 and 3 into the replacement, the lock test in the access cycle, the victim RAM address of a
restore and the hand-off's test of its lane's flight flag.

## 2. Fix

The stamps are registered and tested a stage after their read, like the signatures. Stage 5 then
chooses without them, stage 7 chooses again, and a lookup whose two choices differ frees the
stale way and retries. Stage 4 registers the replacement candidates for both values of way 3's
flags, so the read data of ways 2 and 3 meet two levels of logic. The spill word candidates are
registered before the write. The lock test of a grant is split into the pick's match with the held
locks and with the lookup's set, kept as separate nets, and registered with the take of the
lookup. The hand-off registers its lane's flight flag and `job_ready`, and passes the lane one-hot
to the flow table.

## 3. Results

The table below gives the maximum frequency in MHz per seed at each step. The first row is the
figure that the Specification gives for commit 5fe96a5, which was not run again.

| Version                                                       | 1      | 2      | 3      |
|---------------------------------------------------------------|--------|--------|--------|
| Before (commit 5fe96a5, Specification 6.12)                   | 125.1  | 124.1  | 130.8  |
| Ageing, spill words, blocked preference, lock test moved      |  98.84 |  95.07 |  98.93 |
| Stamps tested a stage later, retry for a stale way            | 111.12 | 103.03 | 109.10 |
| Spill word candidates registered                              | 116.27 | 118.20 | 111.17 |
| Lock test split, way 3 candidates from registers              | 113.75 | 117.25 | 122.58 |
| Candidates registered in stage 4, victim RAM address register | 117.95 | 119.10 | 118.72 |
| Replacement register without enable                           | 117.15 | 116.65 | 120.34 |
| Lock test registered with kept nets                           | 116.13 | 120.67 | 120.77 |
| Hand-off lane flags registered                                | 122.35 | 130.02 | 109.96 |
| Hand-off lane one-hot to the flow table (final)               | 121.24 | 125.52 | 120.12 |

The final unit meets 120 MHz on all three seeds with 0.1 to 5.5 MHz to spare. Its worst path
(seed 3) runs from the entry memory's read data of way 2 into a replacement candidate:

    clk-to-q  4.10  4.10 Source table_unit.column[5].ram.ram.DOA12
    routing   2.26  6.36 Net table_unit.a_rdata[102] (91,70) -> (47,69)
    logic     0.18  8.21 Source table_unit.cand_both_LUT4_D_Z_LUT4_D.F
    setup     0.00  8.32 Source table_unit.pick_open_q_TRELLIS_FF_Q.DI

Seed 1 ends on the same kind of path from way 3 (8.25 ns), and seed 2 on the lane service's
round robin into `pg_ref` (7.97 ns). The unit takes 8,938 LUT4, 466 carry cells, 151 distributed
RAM blocks, 6,312 flip-flops and 23 DP16KD (11,106 logic cells placed).

## 4. Not checked

Only three seeds were run, and the margin on seed 3 is 0.1 MHz. The full device was not placed and
routed with this version, so the 10.96 ns path of the sensor image at commit 7556b6e is shortened
by construction (three gates from the frame-end flags to `pg_locked`) but not measured there.
