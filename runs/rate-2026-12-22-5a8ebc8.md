# Rate runs after the room retry, the early pick and the release sender's output stage

`make rate` ran the eight runs of the rate list (10 ms of traffic, seed 1, three side by side) on
the tree of commit ffe1728, whose RTL is that of commit 5a8ebc8, while six place-and-route runs
shared the machine. The target ended with `rate: 8 of 8 runs as listed, 0 not`.

| Run | Outcome | Wall time | Figures | At commit 81b8476 |
|---|---|---|---|---|
| min_inline | pass | 394 s | 59,524 frames, none lost or late, walked ratio 0.159 | the same |
| min_sensor | pass | 390 s | every check met | the same |
| full_inline | listed miss | 396 s | 416 late verdicts, 2 abandoned, walked 1.92 times | the same |
| full_sensor | listed miss | 409 s | 416 late verdicts, 2 abandoned, walked 1.92 times | the same |
| mix_inline | listed miss | 395 s | 13 late verdicts (4, 1, 5, 3 by port), none abandoned, 80 migrations | 14 late, 80 migrations |
| mix_sensor | listed miss | 408 s | 13 late verdicts | 14 late |
| late_open | pass | 377 s | every late frame counted and released | pass |
| late_closed | pass | 373 s | every late frame counted, none released | pass |

Alerts equal the single-lane model in every run, and no run lost a frame. The overload mix has
one late verdict fewer than at commit 81b8476. Its migration registers are written by the case,
so the new reset values of MIG_HIGH and MIG_WINDOW do not act there, and the job cost of 48 lane
cycles changes which buckets move, not how many. No queue-room retry occurred in the
minimum-size runs. The full-size and overload runs stay listed misses (K5, K20).
