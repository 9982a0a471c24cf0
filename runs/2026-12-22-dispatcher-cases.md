# Cases for three dispatcher faults: shared home lane, three ports in one set, RST order

Runs: `tb/top/run.sh CASE` (Verilator 5.046, one thread) on the tree of commit e2c4f42 with the
new cases and no RTL change, up to four runs side by side on the shared machine (load average
about 9). The connections' tuples were chosen with the model's own hash (`frames.flow_hash`),
and every traffic file names the sets, buckets and home lanes it aims at.

## What each case checks

| Case | Traffic | Check that fails on this tree |
|---|---|---|
| `lane_shared` | 200 frames of 60 bytes back to back on ports 0 to 3, ports 0 and 1 on home lane 3 (sets 4 and 176, buckets 227 and 147), ports 2 and 3 on lanes 0 and 1, registers at reset | every frame received and forwarded, `RX_OVERFLOW` 0 on every port, alerts as the model |
| `set_three_ports` | 650 frames of 60 bytes back to back on ports 0 to 2, all in set 4, home lanes 3, 7 and 6 | every frame received and forwarded, `RX_OVERFLOW` 0 |
| `rst_order` | A and B of 1,454 bytes on port 0, "split-" and "literal" on their boundary, 17 frames of 60 bytes and a RST+ACK of the other direction on port 1 from A's first byte (set 54, lane 2), the whole literal in another connection 30 us later | no alert for B, as the model gives |

## Results on this tree

| Case | Image | Simulated | Wall | Failure |
|---|---|---|---|---|
| `lane_shared` | inline | 790.4 us | 7.3 to 12.0 s | `port0.rx_frames: hardware 181, model 200`, `shell.port0.rx_overflow: hardware 44`, 8 alerts missing |
| `lane_shared` | sensor | 789.5 us | 7.7 s | `port0.rx_frames: hardware 181, model 200` |
| `set_three_ports` | inline | 952.7 us | 8.8 to 10.3 s | `port0.rx_frames: hardware 646, model 650`, `shell.port2.rx_overflow: hardware 24` |
| `set_three_ports` | sensor | 952.7 us | 9.0 s | `port1.rx_frames: hardware 645, model 650` |
| `rst_order` | inline | 580.2 us | 5.3 to 5.4 s | `alert extra: port 0 frame 1 rule 0` |
| `rst_order` | sensor | 580.6 us | 5.4 s | `alert extra: port 0 frame 1 rule 0`, `capture extra: port 0 frame 1` |

Each inline case fails in the same way with clock seeds 1 and 2. `rst_order` without its last
frame failed in the same way with seeds 1 to 3 in both images. The last frame was added because
the model's unit tests ask every case for at least one alert. About
0.5 ms of each simulated time is the boot load. Every port loses frames in `lane_shared`, not
only the two on the shared lane, because the back stage holds the descriptors of every port.

## Frame counts

The counts were found by runs of the same traffic with fewer frames, each with the seed of its
own folder name. `lane_shared` was then given 200 and `set_three_ports` 650 frames a port, so
that each loses frames with some margin over its threshold.

| Case | Frames a port | Result |
|---|---|---|
| `lane_shared` | 40, 80, 150 | pass |
| `lane_shared` | 160 | fail, 154 of 160 received |
| `lane_shared` | 200, 300 | fail, 181 of 200 and 239 of 300 received |
| `lane_shared`, four home lanes | 300 | pass |
| `set_three_ports` | 500, 550, 570, 585 | pass |
| `set_three_ports` | 600 | fail on three seeds, 599 of 600 received on two or three ports |
| `set_three_ports` | 650, 800, 1,000 | fail, 646, 787 and 975 received |
| `rst_order`, 15 or 16 frames before the RST | | pass |

The run with four home lanes and the runs of `rst_order` with 15 or 16 small frames show that
the failures come from the shared lane and from the full descriptor queue of port 1.

## After the mends

`make top` on the tree of commit 40c8a03 (the room retry and job cost of migration, the early
pick of a set's next frame with descriptor queues of 32, the registered take of the release
queue) passed all 42 CI runs, these four among them.

| Case | Image | Wall | Result |
|---|---|---|---|
| `lane_shared` | inline | 25.9 s | PASS, jobs by lane 1,200, 1,200, 942, 1,458 and none on lanes 4 to 7: a bucket of lane 3 moved to lane 2 |
| `set_three_ports` | inline | 32.3 s | PASS, every frame received |
| `rst_order` | inline | 19.2 s | PASS, one alert, as the model gives |
| `rst_order` | sensor | 24.6 s | PASS |

The wall times are longer than above because the runs shared the machine with six
place-and-route runs. Icarus was not run on the new cases.
