# Cases for five design faults: host reset, shared set, release queue, bus turn, watchdog

Runs: `DYER_JOBS=3 make top` (Verilator 5.046), `tb/unit/shell/run.sh tb_watchdog` (Icarus 13),
on the tree of commit 9fcabe1 with the new cases, their testbench checks and no RTL change. The
machine was shared with place-and-route jobs (load average 7 to 12).

## What each case checks

Four top-level cases and one shell testbench were added, each written from the rule that the
fault breaks. The host of the testbench can now hold TXE# high for a time (`# host busy`) and
read a register at a time (`# host read`), whose reply must come within 150 host cycles. The
bridge model fails a run that writes more than 65 bytes in one stretch of RXF# low with room in
the design's receive queue, and the end-of-run reads include `RX_OVERFLOW` of each port, which a
case can bound with `# most`.

| Case | Check that fails on this tree |
|---|---|
| `host_reset_records` | eight records waiting in the record FIFO arrive after a host reset, `alerts_lost` 0 |
| `shared_set_stream` | every frame of port 1 received, inspected and forwarded, `RX_OVERFLOW` 0 |
| `release_queue_full` | port 0's frames after a full release queue forwarded, two frames after the flood |
| `bridge_turn` | a read of `ID` among 256 streaming records answered within 2.5 us |
| `tb_watchdog` | the watchdog count restarts when the host domain returns |

## Results on this tree

`make top` gave `top: 34 passed, 0 failed, 4 listed misses`. The existing 33 runs pass with the
new bridge check, their longest write while a read waited being 20 bytes (`min_size_short`).

| Case | Simulated | Wall | Failure |
|---|---|---|---|
| `host_reset_records` | 818.6 us | 14.7 s | 8 alerts missing (2 of 10), `alerts_lost` 0 |
| `shared_set_stream` | 822.8 us | 15.4 s | `shell.port1.rx_overflow: hardware 7`, `port1.rx_frames` 59 against 62, egress from frame 49 on |
| `release_queue_full` | 1,125.3 us | 20.8 s | `port1.tx_frames: hardware 64, model 93`, frames 64 to 92 of port 0 never forwarded |
| `bridge_turn` | 593.3 us | 10.8 s | `read of 0x0000 at 7000 ns answered after 53861 ns, bound 2500 ns`, 3,164 bytes written while it waited |

The simulated times include the boot load of 0.5 to 0.77 ms. `tb_watchdog` fails with
`watchdog count 492 before the host reset, 1472 2 us after it` (stopped CLKOUT) and 492 against
1,043 (host hold), and passes its third reset, which follows `WDOG_TIMEOUT` = 0.

`release_queue_full` depends on timing. A debug monitor of port 0 showed the frame after the 64th
starting one cycle after the previous frame end, while the queue held 64, and its descriptor
taken while it was still full. The case failed on each of six clock seeds tried (the default and
`--seed 1` to 5), with one dropped descriptor each. Earlier drafts did not show the fault: 300
frames of 86 bytes with eight alerting literals on each port lost alert records at the collector
but never filled a release queue, and 86-byte frames took their descriptor 10 cycles before the
frame end, so no frame started on stale room.

## Trial mends

To see that the cases pass once the faults are gone, each was run on a scratch copy of the RTL
with a quick mend, not committed and not meant as the fix: the record FIFO kept across a host
reset, `room_ok` cleared in the cycle a descriptor is taken, the read given the bus after a
64-byte write burst, the watchdog restarted on every completed timeout transfer, and the set
test of the flow table switched off (which drops an order rule of Specification 6.2).

| Case | This tree | Trial copy |
|---|---|---|
| `host_reset_records` | fail | pass |
| `shared_set_stream` | fail | pass |
| `release_queue_full` | fail | pass |
| `bridge_turn` | fail, reply after 53.9 us | pass, reply after 0.79 us, 28 bytes written while it waited |
| `tb_watchdog` | fail | pass, count 46 and 45 |

Not run: the sensor image for these cases, Icarus for the top-level cases, and `make coverage`.

## After the shell mends

With the record FIFO, bridge and watchdog mends of the shell (commit ef360e5) merged,
`tb/top/run.sh host_reset_records` and `tb/top/run.sh bridge_turn` pass against the model, and
`tb/unit/shell/run.sh tb_watchdog` passes (count 492 before the host reset, 46 and 45 two
microseconds after it). The three are listed as passing from here on.

## After the core mends

With the descriptor queues, the set tickets and the room change (commit 81b8476),
`shared_set_stream` and `release_queue_full` pass as well, and `make top` gave `top: 38 passed,
0 failed, 0 listed misses`, on that tree and again at commit 6089fc9.
