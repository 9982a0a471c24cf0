# Layout of commit 877b154 (both images)

Runs: `flow/pnr.sh IMAGE SYNTH OUT SEED free` (nextpnr-ecp5, static placer, no floorplan, timing
allowed to fail, `flow/host_timing.py` on each routed image) from one synthesis of tree fa5ed30,
whose synthesized RTL is that of commit 877b154, seeds 1 to 4 of both images side by side on
15 cores with the sign-off simulations of run record 2026-12-23-signoff-877b154. A first set of
the same eight runs on the previous machine was lost with that machine. Only its sensor seed 1
had finished, with the same core clock and the same worst path as below.

The shell netlist is the same in both images (`flow/netlist.py shell-identity`, 14,692 cells).
The images hold 77,195 (sensor) and 76,918 (inline) logic cells, 92.3% and 92.0% of the device,
against 91.3% and 90.6% at commit 92d85dd, and 205 of 208 DP16KD.

| Image | Seed | Time | Core clock | At 92d85dd | Worst core path |
|---|---|---:|---:|---:|---|
| sensor | 1 | 4,188 s | 89.06 MHz | 91.35 | the flow table's read-busy flag through the round-robin pick into the grant's `pg_ref`, 9 levels, 11.23 ns, 9.21 ns of it routing |
| inline | 1 | 5,839 s | 92.40 MHz | 93.20 | a lane's fetch grant through the walk end into the CE of `fin_walk`, 10.82 ns, 9.71 ns of it routing |
| inline | 3 | 7,389 s | 83.39 MHz | 85.44 | release queue 3's free status through the tail-start RAM and port 3's room arithmetic into the queue's `short`, 11.99 ns, 9.65 ns of it routing |
| sensor | 2 | 8,525 s | 88.90 MHz | 91.40 | the `fin_walk` path of lane 0 in pair 3, 11.25 ns, 9.95 ns of it routing |
| sensor | 3 | | stopped, unfinished | 93.14 | 20,758 overused wires after 12,319 s of routing (25,931 at 8,829 s) |
| sensor | 4 | | stopped, unfinished | unfinished | 25,056 overused wires after 12,229 s of routing (25,363 at 8,780 s) |
| inline | 2 | | stopped, unfinished | unfinished | 22,777 overused wires after 12,429 s of routing (33,276 at 8,941 s) |
| inline | 4 | | stopped, unfinished | 98.45 | 68,251 overused wires after 12,373 s of routing (72,947 at 8,937 s) |

Every finished run met every other clock with no hold violation and all ten clocks on global
networks, and passed the host bridge budget:

| Image | Seed | Input hold margin | Input setup margin | Output setup margin |
|---|---|---:|---:|---:|
| sensor | 1 | 2.14 ns | 3.05 ns | 1.00 ns |
| sensor | 2 | 1.50 ns | 3.10 ns | 1.54 ns |
| inline | 1 | 1.85 ns | 2.20 ns | 0.81 ns |
| inline | 3 | 1.72 ns | 2.59 ns | 1.64 ns |

The inline image meets 90 MHz on the committed seed 1 (92.40 MHz) and misses it on seed 3 at
83.39 MHz (85.44 MHz at commit 92d85dd). The sensor image misses 90 MHz on both finished seeds, 89.06
and 88.90 MHz, so its core clock is worse than at commit 92d85dd, and the release rule of the
committed seed and one other is not met by this layout. Every failing path has about 9.2 to 10
ns of route in about 11.2 to 12 ns, in a device 92% full. The four unfinished runs were stopped
to land the results, about 3.5 hours into routing, none of them near the end.

## Cause and next step

Two of the four worst paths are new with commit 877b154. `fin_rise` starts `fin_walk` and also
enables the port and frame registers of `fin` (18 flip-flops), which the placer pulls toward
their readers in `variant_core`, the compare with each queue's oldest frame. The enable net then
spans the device: 3.4 ns from the walk-end LUT to the last LUT of `fin_rise` and 2.5 to 2.8 ns
on to the enables. Loading those registers on a term local to the lane would remove the long net,
but an enable of `~fin` alone lets the registers follow the next job while `fin` still shows the
previous one, when a job is taken in the cycle of the result, so the change needs its own proof
or assertion and was not made here. The other two paths, the flow table's grant into `pg_ref`
and the store-room test of a release queue, are unchanged logic that limited earlier seeds too
(sensor seed 3 and inline seed 3 at commit 92d85dd).

These runs are free placements without the locked shell, with timing allowed to fail, not the
release runs of `make release`, which need the lock and do not route (K25). The placement of
sensor seed 1 is in `2026-12-23-877b154-sensor-placed.png`.
