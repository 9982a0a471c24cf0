# Full-size place and route of both images

Commit 3a925e4, from a clean clone, as run by `.ci/run` (`flow/ci_build.sh`): `synth_ecp5
-nowidelut` of each image (about 5 minutes), then `nextpnr-ecp5 --85k --package CABGA381
--speed 8 --lpf constraints/dyer.lpf --placer static --seed 1 --timing-allow-fail` and
`ecppack`, both images side by side. Placement took 249 s and the whole inline run 21 minutes.
Both bitstreams packed (1,583,969 and 1,533,817 bytes). The run is the CI build, which reports
timing and does not enforce it; `make release`, which does, was not run.

| Resource | Inline | Sensor | Device |
|---|---|---|---|
| TRELLIS_COMB | 56,058 (67.0%) | 53,401 (63.8%) | 83,640 |
| TRELLIS_FF | 27,750 (33.2%) | 26,000 (31.1%) | 83,640 |
| DP16KD | 184 (88.5%) | 181 (87.0%) | 208 |
| EHXPLLL | 2 | 2 | 4 |
| I/O | 101 | 101 | 365 |

| Clock | Target MHz | Inline MHz | Sensor MHz |
|---|---|---|---|
| core | 90 | 50.9 FAIL | 53.1 FAIL |
| tx | 125 | 172.2 | 168.6 |
| rx0, rx1, rx2, rx3 | 125 | 159.8, 166.6, 170.7, 169.0 | 153.4, 141.5, 171.1, 146.0 |
| host | 60 | 144.6 | 150.3 |
| ref | 25 | 114.0 | 135.6 |
| hram | 100 | no logic yet | no logic yet |

No hold violation was reported in either image.

Worst path per clock of the inline image:

```
core  19.63 ns (14.54 route), 27 logic: queue[3].frames.status_free -> queue[0].frames.stamp
tx     5.81 ns ( 4.15 route),  7 logic: tx[1].port.mac.next_byte -> tx[1].port.mac.state
rx0    6.26 ns ( 4.42 route),  8 logic: rx[0].port.io.rx_byte -> rx[0].port.mac.push_ok
host   6.92 ns ( 4.90 route),  9 logic: records.hold -> records.core_down_sync
ref    8.77 ns ( 7.91 route),  1 logic: power_on -> phy0_rst_n
```

The core clock fails. Its worst path is the abandonment pick of the release logic: a frame
store's free status in one port's queue chooses the oldest frame released by policy over all four
ports and addresses another port's deadline stamp memory, 27 LUT and carry levels spread over the
device. An earlier run of the same design with an older release queue (not recorded here) had the
flow table's victim search at 23 ns as its worst path, so two deep paths stand between this
design and 90 MHz. The transition loop is not among the worst paths. The shell clocks all meet
with at least 15% margin.

Placement pictures, one cell a dot, block RAMs black, lane pairs blue, dispatcher and flow table
teal, port front ends green, release queues red, other core logic dark grey, receive MACs orange,
transmit MACs yellow, the rest of the shell light grey:

![inline](2026-12-20-full-inline-placed.png)
![sensor](2026-12-20-full-sensor-placed.png)

Fix that follows: pipeline the abandonment pick (one port's candidate per cycle, registered) and
cut the victim search of the flow table into registered stages, then place the lane pairs in
windows beside their block RAM rows. Not yet run.
