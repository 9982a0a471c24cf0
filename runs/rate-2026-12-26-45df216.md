# Rate runs with the frame end taken by its lookup and the narrow set lock

`make rate` ran the eight runs of the rate list (10 ms of traffic, seed 1, three side by side) on
the tree of commit 33c92e6, whose RTL is that of commit 45df216, while the eight place-and-route
runs of run record 2026-12-26-layout-45df216 shared the machine. The target ended with
`rate: 8 of 8 runs as listed, 0 not`.

| Run | Outcome | Wall time | Figures | At commit 877b154 |
|---|---|---|---|---|
| min_inline | pass | 891 s | 59,524 frames, none lost or late, walked ratio 0.159, 125 alerts equal to the model | the same |
| min_sensor | pass | 691 s | every check met | the same |
| full_inline | listed miss | 887 s | 373 late verdicts, walked 1.92 times | the same |
| full_sensor | listed miss | 890 s | 373 late verdicts, walked 1.92 times | the same |
| mix_inline | listed miss | 858 s | 9 late verdicts (3, 2, 1, 3 by port), 80 migrations | the same |
| mix_sensor | listed miss | 854 s | 9 late verdicts | the same |
| late_open | pass | 954 s | 37 alerts equal to the single-lane model; 3,240 late, 1,340 abandoned | 38 alerts, 3,240 late, 1,345 abandoned |
| late_closed | pass | 952 s | the same figures as late_open | the same as late_open |

No run lost a frame or an alert record. The rate runs spread their connections over many sets,
so the set changes leave their figures unchanged but for the deadline runs, where five frames
fewer are abandoned and the model, told which frames were, reports one alert fewer.
