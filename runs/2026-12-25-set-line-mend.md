# One flow-table set at line rate: frame end with the lookup, narrow lock, room wait

Two top-level cases (run record 2026-12-25-set-line-cases) lose frames at the receive FIFOs on
the RTL of commit b9202b9. In `set_insert_line` four ports open a new connection with every
minimum-size frame, all in one set, and the set served 18.04 cycles an insert against the 15.1
in which four ports bring a frame. In `set_retry_lanes` three ports of two jobs a frame in one
set overload their lanes, and the head frame whose lane queue was full retried for room every
round, locking the set for 8 of every 9 engine cycles, so the lanes reached the set's entries
even more slowly and the other ports waited behind that frame.

## Cause and fix

Three changes in the flow table and the dispatcher (Specification 6.2, 6.5 and 6.9):

- A frame whose end is in and good when its lookup is taken hands its end to the lookup
  (`lk_end`). The engine commits it in the cycle after the unlock, which it leaves free of
  lookups anyway, with the same record, stamp, LRU ranks, victim drain and spill word as a frame
  end. The dispatcher does not pass that frame end on, and the set is served two cycles after the
  unlock. A lookup of one set now follows the one before after 10 cycles on a hit and 13 on an
  insert, against 14 and 17.
- A lookup keeps only the lane writes off its set while port A reads the ways (cycles 1 to 4 and
  6) and every lane access from cycle 7 to its unlock, one cycle on a hit and four on an insert,
  where it locked the set from its take. A victim taken by an insert that commits in the next
  cycle is not freed within two cycles of its take (`vic_young`), because its pending flag is
  valid only then.
- A head retried for room waits until its lane queue shows room, and heads of one queue are let
  go one at a time, the port with the most queued frames first, so a full lane no longer keeps
  the engine busy and the ports that share it dispatch alike. The room test of a waiting head
  runs over three registered steps.

The first version without the ordering of waiting heads let two ports share the freed room by
turns, which kept their queue depths apart by a constant, so port 1's descriptor queue reached 32
frames alone and `lane_bucket` abandoned no frame of port 0 at its CI seed. A head that was let
go now counts ahead of every waiting head of its queue, and a frame of another port that finds a
head waiting for its queue is retried too.

The first version tested a waiting head's room in one cycle, from the port counter through the
queue index and the queue's pointers into the sum, and the flow unit reached only 106.66, 109.60
and 106.17 MHz out of context on seeds 1 to 3, every worst path on that test (9.1 to 9.4 ns).
The test now runs over three registered steps, one head is let go at a time, and the reservation
for waiting heads is registered beside the queue fill. The flow unit then reaches 119.02, 114.90
and 116.97 MHz out of context, still below 120 MHz (run record 2026-12-26-signoff-45df216, K32).

## Unit testbench

`tb/unit/flow/run.sh`: 56 passed, with `set_line3_two` and `set_line_two` counted, where they
were listed misses, and the limit of `set_rate_insert` lowered from 18.5 to 15.1 cycles.

| Case | b9202b9 | This change |
|---|---:|---:|
| `rate_hit` | 11.05 | 10.04 |
| `rate_insert` | 14.06 | 13.06 |
| `line_hit`, seeds 1 and 2 | 11.02, 11.07 | 10.55, 10.58 |
| `line_insert`, seeds 1 and 2 | 14.04, 14.05 | 13.51, 13.52 |
| `set_rate_hit` | 14.02 | 10.02 |
| `set_rate_insert` | 18.04 | 13.30 |
| `set_line3_two`, seeds 1 and 2 | fail (descriptors waited 91 and 106 cycles) | pass |
| `set_line_two`, seed 1 | fail (105 cycles) | pass |

The b9202b9 column is that of Specification 6.12 (commit e7436cb for the first six rows). The
testbench asserts three new conditions: a lookup that takes its frame end finds it in and good,
no lane writes to a set whose ways port A reads and no lane access to a locked set, and a victim
is freed no sooner than three cycles after its take. Of the 59 planted faults of `tb/unit/flow/planted.py`, the four new ones (56 to 59) are caught, each by one of these checks or by the
frame end check that was there: lane writes during the way reads (caught by the new check and
by the memory model's port collision check), the frame end of a bad frame taken by its lookup,
a taken frame end passed on as well, and the victim freed without the two-cycle guard. Fault 49,
a victim drained in the cycle after its take, was masked by the new guard and now removes the
guard too. Five faults whose lines changed were moved to the new lines. Fault 47, the frame ends
going ahead of a lookup of another set, is no longer caught: a frame end that comes with its
lookup never waits for the engine, and no rate case (`rate_hit`, `line_hit`, `line_insert`,
`set_rate_hit`, `set_line`, `order`, `wire_order`) has enough later frame ends to move its rate.
Fault 8, a move while side-queue jobs run, stays uncaught as before (Specification 6.11).

## Top-level cases

`tb/top/run.sh`, Verilator, inline image.

| Case | Seed | b9202b9 | This change |
|---|---|---|---|
| `set_insert_line` (640 frames a port) | CI | 16 to 21 overflows a port | pass, every frame received |
| `set_retry_lanes` (600 frames a port) | CI | 5, 7 and 5 overflows | pass |
| `set_retry_lanes` (600 frames a port) | 2 | 113, 106 and 122 overflows | pass |
| `lane_bucket` | CI | pass, 15 and 277 abandoned | pass, 20 and 246 abandoned |

`lane_bucket` on clock seeds 1 to 6 passes and loses no frame on any seed. It abandons 4, 4, 43,
43, 22 and 6 frames of port 0 and 261, 257, 207, 217, 238 and 238 of port 1. On commit 877b154
seeds 1 and 5 failed the case's floor of one abandoned frame on port 0, and so did seed 2 with
the one-cycle room test above. `make test` on the tree before the three-step test passed every
top-level case (47 passed), and `.ci/run` on commit b9d3665, with the three-step test, passed with
47 again (run record 2026-12-26-signoff-45df216). The unit figures above and the top-level runs
of this section are of commit 45df216.

## Not done here

The Murphi model of the pipeline and the out-of-context timing of the flow unit were run
separately, and the layout of both images is in its own record.
