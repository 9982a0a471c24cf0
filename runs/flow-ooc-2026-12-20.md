# Flow unit out of context, 2026-12-20

Target: 120 MHz out of context, a third above the 90 MHz core clock. Command:
`tb/unit/flow/ooc.sh "1 2 3 4 5 6"`, which runs `synth_ecp5 -nowidelut` on `dispatcher` with
`flow_table` and `flow_ram`, then `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --placer static --freq 120`, one process per seed side by side. The netlist is
the same for every seed of a row. The first row is the unit as it was before the lane masks and
the clear write were added, run with the same script.

## 1. Cause

Before the change the three seeds failed on three different paths, each more than ten LUT and
carry levels deep: the lane service arbiter (an adder on the round-robin pointer, a lowest-bit
adder, an encoder and a multiplexer into the busy flags), the hand-off's lane search (a rotating
priority over the queue pointers), and the signature compare straight from the block RAM output
(4.1 ns clock-to-output, then 56 bits). Seed 1 of the old unit:

    clk-to-q  0.40  0.40 Source table_unit.rr_TRELLIS_FF_Q_6...
    logic     0.35  2.45 Source table_unit.grant_..._CCU2C_S0_S1...
    logic     0.29  5.09 Source table_unit.grant_..._CCU2C_S0_COUT_CCU2C_CIN...
    routing   1.15  6.78 Net table_unit.grant_..._CCU2C_S0_CIN_CCU2C_COUT...
    logic     0.18  6.96 Source table_unit.grant_lane_LUT4_Z_2
    routing   0.82  9.92 Net table_unit.grant_..._LUT4_D_Z_LU
    setup     0.00 10.22 Source table_unit.busy_fw_TRELLIS_FF_Q

Each cut exposed the next path: the insert decision into the victim states, the marker's queue
select from the bucket map's block RAM, the victim drain test, the fence test, the migration
scans and compares, the victim copy's 288-bit select and the cool-down end. The lane masks added
their own (group selection to the bucket read), and the first attempt made seeds 2 and 3 worse.

## 2. Fix

Every cut is a register. The arbiter keeps a one-hot grant and a mask of the lanes above the last
grant, and the lock of the granted lane is registered with the grant. The hand-off picks from a
registered vector and registers its pick. The signature is registered and compared a stage later,
so a hit is decided in stage 7 and the lock released there, which keeps the hit cycle count. The
marker is requested in stage 6 from registered way buckets, its queue pointers are registered
before the drain test, and the retry decision, the taken victim and the lanes to redirect are
registered in stage 9. The victim and fence drain tests, the migration scans and the cool-down
test each get a pointer or compare register. The testbench asserts the condition that each
early decision rests on (Specification 6.9).

## 3. Results

The table below gives the maximum frequency per seed at each step.

| Version                                                      | 1      | 2      | 3      | 4      | 5      | 6      |
|--------------------------------------------------------------|--------|--------|--------|--------|--------|--------|
| Before (commit cfc9de8)                                      |  97.84 | 100.43 |  96.16 |   -    |   -    |   -    |
| Lane masks and clear write added                             |  93.52 |  99.10 |  97.11 |   -    |   -    |   -    |
| Arbiter one-hot, hand-off and compare registered             |  98.87 |  92.76 |  90.07 |   -    |   -    |   -    |
| Insert decision, frame-end record and sweep registered       | 100.70 | 102.85 | 106.32 |   -    |   -    |   -    |
| Marker, victim, fence and migration tests registered         | 112.04 | 102.32 | 115.04 | 109.61 | 110.79 | 105.59 |
| Victim strobes, hand-off pick and lane scan registered       | 118.30 | 113.58 | 121.02 | 123.17 | 116.93 | 113.62 |
| Set test, write pointer, copy select and one-hot selects     | 121.64 | 122.40 | 127.49 | 123.95 | 128.19 | 125.38 |
| Per-source lock compares, bucket read a step earlier         | 129.40 | 124.30 | 120.57 | 126.26 | 125.58 | 121.79 |
| Final                                                        | 136.93 | 125.58 | 126.57 | 128.80 | 126.25 | 131.58 |

The final unit meets 120 MHz on all six seeds, worst 125.58 MHz. Its worst path (seed 2) is the
arbiter's pick into the granted request's entry reference, eight LUT levels with 6.1 ns of route:

    clk-to-q  0.40  0.40 Source table_unit.busy_fr_TRELLIS_FF_Q_6
    logic     0.18  3.37 Source table_unit.pick_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_B_LUT4_D_Z_LUT4_Z
    routing   1.50  6.32 Net fr_dir_LUT4_B_C[3]
    logic     0.18  7.85 Source table_unit.grant_ref_LUT4_Z_3
    setup     0.00  7.96 Source table_unit.pg_ref_TRELLIS_FF_Q_2

The worst paths of the other seeds are of the same kind, 7.3 to 8.0 ns, most of it route.

| Resource        | Before | Final  |
|-----------------|--------|--------|
| LUT4            | 8,365  | 8,136  |
| CCU2C           | 414    | 433    |
| TRELLIS_DPR16X4 | 133    | 152    |
| TRELLIS_FF      | 4,734  | 5,187  |
| DP16KD          | 22     | 22     |

The intake rate did not suffer: 12.05 cycles per frame on hits and 16.07 on inserts (`rate_hit`
and `rate_insert` of the unit testbench), against 14.08 and 18.10 before.

## 4. Not checked

The full device was not placed and routed with this version, so the flow unit's paths into the
lanes, the release units and the front ends are not timed. Hold time is not reported by these
runs, and the unit's inputs and outputs are not timed out of context.
