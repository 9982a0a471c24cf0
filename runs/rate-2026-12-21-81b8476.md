# Rate runs after the host-reset, bridge and descriptor-queue changes

`make rate RATE_ARGS="--jobs 3"` ran the eight runs of the rate list (10 ms of traffic, seed 1,
three side by side) on the tree of commit 81b8476 (commit 9484e55 with the descriptor queues,
the set tickets and the room change, as landed in 81b8476), while place and route and other
simulations shared the machine. The target ended with `rate: 8 of 8 runs as listed, 0 not`.

| Run | Outcome | Wall time | Figures | At commit 82e757f |
|---|---|---|---|---|
| min_inline | pass | 827 s | 59,524 frames, none lost or late, walked ratio 0.159 | not repeated there |
| min_sensor | pass | 857 s | every check met | not repeated there |
| full_inline | listed miss | 894 s | 416 late verdicts, 2 abandoned, walked 1.92 times | 420, 2, 1.92 |
| full_sensor | listed miss | 780 s | 416 late verdicts, 2 abandoned, walked 1.92 times | not repeated there |
| mix_inline | listed miss | 764 s | 14 late verdicts (4, 1, 4, 5 by port), none abandoned, 80 migrations | 8 late, 80 migrations |
| mix_sensor | listed miss | 782 s | 14 late verdicts | not repeated there |
| late_open | pass | 826 s | every late frame counted and released | pass at 61bf61a |
| late_closed | pass | 821 s | every late frame counted, none released | pass at 61bf61a |

Alerts equal the single-lane model in every run. The overload mix has six more late verdicts
than at commit 82e757f. The cause list of the run gives the same two causes as before, a walk
longer than the deadline allows and a lane queue of several connections (lanes 0 and 1 mostly).
Serving the frames of one set in the order of their takes changes which frame is dispatched when
two ports compete, which moves some frames behind full-size walks, but this was not traced frame
by frame. The figure is worse than the one stated before and stays a listed miss (K20).
