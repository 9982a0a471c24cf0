# Rate runs on the grant tree

`make rate` ran the eight runs of the rate list (10 ms of traffic, seed 1, four side by side) on
the tree of commit b46fd01 with only documents and `tb/unit/flow/planted.py` changed, while the
eight place-and-route runs of run record 2026-12-28-layout-b46fd01 shared the machine. The target
ended with `rate: 8 of 8 runs as listed, 0 not`.

| Run | Outcome | Wall time | Figures | At commit 45df216 |
|---|---|---|---|---|
| min_inline | pass | 430 s | 59,524 frames, none lost or late, walked ratio 0.159, 125 alerts equal to the model | the same |
| min_sensor | pass | 416 s | every check met | the same |
| full_inline | listed miss | 434 s | 373 late verdicts, walked 1.92 times | the same |
| full_sensor | listed miss | 417 s | 373 late verdicts, walked 1.92 times | the same |
| mix_inline | listed miss | 497 s | 9 late verdicts (3, 2, 1, 3 by port), 80 migrations | the same |
| mix_sensor | listed miss | 500 s | 9 late verdicts | the same |
| late_open | pass | 500 s | 37 alerts equal to the single-lane model; 3,240 late, 1,340 abandoned | the same |
| late_closed | pass | 509 s | every check met | the same |

No run lost a frame or an alert record. The grant tree changes no cycle of the flow table's
behaviour, and every figure equals that of commit 45df216.
