# Both images after the class-lookup register

Commit 7e900e0 from `git archive`, built by `flow/ci_build.sh` as CI builds it: `synth_ecp5
-nowidelut` of each image, then `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static
--seed 1 --timing-allow-fail` and `ecppack`, both images side by side. Both bitstreams packed
(1,618,568 and 1,551,104 bytes). Timing is reported, not enforced, and only seed 1 was run.

| Figure                      | Inline 9be578a | Inline 7e900e0 | Sensor 7e900e0 |
|-----------------------------|---------------:|---------------:|---------------:|
| Core clock, MHz (target 90) |          81.51 |          85.57 |          82.19 |
| TRELLIS_COMB                |         57,088 |         57,075 |         54,335 |
| TRELLIS_FF                  |         30,752 |         30,828 |         28,934 |
| DP16KD                      |            185 |            185 |            181 |
| Hold violations             |              0 |              0 |              0 |

Every shell clock met in both images (inline: rx 175.8, 161.8, 174.6 and 164.3 MHz, tx 161.5,
host 144.2; sensor: rx 157.5, 184.2, 168.6 and 164.7, tx 173.4, host 158.5). The class-lookup
path of the previous run is gone. The two worst core paths are new:

```
inline  11.69 ns  core.pair[1].lanes.lanes[1].lane.fw_req -> core.dispatch.table_unit.pg_ref
                  routing 0.91 + 2.23 + ... + 1.96 + 2.25 ns: eight lanes' requests into the
                  flow table's lane-service round robin, across the device
sensor  12.17 ns  core.pair[2].lanes.lanes[0].lane.loop.match_a -> trans[0].low.mem.0.2.ADA7
                  routing 3.33 (62,44)->(108,69), 2.40 (108,69)->(89,47), 4.11 (89,47)->(28,22)
```

The inline path is the lane service's request pick, which takes the lanes' request levels
straight into its round robin. The sensor path is the transition loop itself: the ten block RAMs
of one lane's TRANS copy were placed in different rows up to 80 columns apart, because 181 of the
208 block RAMs are used and the placer is free to scatter them. The fixes that follow are a
registered request copy in the lane service, with a grant mask for the cycle after an
acknowledge, and placement constraints that keep each lane's TRANS blocks in one row next to its
logic. Neither is part of this run.

![inline](2026-12-20-7e900e0-inline-placed.png)
