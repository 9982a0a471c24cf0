# Lane fin registers and the store-room test out of context (commits 3300d24 and bce8077)

The layout of commit 877b154 (run record 2026-12-23-layout-877b154) missed 90 MHz in the sensor
image on two paths of its own and one of the flow table. This record covers the two of the lane
and the release queue. Neither change has been placed in the full device.

`fin_port` and `fin_frame` of a lane were enabled by `fin_rise`, a term of the job state, `fetched`
and `walk_ready` that drove 18 clock enables of registers pulled toward `variant_core`. Commit
3300d24 loads them while `fin` is down and holds them while it is up, so their enable comes from
the three registers of the flag. This is correct because `fin` is always down while `fin_rise` is
true. A job is taken in the cycle of the previous result at the earliest, the tail of that result
lasts the two cycles after it, and the new job's rise term comes no sooner than four cycles after
its hand-off (Specification 10.9). The lane now stops a simulation when the registers differ from
the job while `fin_walk` is up, or from the job of the last result during the tail. With the tail
planted 16 cycles long in a copy of the RTL, all 44 `tb_lane` runs of `run.sh 1` stopped on it:

    ERROR tb_lane.dut.lanes[0].lane: fin shows port 1 frame 2 for the job of port 0 frame 0

A throwaway monitor in a copy of the lane found the shortest interval from a hand-off, or from a
result, to the next rise term to be 8 cycles in those 44 runs.

The store-room test ran from `free_no` through the tail-start RAM, the subtraction from `fs_wptr`
and the compare into `short` (11.99 ns, 9.65 ns of route, inline seed 3). After synthesis the
`free_no` flip-flops carry the name of the free status RAM, which is why the layout record names
the path after that RAM. Commit bce8077 registers the tail start after its read, and a grant now
waits out a free in any of the four cycles before it instead of three, so that a grant that fires
still stands on the tail of the frame that it frees (Specification 7.6). One port therefore
abandons at most one frame every five cycles instead of four. In `tb_release`, phase 9 (descriptor
queue full) abandons its 12 frames in 59 cycles instead of 48, and the run reads 173 frame events
and loses 28, where it read 174 and lost 27. The queue stops a simulation when a grant fires on a
room test whose tail differs from that of the frame it frees. With `freed_since` cut back to two
cycles in a copy of the RTL it stopped `tb_release` and `tb_capture`, which both passed that copy
without it:

    ERROR tb_release.queue: frame 297 abandoned on the room test of tail 631, its tail is 644
    ERROR tb_capture.port[3].model.queue: frame 25 abandoned on the room test of tail 171, its tail is 200

## Out of context

`NEED="" WORK=build/ooc_lane tb/unit/lane/ooc.sh ooc_pair_io "1 2 3"` and
`flow/ooc_units.sh release sensor`, both on commit 877b154 and on the changed RTL, nextpnr-ecp5
0.11.1 and Yosys 0.69. The runs of commit 877b154 repeat the figures of run record
2026-12-23-signoff-877b154 exactly. Seeds 4 to 6 of the lane pair were placed from the same two
netlists with the options of `ooc.sh`.

| Unit | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | LUT4 / COMB | FF |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|
| Lane pair (`ooc_pair_io`) | 877b154 | 126.25 | 127.10 | 125.31 | 129.23 | 127.02 | 130.26 | 4,626 | 5,440 |
| Lane pair (`ooc_pair_io`) | 3300d24 | 118.43 | 132.84 | 130.11 | 124.91 | 124.33 | 127.91 | 4,630 | 5,440 |
| Release, inline | 877b154 | 138.26 | 140.65 | 130.24 | | | | 2,739 | 1,975 |
| Release, inline | bce8077 | 148.46 | 146.50 | 145.94 | | | | 2,739 | 1,986 |
| Release, sensor | 877b154 | 135.06 | 128.32 | 134.30 | | | | 3,021 | 2,035 |
| Release, sensor | bce8077 | 143.16 | 138.37 | 139.76 | | | | 3,023 | 2,046 |

Lane pair seed 1 misses 120 MHz, so `ooc.sh` fails (2 of 3 seeds). Its worst path is the job
state into the enable of its own register:

    Info: 1.84 ns logic, 6.61 ns routing
    ERROR: Max frequency for clock 'clk': 118.43 MHz (FAIL at 120.00 MHz)

`flow/depth.py` gives that path 8 levels in both netlists, so the miss comes from placement. The
other seeds end in the transition loop and the skip unit, as before. Over six seeds the mean is
126.4 MHz after the change and 127.5 MHz before it, and the spread of either is larger than the
difference. The release unit gains 8 to 16 MHz on every seed, but its worst paths are the same
kinds as before (the oldest frame's number through its free status into the offsets, and the
engine's status copy into the status RAMs). The room test was not the worst path of any seed
before or after. It took 7.15 levels into `short` before and takes 3 into the registered tail and
6 from there now.

## Tests

| Check | Result |
|---|---|
| `tb/unit/lane/run.sh` (24 seeds, 72 tests) | 72 passed, no assertion line |
| `flow/unit.sh` (all six unit testbenches) | 6 of 6 pass, no assertion line |
| `flow/lint.sh` | clean in both images |
| `tb/top/run.sh` `tiny_rules`, `lane_bucket`, `min_size_long`, `release_queue_full` | 4 of 4 PASS. `lane_bucket` abandons 23 and 269 frames on ports 0 and 1 (15 and 277 at commit 877b154), with no receive overflow |

Not run: the layout of either image, the other top-level cases, `make test` and `.ci/run` as a
whole, `make coverage`, `make fourstate`, `make smoke`, `make rate` and the Murphi models, which
do not model `fin` or the room test.
