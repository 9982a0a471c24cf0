# Rate runs with the closed alert window, the earlier lane result and the weight-based target

`make rate` ran the eight runs of the rate list (10 ms of traffic, seed 1, three side by side)
on the tree of commit e7436cb while eight place-and-route runs shared the machine. The target
ended with `rate: 8 of 8 runs as listed, 0 not`.

| Run | Outcome | Wall time | Figures | At commit f41f5e6 |
|---|---|---|---|---|
| min_inline | pass | 586 s | 59,524 frames, none lost or late, walked ratio 0.159, 125 alerts equal to the model | the same |
| min_sensor | pass | 564 s | every check met, walked ratio 0.159 | the same |
| full_inline | listed miss | 586 s | 409 late verdicts (109, 72, 34, 194 by port), 2 abandoned, walked 1.92 times | 421 late, 1 abandoned |
| full_sensor | listed miss | 531 s | 409 late verdicts, 2 abandoned, walked 1.92 times | 421 late, 1 abandoned |
| mix_inline | listed miss | 512 s | 11 late verdicts (4, 2, 2, 3 by port), none abandoned, 80 migrations | 14 late, 80 migrations |
| mix_sensor | listed miss | 522 s | 11 late verdicts | 14 late |
| late_open | pass | 651 s | 29 alerts equal to the single-lane model; 3,241 late, 1,865 abandoned | FAIL, 30 against 29 |
| late_closed | pass | 608 s | 29 alerts equal to the single-lane model; 3,241 late, 1,865 abandoned | FAIL, 30 against 29 |

No run lost a frame or an alert record. The deadline runs match the model again. The frame that
gave the extra alert at commit f41f5e6 (rule 21 on frame 787 of port 0, abandoned just after its
alert was taken) is no longer abandoned in that window, so the run does not show whether the
collector's drop or the queue's void would have acted on it (run record 2026-12-23-fault-cases).

The full-size runs have 409 late verdicts against 416 at commit 5a8ebc8, before the
write-request copy, and 421 at commit f41f5e6. The lane's result now leaves in the cycle of the
write acknowledge, which wins back the cycle that the copy cost. The overload mix has 11 late
verdicts against 13 and 14. Both stay listed misses (K5, K20). The changes since commit f41f5e6
(the earlier result, the weight-based migration target, the registered room and reset paths and
the alert window) were not run apart, so the share of each is not known.
