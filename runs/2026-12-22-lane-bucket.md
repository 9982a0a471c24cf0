# Abandonment on a full descriptor queue, and the write-request copy

A lane range that no move can relieve held its ports' frames in the descriptor queues until the
receive FIFOs overflowed. The waiting frames took about 3 KB of a port's 8 KB store, so the
release queue never saw a store short of room and abandoned nothing, although the frames were
late. Commit cd66ab1 gives each port's queue-full flag (`fd_full`) to its release queue, where it
counts as a short store (Specification 7.6). The same commit registers the store-room test, which
took the release queue's status RAM through a subtraction into `ab_req` (11.66 ns in the inline
image of commit b90e0dc, seed 2), and the grant then also waits out a frame freed in the cycle
before the request.

The new top-level case `lane_bucket` puts the connections of ports 0 and 1 in one bucket
(bucket 227, sets 4 and 197, home lane 3) and ports 2 and 3 on lanes of their own, 400
minimum-size frames a port at line rate. Its checks are no receive overflow on any port, at
least one frame abandoned on ports 0 and 1, none on ports 2 and 3, and every output equal to
the model. Runs with `tb/top/run.sh lane_bucket` (Verilator, inline image):

| Tree | Seed | rx_frames 0 / 1 | RX_OVERFLOW 0 / 1 | Abandoned 0 / 1 | Late 0 / 1 | Outcome |
|---|---|---|---|---|---|---|
| 0342763 | default | 329 / 275 | 117 / 184 | 0 / 0 | 243 / 175 | FAIL |
| cd66ab1 | default | 400 / 389 | 0 / 21 | 126 / 287 | 360 / 338 | FAIL |
| cd66ab1 | 1 | | 0 / 60 | | | FAIL |
| cd66ab1 | 3 | | 0 / 30 | | | FAIL |
| f41f5e6 | default | 400 / 352 | 0 / 85 | 123 / 226 | 352 / 278 | FAIL |
| f41f5e6 | 1 | 364 (port 1) | 0 / 71 | | | FAIL |
| f41f5e6 | 3 | 361 (port 1) | 0 / 72 | | | FAIL |

Ports 2 and 3 received all 400 frames with no overflow, late verdict or abandonment in every
run. On cd66ab1 seed 2 moved the shared bucket onto port 2's lane, and port 2 then overflowed
220 times with 64 frames abandoned. The case is a listed miss of `tb/top/ci_cases.txt`.

Monitors in a throwaway copy of cd66ab1 showed the limits. Port 1's descriptor queue was full in
780 to 873 of every 900 cycles from 70 to 300 us, and the shared lane ended 21 to 39 jobs per
900 cycles against 29.8 arriving. An inline frame can only be abandoned after the policy has
released it, and the transmitter sends one frame per frame time, so when a first word waited
behind a full queue the oldest frame was often late but not yet sent. An abandoned job still
costs the lane its flow-state read and clear. Port 0's head won the lane's freed room more often
than port 1's. Starting the abandonment at 24 queued frames instead of 32, tried on the tree of
fd27189, gave 64 overflows on port 1 against 85 at 32, and neither passes, so the threshold was
left at a full queue.

Commit fd27189 registered a lane's write raise term once more before the dispatcher's copy, and
f41f5e6 takes the copy from the lane's registered `fw_req` instead, with the same behavior cycle
for cycle (the same `lane_bucket` counts, flow unit 51 pass and 3 listed misses). The layouts of
commit 0342763 show why: on sensor seed 1 the copy was placed beside lane 1 at column 75 and its
net to the flow-state grant at column 20 took 3.10 ns of an 11.39 ns path (87.80 MHz), and on
inline seed 2 a lane's walk-end logic, which fed the copy's raise term, was placed 30 columns
from the lane (11.63 ns, 85.97 MHz). The cost is one lane cycle per job. It doubles the
overflows of `lane_bucket` and moved the timing of one abandonment in the rate runs `late_open`
and `late_closed` into the window of known issue K18: frame 787 of port 0 keeps an alert that
the model, told that the frame was abandoned, does not give (30 alerts against 29). `late_open`
passed at 0342763 and at cd66ab1, where `late_closed` was not run, and both fail at fd27189
and f41f5e6.

`make top` passed 42 of 42 on the tree of fd27189 before `lane_bucket` was added, and on the
final tree as given in the layout record of this change.
