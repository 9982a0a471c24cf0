# Rate runs with the abandonment on a full descriptor queue and the write-request copy

`make rate` ran the eight runs of the rate list (10 ms of traffic, seed 1, three side by side)
on the tree of commit f41f5e6, with uncommitted document changes only, while ten place-and-route
runs shared the machine. The target ended with `rate: 6 of 8 runs as listed, 2 not`.

| Run | Outcome | Wall time | Figures | At commit 5a8ebc8 |
|---|---|---|---|---|
| min_inline | pass | 414 s | 59,524 frames, none lost or late, walked ratio 0.159 | the same |
| min_sensor | pass | 413 s | every check met | the same |
| full_inline | listed miss | 420 s | 421 late verdicts, 1 abandoned, walked 1.92 times | 416 late, 2 abandoned |
| full_sensor | listed miss | 414 s | 421 late verdicts, 1 abandoned, walked 1.92 times | 416 late, 2 abandoned |
| mix_inline | listed miss | 412 s | 14 late verdicts (3, 2, 6, 3 by port), none abandoned, 80 migrations | 13 late, 80 migrations |
| mix_sensor | listed miss | 399 s | 14 late verdicts | 13 late |
| late_open | FAIL | 376 s | 30 alerts against 29 from the single-lane model | pass |
| late_closed | FAIL | 376 s | 30 alerts against 29 from the single-lane model | pass |

No run lost a frame. The one alert that the model does not give is the same in both deadline
runs: rule 21 on frame 787 of port 0, a frame that the device reports late and then abandoned.
The model gives no alert for an abandoned frame. This is known issue K18: the alerted mark
follows the alert collector's pick by a few cycles, so an abandonment in that window leaves the
alert with the host. Both runs passed at commit 5a8ebc8, and `late_open` passed again at commit
0342763 and at commit cd66ab1 on this machine. The extra lane cycle of each write since commit
fd27189 moved this abandonment into the window. The rate list keeps both runs as passes, so the
target reports them as failures.

The full-size and overload runs stay listed misses (K5, K20). They have 5 and one late verdicts
more than at commit 5a8ebc8. The changes since (the extra lane cycle of each write, the
registered room test and the abandonment on a full descriptor queue) were not run apart, so the
share of each is not known.
