# Release, capture, alert and register units out of context, 2026-12-20

Target: 120 MHz out of context on two seeds of three, a third above the 90 MHz core clock,
with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static
--freq 120` after `synth_ecp5 -nowidelut`. Command: `flow/ooc_units.sh [UNIT ...]`, which
synthesizes each unit in a harness of `tb/unit/store` with registered inputs and outputs and
runs seeds 1 to 3 side by side. The release unit is one port's frame_store, release_queue and
release_tx, the release_results merge and the abandonment block of `variant_core` over four
ports.

## 1. Abandonment pick

The full inline device reached 50.9 MHz on the core clock, with the abandonment pick as its
worst path:

    core  19.63 ns (14.54 route), 27 logic: queue[3].frames.status_free -> queue[0].frames.stamp

The release harness showed the same path within one port, 60.82 MHz on seed 1. The free status
of the oldest frame, the store room (a distributed RAM read and three carry chains), the round
robin over the four ports, the grant, the free pointer step, the deadline pointer step and the
read address of the end time block RAM all sat in one cycle:

    clk-to-q  0.40  0.40 Source frames.status_free.0.1_DO_1_..._Q_2.Q
    setup     0.00 16.44 Source frames.stamp.0.0_DOB14_TRELLIS_FF_Q.DI
    5.12 ns logic, 11.32 ns routing

The request is now a register in each queue and the grant a register in `variant_core`. A
grant answers the conditions of two cycles before, and frees the frame only if no frame of the
port was freed since and the frame is still not walked. `ab_valid` follows the free by one
cycle with the freed frame's number. The rule is restated in Specification 7.6.

## 2. The paths behind it

With the pick cut, seed 1 reached 95.91 MHz, and each fix below uncovered the next path:

- The store room test ran through the 16-bit held count. The queue now keeps every frame
  pointer also as a 7-bit offset from the free pointer, and tests the room from the store
  pointers itself.
- The end time was read from block RAM at the next deadline pointer. It is now read at the
  registered pointer through two registers, and the scanner uses the due test only once the read
  is known to belong to the frame it waits at (92.87 MHz with both changes).
- The port B arbiter of the frame store built its grant as an 8-step priority chain into the
  block RAM address. The grant is now the lowest request above the last grant, or else the
  lowest, and the address a tree of selects beside it (104.44 MHz).
- The head decision went from the frame length RAM through ten inputs into the release pointer.
  It is registered and applied a cycle later (102.15 MHz).
- The result merge chose a lane and updated all eight lane buffers from the queues' ready in
  one cycle. The lane is now chosen a cycle ahead, one-hot, and an output spare decouples the
  queues' ready (124.94, 127.60, 119.76 MHz).
- The update engine's test whether a frame is still held followed the event priority mux. It
  is now a step of its own, and the backlog compare is registered twice:

      clk-to-q  0.40  0.40 frames.dj_wr
      logic     0.18  8.23 frames.pick_in
      setup     0.00  8.35 frames.pick_in

The alert collector indexed its event fields with a product of the source number, which Yosys
mapped to a MULT18X18D (3.07 ns inside the path, 95.32 MHz). The sources are now selected
one-hot, and the round robin is a registered one-hot choice as in the merge. The capture writer
registers its choice of port the same way.

## 3. Results

The table gives the maximum frequency per seed, before the changes and after them. The netlist
is the same for every seed of a row.

| Unit                         | Before 1 | Before 2 | Before 3 | After 1 | After 2 | After 3 |
|------------------------------|----------|----------|----------|---------|---------|---------|
| Release, inline image        |    60.82 |    61.79 |    60.80 |  133.85 |  139.18 |  131.75 |
| Release, sensor image        |        - |        - |        - |  137.89 |  140.06 |  134.43 |
| alert_collector, alert_fifo  |    95.32 |    98.06 |    97.28 |  174.43 |  171.53 |  174.95 |
| regs                         |   182.15 |   180.15 |   188.96 |  182.15 |  180.15 |  188.96 |
| counters                     |   134.55 |   143.86 |   145.82 |  134.55 |  143.86 |  145.82 |
| capture_writer               |   127.91 |   132.00 |   137.16 |  184.54 |  171.53 |  179.24 |

Every unit meets 120 MHz on all three seeds. The worst release path now stays in one queue,
from the free status of the oldest frame to the update engine's offsets (seed 3, 7.59 ns):

    clk-to-q  0.40  0.40 Source frames.status_free.0.2_DO_..._Q_1.Q
    setup     0.00  7.59 Source frames.pick_off_TRELLIS_FF_Q_2.DI

The harnesses placed 2,412 logic cells for the inline release unit (2,489 before), 629 for the
alert collector (982) and 681 for the capture writer (669).

## 4. Full device

The inline image was synthesized and placed once with these changes on the committed tree of
the other units (`flow/synth.sh inline`, then `flow/pnr.sh` in its CI mode, which reports timing
without enforcing it, seed 1). The core clock rose from 50.9 to 65.01 MHz, and its worst path is
no longer in the release logic but in the dispatcher's table-swap count, six LUT levels with
13.91 ns of routing across the device:

    core  15.38 ns (13.91 route): core.dispatch.old_count -> core.dispatch.old_count

The run used 55,821 logic cells against 56,058 before. The shell clocks all met.

## 5. Not checked

Paths between units are timed in no harness: the late lookup from the alert collector into the
queues, the queues' hand-off to the capture writer and the lanes' port B requests, whose grant
and address stay combinational as Specification 7.1 fixes them. The full-device run reports only
the worst path of each clock, so the margin left to the release paths in the device is not
known. Hold time is not reported out of context. The sensor image was not placed, and the sensor
release unit was not run out of context before the changes.
