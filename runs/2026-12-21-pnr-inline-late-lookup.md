# Inline core clock after the late lookup and class lookup cuts

Inline image only, on the tree of commit 61bf61a and then with the changes below: `flow/synth.sh
inline`, then `flow/pnr.sh inline ... SEED ci` on seeds 1 and 2 side by side (`nextpnr-ecp5
--85k --package CABGA381 --speed 8 --placer static --timing-allow-fail`). Timing is reported and
not enforced. The sensor image was not placed.

## 1. Cause

The unchanged tree reproduced the figure of the CI run of commit 7556b6e on seed 1, with the
alert collector's late-bit lookup as the worst core path. Its registered frame number crossed the
device to the status memory of a release queue, went through the 16-bit age test and the port
select, and crossed back to the record FIFO:

```
clk-to-q  0.40  0.40 core.collector.frame_no
routing   1.58  1.97 core.look_frame_no[4] (91,54) -> (90,69)
logic           2.33 core.queue[0].frames.status_look (age carry chain)
routing   2.64 11.60 core.collector.put_data[12] (99,56) -> (111,22)
setup     0.18 11.78 core.collector.fifo.mem.0.0.DIA12
2.77 ns logic, 9.01 ns routing
```

## 2. Fix

Each step below was placed before the next one was made.

- The queues register `look_late`. Every record word passes a stage register in the collector on
  its way to the FIFO, and the late bit is set in word 0 as it leaves the stage. The bit is still
  the frame's late flag in the collector's first write cycle, so the records do not change. The
  FIFO room test counts the words held from the put and the host's pops, so the staged word
  counts as written.
- Each queue registers its event FIFO's non-empty flag from the next pointers, because the
  collector's round robin takes it across the device.
- With those, seed 2 ended in the front end's class lookup (11.30 ns, from the registered port
  through the 32 compares and the lowest-entry carry chain). The compare now runs as the port
  word arrives and its 32 match bits are registered, so the carry chain starts at flip-flops. The
  class is still valid three cycles after the destination port word.

## 3. Results

The table gives the core clock per seed and the logic used. The netlist is the same for both
seeds of a column.

| Figure                      | 61bf61a | Late lookup | Event flag | Class lookup |
|-----------------------------|--------:|------------:|-----------:|-------------:|
| Core clock, seed 1, MHz     |   84.88 |       83.46 |      88.43 |        81.05 |
| Core clock, seed 2, MHz     |   82.02 |       80.65 |      88.53 |        93.02 |
| TRELLIS_COMB                |  57,874 |      57,834 |     57,894 |       58,132 |
| TRELLIS_FF                  |  32,042 |      32,081 |     32,087 |       32,147 |
| DP16KD                      |     185 |         185 |        185 |          185 |
| Hold violations             |       0 |           0 |          0 |            0 |

After the first step no worst core path of either seed lies in the release, alert or register
units. The worst paths of the last column are owned by the lanes:

```
seed 1  12.34 ns (10.86 route)  core.pair[0].lanes.lanes[1].lane.steal_trans -> lane.job (CE)
        routing 4.72 (92,55) -> (13,86), 2.15 and 2.38 through walk_done and fw_ack
seed 2  10.75 ns (6.13 route)   core.pair[2].lanes.tables.trans[1].low.mem -> trans[1].high.mem
        block RAM clock-to-out 4.26, routing 5.04 (79,23) -> (33,82) to ADB8
```

The columns before held these worst paths, all in the flow table's write path and the lanes'
requests to it: `table_unit.pg_hot -> vic_slot0` (12.19 ns) and `pg_hot -> vic_slot2` (11.98
ns), `lane.fw_req -> table_unit.pg_vic` (12.40 ns) and `lane.fw_req -> table_unit.pg_ref`
(11.31 ns).

Every shell clock met on every run except one: seed 2 of the last column placed the receive
clock of port 0 at 106.37 MHz against 125 (`shell.rx[0].port.hold -> mac.state`, 9.40 ns). The
same netlist met it on seed 1 at 149.03 MHz.

The changed units were timed out of context at 120 MHz on seeds 1 to 3 (`flow/ooc_units.sh
release sensor alert`, `tb/unit/front/ooc.sh SEED`). Every seed met 120 MHz.

| Unit                         | Seed 1 | Seed 2 | Seed 3 |
|------------------------------|-------:|-------:|-------:|
| Release, inline image        | 120.80 | 135.21 | 128.14 |
| Release, sensor image        | 126.71 | 131.91 | 134.37 |
| alert_collector, alert_fifo  | 169.92 | 171.88 | 170.30 |
| port_front                   |  142.4 |  143.6 |  150.9 |

A first version of the collector tested the FIFO room on the FIFO's level plus the staged word,
which put two adders before the compare and dropped the alert unit to 140.15 MHz on seed 3. The
word count is now a register of its own.

## 4. Not checked

The report names only the worst path of each clock, so the margin of the changed units' own
paths in the device is not known. The class compare now starts at the front end's word
register, the route that the record of commit 9be578a found 5.52 ns long; it ends at a register
now, before the carry chain, and did not show in either seed. The sensor image and seeds 3 and 4
were not placed.
