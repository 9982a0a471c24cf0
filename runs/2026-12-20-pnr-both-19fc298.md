# Both images after the intake pipeline and the lane registers

Commit 19fc298, the full CI run from a clean clone with an empty HOME
(`env -i ... bash .ci/run`): every stage passed in 29 min 56 s, among them 19 top-level cases
against the model and both bitstreams (1,617,686 and 1,595,908 bytes). Place and route is
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --seed 1 --timing-allow-fail`,
seed 1 only, timing reported and not enforced.

| Figure                      | Inline 7e900e0 | Inline 19fc298 | Sensor 7e900e0 | Sensor 19fc298 |
|-----------------------------|---------------:|---------------:|---------------:|---------------:|
| Core clock, MHz (target 90) |          85.57 |          73.15 |          82.19 |          82.85 |
| TRELLIS_COMB                |         57,075 |         57,865 |         54,335 |         55,240 |
| TRELLIS_FF                  |         30,828 |         32,034 |         28,934 |         30,132 |
| DP16KD                      |            185 |            185 |            181 |            181 |
| Hold violations             |              0 |              0 |              0 |              0 |

Every shell clock met in both images (inline: rx 169.2, 153.9, 161.3 and 178.1 MHz, tx 164.5,
host 140.0; sensor: rx 158.2, 151.8, 159.9 and 149.2, tx 154.8, host 139.2).

The inline core clock fell. Both images have the same new worst path, from the core reset
through a lane's `job_ready` into the dispatcher's hand-off commit and its queue read pointers:

```
inline 13.67 ns  shell.core_reset.unit[0].copy -> core.dispatch.q_rd[10] (CE)
                 routing 4.58 rst (80,19) -> (19,59), lane.ready gate, ahead_near,
                 res_hold, routing 2.30 and 2.14 back across the dispatcher
sensor 12.07 ns  same start and end, routing 4.88, 1.19 and 1.90
```

Two changes of this step met there. The lane gates its `job_ready` register with the reset, so
that no job is taken in reset and one can be taken in the first cycle after it, and the
dispatcher's new hand-off commits a job in the cycle its lane turns ready, reading `job_ready`
combinationally. The fix that follows registers `job_ready` in the dispatcher before the commit.
It cannot be stale high, because `job_ready` falls only when the lane takes a job and the lane is
in flight from its commit on. It was not placed again in this record. The sensor image's earlier
worst path, the transition loop to scattered TRANS blocks, is now second to this one.

![inline](2026-12-20-19fc298-inline-placed.png)

## After the fix: commit 7556b6e

The CI run of commit 7556b6e (the fix above and documents), again from a clean clone with an
empty HOME, passed every stage in 26 min 26 s (bitstreams 1,635,212 and 1,579,554 bytes).

| Figure                      | Inline 7556b6e | Sensor 7556b6e |
|-----------------------------|---------------:|---------------:|
| Core clock, MHz (target 90) |          84.88 |          91.26 |
| TRELLIS_COMB                |         57,874 |         55,162 |
| TRELLIS_FF                  |         32,042 |         30,140 |
| Hold violations             |              0 |              0 |

The sensor image meets the core clock on seed 1; no other seed was run, so the release rule of
one committed seed and one of three others is not yet checked. Every shell clock met in both
images. The inline image's worst core path, 11.78 ns, is the alert collector's late-bit lookup:
its registered frame number addresses the status memory of a release queue and the late test
returns through a carry chain (`core.collector.frame_no -> core.collector.fifo.mem`). The sensor
image's is the flow table's frame-end flag into the lane-service lock test, 10.96 ns.

![inline](2026-12-20-1386620-inline-placed.png)
