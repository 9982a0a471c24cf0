# Flow-table grant tree out of context (commits 4e9ce64 and b46fd01)

The write lock of the set repair (commit 45df216) put a second term into every lane's eligibility
and used the lane's read request again after the round robin, in `pick_same` and in the lock
term of `other_next`. Out of context the flow unit fell to 119.02, 114.90 and 116.97 MHz on
seeds 1 to 3, where commit e7436cb reached 127.50, 123.11 and 121.46 MHz, and the routed inline
image of that RTL reached 84.50 MHz on its committed seed through the same request, the pick and
`pick_same` into `pg_locked`.

Commit 4e9ce64 selects the granted lane's fields by a priority tree over the eligible lanes
instead of an AND-OR of the one-hot pick. Each node takes its lower half when that half holds an
eligible lane, so a field lies three levels past the eligibility where it lay about seven levels
past it. Two trees run side by side, one over the lanes above the last grant and one over all,
as the round robin does. The grant's cancel now takes four set matches of the granted lane from
the tree (`hold_now`, `hold_lock`, `hold_rest`, `hold_look`) and meets the unlock, the restore and
the lookup taken, which arrive late, only in its last gate. The same commit registers the set
index of a lookup in the dispatcher (`prep_set`), registers the eviction marker request from
stage 5 (stage 5 always leads to stage 6), forms the next round-robin mask from the granted lane
number, and tests `ho_commit` first in the hand-off. Commit b46fd01 keeps the port pick off the
sync reset of `prep_step`. A pick finds prep empty, so a flushed pick only holds its own step bit
down.

None of these changes alters a cycle of the unit's behaviour. The flow testbench now asserts that
the granted fields equal those of the pick's lane, that `prep_set` equals the set formed from the
signature, that the marker request comes in stage 6 of a lookup only, and that no prep step is
set while prep is empty. Each new assertion was seen to fire on a planted fault
(`tb/unit/flow/planted.py` faults 60 to 63):

    testbench: ERROR 2117 granted fields differ from the lane of the pick
    testbench: ERROR 2422 marker request outside stage 6 of a lookup
    testbench: ERROR 1520 set of the lookup differs from its signature
    testbench: ERROR 2145 prep step without a frame in prep

A flushed pick (`flush_pick`) never occurs in the 56 unit runs, so a fault that leaves its step bit
set is not caught, and fault 63 plants a step left running after an uninspected frame instead.

## Out of context

`tb/unit/flow/ooc.sh "1 2 3"`, and seeds 4 to 6 with the same script, nextpnr-ecp5 0.11.1 and
Yosys 0.69. The run of commit ca2824f (RTL of 45df216) repeats the figures of run record
2026-12-26-signoff-45df216 exactly. Two intermediate trees were tried and left out: one that folded the busy, valid and lock
flags of each lane into a registered term per request kind (114.90 MHz on seed 1, 98.85 MHz on
seed 2, the hand-off and the grant meeting in the folded term's next value), and the tree with
the cancel carried as two whole terms (116.74, 112.42 and 116.50 MHz, the hit through the unlock
into the tree).

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | LUT4 | FF |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| ca2824f (45df216) | 119.02 | 114.90 | 116.97 | | | | 12,238 | 9,313 |
| 4e9ce64 | 125.75 | not finished | 118.71 | 122.41 | 125.02 | 120.60 | 12,343 | 9,314 |
| b46fd01 | 124.97 | 122.07 | 120.34 | 123.89 | 119.30 | 119.59 | 12,392 | 9,311 |

`ooc.sh "1 2 3"` passes on b46fd01 and failed on ca2824f:

    seed 1: 124.97 MHz PASS
    seed 2: 122.07 MHz PASS
    seed 3: 120.34 MHz PASS

The worst paths of b46fd01 are a way's valid flag through the hit into the entry memory's port A
address (seed 1, 8.00 ns), the entry memory's read data into the replacement way (seed 2,
8.19 ns, 4.10 ns of it the block RAM's output), a lane's copied read request through the tree into
a victim's live flag (seeds 3 and 4, 8.31 and 8.07 ns), a lane's read busy flag through the round
robin into its write busy flag (seed 5, 8.38 ns) and the port pick's frame through the held count
into a queue's `dq_any` (seed 6, 8.36 ns). Seeds 5 and 6 stay below 120 MHz, so the margin is
small (K32). Seed 2 of 4e9ce64 was stopped when b46fd01 was made.

## Tests on b46fd01

- `tb/unit/flow/run.sh`: 56 passed, with the rates of every rate case unchanged (`rate_hit` 10.04,
  `rate_insert` 13.06, `line_hit` 10.55 and 10.58, `line_insert` 13.51 and 13.52, `set_rate_hit`
  10.02 and `set_rate_insert` 13.30 cycles per frame).
- `tb/unit/flow/planted.py`: 61 of 63 faults caught. Faults 8 and 47 are not caught, as before.
- `tb/top/run.sh --ci`: 47 passed, `set_insert_line` and `set_retry_lanes` among them.
- Lint of both images clean.
