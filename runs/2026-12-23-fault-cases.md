# Host messages across a notice, the second migration move and the alert window

Three faults were mended on the RTL of commit e7436cb. Each has cases that fail on the tree
before (commit 4dfde77) and pass after. The cases were written from the specification apart
from the RTL changes.

## Host messages cut by a notice

The capture port tested the hram notice only in BODY. A notice that came and went while a
message waited in TYPE or HEADER, after its header words were read, went unseen, but its clear
had flushed the record's body from the drain crossing, so BODY waited for words that never came
and the host link stopped. The record port padded from the hold on, including the rest of the
first word, so a core notice before the count byte went out sent a count of zero. The capture
port now keeps a notice seen after the header was read until the message ends and sends the
body as zero bytes, and the record port keeps the first word from its type byte and sends it as
read (Specification 2.2 and 7.18, Interface section 4).

| Testbench | Before | After |
|---|---|---|
| `tb_capture_notice` (notice after 0 to 8 bytes of a message, the bridge held) | FAIL, 18 failures: "host link stopped after 9 of 73 bytes of the message" at each header position, and the next message wrong | pass |
| `tb_record_notice` (notice before each byte of the first word) | FAIL, 4 failures: count 0 of 3 before the count byte, short messages after it | pass |

Both are in `tb/unit/shell/run.sh`. A top-level case with a stopped reference oscillator was not
achieved: the testbench now has an oscillator-stop event (`X time osc duration`) and a longer
TXE# hold option, but the one trial run missed both windows and the model refused its reload
time under the heavy host stalls, so no such case is committed.

## Second move onto a full lane

The migration target was the lane of the range with the lowest backlog. A lane carrying one
minimum-size connection reads 0 to about 54 between jobs, so a second bucket could move onto the
lane that took the first. The target is now the lane of least weight (backlog plus the larger of
its current and previous window loads), and a bucket moves only below the smaller of MIG_HIGH
minus the target's weight and the source's load minus the target's load (Specification 6.8).
Buckets keep the load of the window before, which takes a second block RAM for the bucket map.

| Case | Before | After |
|---|---|---|
| `lane_second_move` (top level, seed 4) | FAIL: port 1 rx_frames 1,264 of 1,800, RX_OVERFLOW 585; port 0's bucket moved at 751.5 us to lane 0, which held port 1's bucket since 491.4 us | pass |
| `lane_three_start` (top level, three ports from one moment, 1,800 frames each) | seeds 4 and 6 lose frames (port 1: 1,796 of 1,800, RX_OVERFLOW 6 and 9); seeds 1, 3 and 5 give extra or missing alerts; seed 2 passes | seeds 1 to 4 pass; the case runs seed 4 |
| flow unit `lane_second_move` | seed 10 FAIL: a descriptor waited 17,674 cycles, bucket 235 moved to lane 0 while bucket 3's move there still cooled down; seed 1 passes | seeds 1 and 10 pass |

`migration`, `min_size_long` and `lane_shared` keep passing. Of the migration faults that
`tb/unit/flow/planted.py` plants, four are caught and the one of a move starting while side-queue
jobs still run is not, as before.

## Alert taken just before its frame's abandonment

An alert taken by the collector reached the frame's alerted mark a few cycles later, so a frame
abandoned in that window left its alert with the host. The release queue now voids a grant while
a mark of its port is arriving, waiting or being written, and the collector drops a record of a
frame at or behind its port's abandon horizon, or named by `ab_valid`, and counts it neither as
an alert nor as lost (Specification 7.6).

| Check | Before | After |
|---|---|---|
| `tb_release` phase 10 (mark offered 4 cycles before to 3 after each grant) | FAIL, 8 errors: frames abandoned with their mark 3, 2, 1 and 0 cycles before the grant | pass |
| `tb_alert_abandon` (record taken from 6 cycles before to 40 after the abandonment) | does not compile (no abandonment inputs); with them removed from the bench, 21 records of abandoned frames reach the host | pass |
| rate run `late_open` | 30 alerts against the model's 29 | 32 against 32 |
| rate run `late_closed` | 30 against 29 | 32 against 32 |

An instrumented copy of the RTL showed neither rule acting in `late_open` after both changes (32
records kept, none dropped, no grant voided). Its alerts went from 30 to 32 because the lane
cycle below moved the abandonments. Only the unit testbenches drive every cycle of the window.

## The write-request copy's lane cycle

The dispatcher's copy of a lane's write request follows the lane's registered request, a cycle
after the raise, which cost every job a lane cycle. The lane now raises its result and
`job_ready` in the cycle of `fw_ack` instead of a cycle later, so the next job reaches it three
cycles after the acknowledge instead of four. A new job's flow read reaches the entry memory six
cycles after the last write-back, against the four that the flow-table pipeline model allows.

| Run | f41f5e6 | e7436cb |
|---|---|---|
| `full_inline` late verdicts | 421 | 409 |
| `full_inline` abandoned | 1 | 2 |
| `lane_bucket` port 1 rx_frames / RX_OVERFLOW | 352 / 85 | 365 / 67 |

Commit 5a8ebc8, before the copy, had 416 late verdicts in `full_inline`.
