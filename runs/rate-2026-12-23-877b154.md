# Rate runs with the frame-end lookup at hand-off and the write-back hold

`make rate` ran the eight runs of the rate list (10 ms of traffic, seed 1, three side by side)
on the tree of commit 877b154 while eight place-and-route runs shared the machine. The target
ended with `rate: 8 of 8 runs as listed, 0 not`.

| Run | Outcome | Wall time | Figures | At commit e7436cb |
|---|---|---|---|---|
| min_inline | pass | 547 s | 59,524 frames, none lost or late, walked ratio 0.159, 125 alerts equal to the model | the same |
| min_sensor | pass | 532 s | every check met | the same |
| full_inline | listed miss | 551 s | 373 late verdicts (98, 63, 26, 186 by port), none abandoned, walked 1.92 times, 70 alerts equal to the model | 409 late, 2 abandoned |
| full_sensor | listed miss | 427 s | 373 late verdicts, none abandoned, walked 1.92 times | 409 late, 2 abandoned |
| mix_inline | listed miss | 410 s | 9 late verdicts (3, 2, 1, 3 by port), none abandoned, 80 migrations | 11 late, 80 migrations |
| mix_sensor | listed miss | 413 s | 9 late verdicts | 11 late |
| late_open | pass | 420 s | 38 alerts equal to the single-lane model; 3,240 late, 1,345 abandoned | 29 alerts equal, 3,241 late, 1,865 abandoned |
| late_closed | pass | 411 s | the same figures as late_open | the same as late_open |

No run lost a frame or an alert record, and no run printed a line of the write-back check of
`variant_core`. The full-size runs lose 36 late verdicts and the overload mix 2. The lane now
learns the length of a frame that has ended about five cycles after the hand-off instead of ten,
which shortens every job whose frame had ended before it started.

The deadline runs abandon 520 frames fewer. A frame whose walked job has fetched its last byte,
or one of whose two jobs has its result in, is no longer abandoned, so more of the late frames are
walked to their end, and the model, told which frames were abandoned, then reports 38 alerts
instead of 29. The two changes were not run apart, so the share of each is not known.
