# Late verdicts with the descriptor queues, 2026-12-22

Question: why `min_size_long` and the overload mix of the rate runs give more late verdicts with
the descriptor queues of commit 81b8476 than with the dispatcher of commit 9484e55. Commands:
`tb/top/run.sh min_size_long` on the trees of commits 9484e55, 81b8476 and 6089fc9, and `python3
tb/rate/rate_run.py --build-dir DIR mix_inline` (10 ms, seed 1) on the trees of 9484e55 and
6089fc9. For the frame-level figures each tree was built once more with `$fwrite` lines added to a
copy of `dispatcher.v`, which log every take, pick, lookup, dispatch record, frame end, job commit
and job end with the core cycle (not committed). The late frames are the hardware's own late
events. The traced runs give the same figures as the plain ones.

## 1. Figures

The table below gives the late verdicts of each run.

| Run                     | 9484e55 | 81b8476 | 6089fc9 |
|-------------------------|---------|---------|---------|
| min_size_long           | 83      | 302     | 302     |
| mix_inline, seed 1      | 12      | 14      | 14      |

The figures of 106 and 525 for `min_size_long` in K19 were not reproduced on this machine. The 8
late verdicts of the overload mix were measured at commit 82e757f, not at 9484e55. The flow unit's
line rates are unchanged: `line_hit` 11.05 and 11.02, `line_insert` 14.01 and 14.01 cycles per
frame, against 11.02, 11.07, 14.04 and 14.05 at 9484e55.

## 2. min_size_long

Every late frame is on lane 4 or lane 7, in both versions. Each of the two lanes gets 1,500 jobs,
one per 60.5 cycles, and needs about 62 cycles per job (53 for the job, 9 between its end and the
next commit), so its backlog grows through the run in both versions. The lanes end the jobs of the
late frames at nearly the same cycles in both versions (57 cycles later at 9484e55 on average).
What moved is the frame end from which the deadline is counted. At 9484e55 the dispatcher held one
frame per port, and while its back stage waited for room in lane 7's queue the front ends waited at
their frame ends for the next take. The next frames stayed in the receive FIFOs meanwhile, so their
time stamps came later. With the queues the front ends are never held, and the same wait lies
between the frame end and the walk.

    frame   version  first word  take  pick  record  end  commit  walked  late
    0/1497  9484e55  246542       +42   +64     +85  +44   +1652   +1748  no
    0/1497  6089fc9  245774       +44  +803    +824  +50   +2472   +2572  yes
    3/1466  9484e55  244566       +42   +65     +85  +44   +1896   +1956  no
    3/1466  6089fc9  243894       +36  +700    +720  +51   +2540   +2600  yes

Frame 0/1497 is walked at cycle 248290 at 9484e55 and at 248346 with the queues, but its first word
was stamped 768 cycles later at 9484e55. At 9484e55 the four ports were held 57 to 101 times each,
the frame period grew from 60.48 to 60.96 cycles and a port's stamps fell up to 814 cycles behind
those of the unheld run. Counted from the frame ends of the unheld run, the walks of 9484e55 would
give 408 late verdicts against the 302 of the queues. The intake rate is not the cause: both
versions look a frame up every 10 or 11 cycles while frames wait, and the queues add 7 cycles from
the take to the pick only when no frame waits.

## 3. Overload mix

Here no front end was held in either version, and the time stamps are equal. Eight late frames are
common to both runs. The queues add 6 to 9 cycles from a take to its lookup, which moves the
migration decisions, and from cycle 2,710,206 on 599 frames go to another lane than at 9484e55.
Five of the six frames that are late only with the queues, and the four that are late only at
9484e55, follow from the moves: six of them are on another lane in the other run, and three wait on
lane 0 behind a queue of another length. The sixth, frame 2/1077, waits behind the set order. Port
1's frame 1100 of the same set was taken 33 cycles earlier and pends for its full size, 1,008
cycles, so frame 2/1077 is looked up 1,069 cycles after its first word and walked at +4161. At
9484e55 frame 1/1100 was still being retried when frame 2/1077 arrived, and the newer frame won the
lookup. The take order is the one that the reference model follows (Specification 9.2), so a frame
behind a full-size frame of its set must wait for it.

## 4. Outcome

No RTL was changed. The queues did not lower the lanes' rate or the intake's. In `min_size_long`
they stopped hiding the dispatcher's wait in the receive FIFOs, and counted from the wire the
verdicts are no later than before. Holding the front ends again would bring the count back down
without making any verdict earlier, because it moves the wait back into the receive FIFOs, which
the queues were added to relieve. The late verdicts of `min_size_long` fall only with a shorter job
cycle on lanes 4 and 7 or an even spread of their buckets (K19). The overload mix changes by one
frame of the set order and by the lanes that the moves choose.
