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

# Lane requests registered at the flow table, a trial, 2026-12-21

The full-device runs of the inline image at 90 MHz showed four flow-table paths among the worst
of the core clock on seeds 1 and 2: a lane's `fw_req` into `pg_vic` (12.40 ns) and `pg_ref`
(11.31 ns), and `pg_hot` into the victim RAM's slot words (12.19 and 11.98 ns). The lanes are
placed across the device from the flow table. Out of context the unit met 120 MHz, because
nextpnr leaves the paths from an out-of-context design's ports untimed, so the round robin that a
lane's request line feeds before any register was never measured.

## 5. Trial

Every request line and write field of the lanes was registered at the flow table's boundary,
the round robin and the busy flags worked from these registers, and the slot word, blocked flag
and direction mark of a write were selected at the grant and registered, so that the victim RAM
and the entry memory took their write data through one gate from a register. A request was
therefore granted a cycle later, and every job's read and write each took one cycle more.

`tb/unit/flow/ooc.sh` now places the unit inside `tb/unit/flow/ooc_flow_io.v`, which drives
every input from a register and ends every output at one, with no logic between them and the
unit. The lane registers stand for the lanes' own output registers, so the unit's logic in front
of its first register is timed. The distance from the lanes is not modelled.

## 6. Results of the trial

The table below gives the maximum frequency in MHz per seed. The first row is the final row of
section 3, measured without the harness.

| Version                                                        | 1      | 2      | 3      |
|----------------------------------------------------------------|--------|--------|--------|
| Before, ports untimed (section 3)                              | 121.24 | 125.52 | 120.12 |
| Lane lines registered, write word chosen at the grant, harness | 123.14 | 104.16 | 112.47 |
| Flag and mark registered apart from the slot word, harness     | 124.64 | 112.40 | 119.45 |

The first version put the write word's select behind the round robin, and its blocked bit took
the clear select as well (seed 2, 9.60 ns):

    clk-to-q  0.40  0.40 Source unit.table_unit.busy_fr_TRELLIS_FF_Q_1.Q
    logic     0.18  4.49 Source unit.table_unit.locked_next_..._LUT4_Z.F
    logic     0.18  8.51 Source unit.table_unit.pg_clear_TRELLIS_FF_Q_DI_..._LUT4_Z_1.F
    setup     0.00  9.60 Source unit.table_unit.pg_word_TRELLIS_FF_Q_48.DI

In the second version the lane service's worst path was the grant into a slot word register
(seed 1, 8.02 ns). Seeds 2 and 3 ended on the lookup engine's port A address, from the stage
counter through the retry decision into the entry memory (8.90 and 8.37 ns):

    clk-to-q  0.40  0.40 Source unit.table_unit.stage_TRELLIS_FF_Q_3.Q
    logic     0.18  6.66 Source unit.table_unit.column[0].ram.a_addr_LUT4_Z_2.F
    routing   2.04  8.69 Net unit.table_unit.a_addr[1] (49,23) -> (46,46)
    setup     0.20  8.90 Source unit.table_unit.column[14].ram.ram.ADA5

The second version passed every unit case of `tb/unit/flow/run.sh` at unchanged rates (11.05,
14.06, 11.02, 11.07, 14.04 and 14.05 cycles per frame) and 32 of the 33 top-level CI cases.
`min_size_long` failed: from about frame 1,312 on, frames went missing at the egress of all four
ports and alerts differed from the model (class 2: 410 alerts against 414, 48 missing and 44
extra).
That case runs lanes 4 and 7 close to full (Specification 6.12), and the two added cycles per job
were more than they can absorb. The trial was therefore not kept, and the flow table's lane
service is unchanged.

The trial also changed the timing of the unit case `partial` with seed 4, which then ran a side
job of one connection after a later frame's job on another lane. A frame chooses the side queue
before its lookup, and after a long lookup retry it wrote its jobs there when the next move's
search had already seen the queue empty. That move then pointed the side queue at a new lane.
The move now tests the side queue again when it takes place (Specification 6.8). With that test
the trial passed `partial` seed 4, and without it a copy of the trial failed it again.

The unit as handed over, with the lane service of section 3 and the move's new test, reaches
124.88, 121.51 and 124.53 MHz on seeds 1 to 3 in the harness. The harness times the request
lines through the round robin but places their registers beside it, so it does not show the
full-device paths.

## 7. Not met and not checked

The four full-device paths remain. Registering the requests costs a cycle per access that the
lanes of `min_size_long` cannot spare, so the cut needs either that cycle found elsewhere in the
read and write round trip or a shallower round robin behind the lanes' own output registers. The
full device was not placed and routed with the trial.
