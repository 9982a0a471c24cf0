# Lane timing in the core clock, 2026-12-20

The full-device run of both images closed every shell clock, but the core clock reached 50.9 MHz
against 90 MHz. The target for the lanes is 120 MHz out of context, a third above the core clock,
for a lane pair with its shared memories on at least two of three placer seeds, and every path
between a lane and another unit must start and end at flip-flops. The logic depth is measured with
`python3 flow/depth.py inline.json --min 10` on the inline image (`synth_ecp5 -nowidelut`), and the
out-of-context runs are `tb/unit/lane/ooc.sh TOP "1 2 3" [pin]` (`nextpnr-ecp5 --85k --package
CABGA381 --speed 8 --out-of-context --placer static --freq 120`).

## 1. Cause

The depth report of the tree before this change listed the lanes, their boundaries and the
frame-end table at 10 levels and more:

      8  10.20  core.frame_end.pending -> core.fe_count
      6  10.00  core.pair[2].lanes -> core.collector.chosen
     10  10.00  core.pair[3].lanes -> core.dispatch.table_unit
    127  10.00  core.pair[1].lanes -> core.pair[1].lanes
     55  10.00  core.al_port -> core.pair[2].lanes
      3  10.00  core.al_port -> core.port[2].store

The paths behind these lines were the following.

- A lane's store request went through the round-robin arbiter of the port's frame store to the
  grant, which came back in the same cycle into the lane's word counters and its next request.
- `job_ready`, `al_valid` and the alert fields were decoded from the lane's job state, and
  `job_ready` also from the fetch's busy terms, into the dispatcher and the alert collector.
- The report unit compared the reported rule with the eight stored rules in the cycle that stored
  it, and the issue stage compared both counter deadlines and the byte_test end with the next count
  in the cycle that chose the next symbol.
- The frame-end table picked the port to write round robin and added one to that port's frame
  number for its count, and picked the lane to look up into the read address, in one cycle each.

The pair alone (`lane_pair`) does not time its ports, so these paths were not seen out of context.
With every port of the pair registered and the frame-end table beside it (`ooc_pair_io`), two of
three seeds failed, each on the frame-end table:

    clk-to-q  0.40  0.40 Source frame_end.pending_TRELLIS_FF_Q.Q
    ...       11 LUT levels, 6.14 ns of route
    setup     0.00  8.50 Source frame_end.fe_count_TRELLIS_FF_Q_31.DI

## 2. Fix

The lane now raises its store request for one cycle as a one-hot register per port, holds its
address in a register, and takes the grant into a register of its own. The store may grant in the
cycle of the request, as the present arbiter does, or in the next one from a registered arbiter,
and the lane asks again only once the grant has been counted. Whether the next word is needed and
written is kept in registers, and so are the compares of the byte position with the payload length
and the class buffer window. The pair takes the store data into one register next to the lanes.

`job_ready`, `al_valid`, the alert fields, the result fields and every field of the flow write are
registers. `job_ready` keeps one gate, the reset, so that a job can still be taken in the first
cycle after a reset. The lane walks a job only after the first horizon sample of its port has
arrived. The unit testbench showed this to be needed once `job_ready` was registered: a job behind
the horizon at its hand-off started to walk when its flow read ended before the sample. The end of
the walk is registered.

The report unit compares the rule with the stored rules while its action bit is read. The issue
stage takes a reload in two cycles and keeps the deadline and byte_test compares against the count
after the next byte in registers, moved on with every byte. The retire stage registers the
byte_test compares and the end-of-operand compare.

The frame-end table keeps each port's next count beside its waiting entry and registers the write,
so the count moves at the edge that writes the table. Its lookups are picked round robin into a
register, with the lowest request found by a subtraction, and the address and the read follow in
registered stages.

## 3. Results

The table below gives the out-of-context maximum frequency per seed, in MHz.

| Run                                    | Seed 1 | Seed 2 | Seed 3 | At 120 MHz |
|----------------------------------------|--------|--------|--------|------------|
| Before, pair alone                     | 127.19 | 131.42 | 124.25 | 3 of 3     |
| After, pair alone                      | 141.04 | 124.53 | 120.24 | 3 of 3     |
| Before, ports registered               | 122.17 | 117.69 | 117.59 | 1 of 3     |
| After, ports registered                | 125.74 | 139.33 | 136.39 | 3 of 3     |
| After, ports registered, TRANS pinned  | 138.12 | 127.65 | 134.75 | 3 of 3     |

The pair alone was limited by the transition loop before and after. After the change, the worst
path of every free run is in the loop, for example (pair alone, seed 3, the match register to the
far half of the lane's TRANS blocks):

    clk-to-q  0.40  0.40 Source lanes[0].lane.loop.match_a_TRELLIS_FF_Q.Q
    ...
    setup     0.20  8.32 Source tables.trans[0].low.mem.0.4.ADA7
    1.32 ns logic, 7.00 ns routing

The table below gives the deepest paths of the inline image, in logic levels.

| Paths                                                  | Before | After |
|--------------------------------------------------------|--------|-------|
| Inside a lane or pair                                  | 10     | 9, else 8.3 |
| Frame-end table                                        | 10.2   | 7     |
| Lane request through the frame store's arbiter         | 10     | 10    |
| Lane registers into the alert collector's pick         | 10     | 9, all in the collector |
| Lane registers into the flow-state service             | 10     | 9, all in the dispatcher |

The path at 9 levels inside a lane is the job state into `fw_req`, which has 8 when the pair is
synthesized alone. The pair now takes 3,379 LUT4, 547 CCU2C, 2,956 flip-flops and 94
TRELLIS_DPR16X4 (before 3,259, 489, 2,674 and 82), and 5,415 LUT sites after placement (before
5,069). A job takes about four cycles more: in the unit testbench, jobs of 100 bytes or more on
tables without action lists took 1.19 cycles per byte instead of 1.16, and the next symbol after a
restart retires 13 cycles after the state that caused it instead of 12.

## 4. Open and not checked

- The frame store still grants in the cycle of the request, so the lane request path through it
  keeps its 10 levels. A registered arbiter (grant and block RAM address one cycle after the
  request) passed the store testbench with held and with one-cycle requests in a trial, but it is
  not in the tree, because the store's release timing was being changed at the same time. The
  lanes already pass their testbench against a registered grant.
- The dispatcher's lane pick has 10 levels from its registered copy of `job_ready`, and its
  flow-state service 9 levels from the lanes' `fr_req` and `fw_req` registers.
- The out-of-context seeds move by up to 10% with any change of the netlist. The free runs have
  0.2% (pair alone) and 4.8% (ports registered) of margin on their worst seed.
- One full-device run of the inline image was made with these changes, before the last one
  (`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/dyer.lpf --placer static
  --seed 1 --timing-allow-fail`). Every shell clock met and the core clock reached 79.90 MHz. Its
  worst path went from the core reset through a lane's job acceptance into the enables of the
  lane's frame-end length and error, 4 LUTs and 11.1 ns of route, with one LUT placed across the
  device:

      clk-to-q  0.40  0.40 Source shell.core_reset.unit[0].copy_TRELLIS_FF_Q.Q
      routing   2.42  2.81 rst (101,28) -> (61,37)
      logic     0.18  2.99 Source core.pair[3].lanes.lanes[1].lane.accept_LUT4_Z.F
      ...
      routing   3.02 12.23 ... (20,49) -> (59,74)
      setup     0.29 12.52 Source core.pair[3].lanes.lanes[1].lane.end_err_TRELLIS_FF_Q.LSR

  The length and error now load without a reset or hand-off term. The full device was not placed
  again, and the sensor image and other seeds were not placed.
- Hold time is not reported out of context.
