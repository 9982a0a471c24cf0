# Descriptor queues and set order out of context, 2026-12-21

Target: 120 MHz out of context on seeds 1 to 3. Commands: `tb/unit/flow/ooc.sh` (dispatcher,
flow table and entry memory in `ooc_flow_io.v`), `tb/unit/front/ooc.sh` for seeds 1 to 3 and
`flow/ooc_units.sh release sensor capture`, all on the tree of commit 9fcabe1 first and then with
the change. The machine ran at load averages of 4 to 18 while they ran.

## 1. Cause

A port whose frames shared a flow-table set with another port's full-size frames got one lookup
per frame of that port. The dispatcher held one descriptor per port and retried it while the set
held the other port's pending frame, and the front end waited at every frame end for its
descriptor to be taken, so the receive FIFO filled. Separately, the front end's room test for the
next frame left out a descriptor taken in the cycle before, so a frame could start with the
release queue full, and the release queue then dropped its descriptor and stopped the port.

## 2. Fix

The dispatcher takes descriptors into a queue of 16 per port and serves the frames of one set in
the order of their takes, with a ticket per set (Specification 6.2, 6.5). The front end clears its
room flag in the cycle of a take, and the release queue no longer drops a descriptor (Specification
3.1). The first version of the queues put their fill count, the round robin and the ticket table
reads on new long paths, and each was registered in turn: the queue flags from the next fill, the
round robin's choice (tested again at the pick), the matches of a pending frame's end with the
heads, the ticket read and the probe of the served tickets, and a frame's leaving its queue with
the registered dispatch record.

## 3. Results

The table below gives the flow unit's maximum frequency in MHz per seed at each step.

| Version                                                   | 1      | 2      | 3      |
|-----------------------------------------------------------|--------|--------|--------|
| Before (commit 9fcabe1)                                   | 104.98 | 114.96 | 123.70 |
| Queues of 16, fill and pick in the cycle                  | 108.27 | 115.27 | 108.79 |
| Queue flags registered from the next fill                 | 112.85 | 111.54 | 104.11 |
| Pick choice registered, frame-end matches registered      | 117.44 | 111.71 | 114.43 |
| Ticket read registered, probe in three steps              | 119.67 | 112.13 | 114.05 |
| Queue left with the registered dispatch record (81b8476)  | 113.29 | 119.59 | 127.89 |
| Dispatch records kept apart from the output ports (final) | 120.60 | 121.76 | 115.11 |

The final version keeps its own copy of the dispatch records, because a store testbench holds
the output ports at zero; seed 3 misses 120 MHz. The worst paths of the 81b8476 version are the hand-off's one-hot lane into `lane_work` (seed 1, 8.83 ns) and the
lane service's grant into `pg_clear` (seeds 2 and 3, 8.36 and 7.82 ns), as before the change. The
seed 3 path of the fourth version was the probe's read of the served tickets:

    clk-to-q  0.40  0.40 Source unit.head_mem.0.2_DO_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.Q
    setup     0.00  8.95 Source unit.head_ok_TRELLIS_FF_Q_1.CE

The cells of the flow unit with its harness registers are given below.

| Cells            | Before | After  |
|------------------|--------|--------|
| LUT4             | 9,222  | 10,370 |
| CCU2C            | 468    | 574    |
| TRELLIS_DPR16X4  | 295    | 503    |
| TRELLIS_FF       | 8,764  | 8,444  |
| DP16KD           | 21     | 21     |

A trial with queues of 32 frames synthesized to 10,802 LUT4, 568 CCU2C and 651 TRELLIS_DPR16X4 and
was not placed.

The front end and the release units, before and after, are listed below in MHz for seeds 1 to 3.

| Unit                  | Before                  | After                   |
|-----------------------|-------------------------|-------------------------|
| `port_front`          | 142.4, 143.6, 150.9     | 140.9, 143.8, 154.0     |
| release, inline       | 137.59, 134.44, 133.67  | 128.24, 131.06, 134.61  |
| release, sensor       | 140.69, 128.53, 132.77  | 139.68, 137.59, 124.64  |
| capture writer        | 184.54, 171.53, 179.24  | 184.54, 171.53, 179.24  |

The capture writer did not change and gives the same figures. The release units meet 120 MHz on
every seed, with seed 1 of the inline version 9 MHz lower on the same worst path from the status
words into the deadline pointer.

## 4. Not checked

The full device was not placed and routed with the change, so the 90 MHz core clock (K2) is
unchanged in the record. Hold was not reported by the out-of-context runs.
