# Layout of commit 92d85dd (both images), with the runs of commits a5c80cc and e7436cb before it

Runs: `flow/pnr.sh IMAGE SYNTH OUT SEED free` (nextpnr-ecp5, static placer, no floorplan, timing
allowed to fail, `flow/host_timing.py` on each routed image) from one synthesis of each tree,
side by side on the shared machine with the sign-off simulations.

## Trial: commit a5c80cc

Commit a5c80cc is commit f41f5e6 with three timing changes aimed at the worst paths of its
layout (run record 2026-12-22-layout-f41f5e6): the shell's core reset registered again in one
kept copy per unit of the variant region, the move's side-queue test registered before the
bucket map's address, and the front end's room test registered once more. It has none of the
functional changes of commit e7436cb.

| Image | Seed | Time | Core clock | At f41f5e6 | Worst core path |
|---|---|---:|---:|---:|---|
| sensor | 1 | 6,940 s | 94.39 MHz | 89.94 | release queue 3's free pointer through the tail-start RAM and the store's room arithmetic into the front end's `room_big`, 10.59 ns |
| sensor | 2 | 7,039 s | 92.26 MHz | 87.72 | the same path of queue 2, 10.84 ns |
| sensor | 3 | 3,308 s | 91.13 MHz | 89.97 | the same path of queue 1, 10.97 ns |
| sensor | 4 | 5,110 s | 91.40 MHz | 84.03 | the same path of queue 3, 10.94 ns |
| inline | 2 | 8,147 s | 86.78 MHz | 89.52 | the same path of queue 0, 11.52 ns, 7.87 ns of it routing |
| inline | 1 | | stopped, unfinished | | 22,000 overused wires after 7,200 s of routing, stopped to free the machine |

Every finished sensor run met every clock with no hold violation, at 75,342 logic cells (90.1%)
and 204 of 208 DP16KD. None of the paths named at commit f41f5e6 (the core reset, the side-queue
test, the grant's pick, the TRANS halves) limits a seed any more. Every seed is limited by one
path, the store-room test, which the extra register only moved to its new end. The inline image
missed on seed 2 on that same path, placed across 40 columns.

## Commit e7436cb

Commit e7436cb adds the functional changes (the weight-based migration target, the closed alert
window, the earlier lane result and the host messages completed across a notice) to the trial.

| Image | Seed | Time | Core clock | Worst core path |
|---|---|---:|---:|---|
| inline | 2 | 3,389 s | 91.25 MHz | the store-room test of queue 1, 10.96 ns |
| sensor | 2 | 8,819 s | 91.97 MHz | the store-room test of queue 3, 10.87 ns |
| sensor | 4 | 7,504 s | 78.27 MHz | the store-room test of queue 3, 12.78 ns, 8.99 ns of it routing: the free pointer, the tail-start RAM and their first LUT lie at columns 35 to 36, rows 18 to 35, and the room arithmetic at column 55 |
| sensor, inline | 1 | | stopped, unfinished | 32,000 and 53,000 overused wires after about 9,100 s of routing, stopped once commit 92d85dd routed |
| sensor, inline | 3, and inline 4 | | stopped, unfinished | 41,000, 26,000 and 27,000 overused wires after about 5,450 s of routing, stopped to free the machine |

The images hold 76,206 (sensor) and 75,826 (inline) logic cells, 91.1% and 90.7%, and 205 of 208
DP16KD, one more than the trial for the bucket map's second block. Every finished run met every
other clock with no hold violation, and inline seed 2 passed the host bridge budget (hold margin
1.86 ns, input setup 1.83 ns, output 0.92 ns). The store-room test limited every finished run.

## Commit 92d85dd

Commit 92d85dd takes the store's room as the tail minus the write pointer in one subtraction,
which removes one of the three carry chains of that path and gives the same value for every
input.

| Image | Seed | Time | Core clock | Worst core path |
|---|---|---:|---:|---|
| sensor | 1 | 4,893 s | 91.35 MHz | port 2's word register into the parser's `fd_done`, 10.95 ns |
| sensor | 3 | 3,922 s | 93.14 MHz | the flow table's in-flight flag through the grant into `pg_ref`, 10.74 ns |
| inline | 4 | 4,293 s | 98.45 MHz | a lane's copied read request through the grant into the victim buffer's live flags, 10.16 ns |
| inline | 3 | 6,002 s | 85.44 MHz | release queue 3's free pointer through the status RAM into the release offset `dl_off`, 11.70 ns |
| sensor | 2 | 7,490 s | 91.40 MHz | port 2's word register into the parser's last-word register, 10.94 ns |
| inline | 1 | 7,281 s | 93.20 MHz | one block RAM of lane 0's low TRANS half in pair 3 through the transition loop into another block's address, 10.73 ns |
| sensor | 4 | | stopped, unfinished | 20,484 overused wires after about 7,440 s of routing, with little progress in its last hour, stopped before the landing |
| inline | 2 | | stopped, unfinished | 22,250 overused wires after about 7,530 s of routing, stopped before the landing |

The images hold 76,337 (sensor) and 75,816 (inline) logic cells, 91.3% and 90.6%, and 205 of 208
DP16KD. Every finished run met every other clock with no hold violation and all ten clocks on
global networks, and passed the host bridge budget:

| Image | Seed | Input hold margin | Input setup margin | Output setup margin |
|---|---|---:|---:|---:|
| sensor | 1 | 1.34 ns | 3.48 ns | 1.54 ns |
| sensor | 2 | 1.77 ns | 2.36 ns | 1.76 ns |
| sensor | 3 | 1.53 ns | 2.08 ns | 1.27 ns |
| inline | 1 | 1.47 ns | 2.75 ns | 1.53 ns |
| inline | 4 | 1.56 ns | 2.55 ns | 1.47 ns |

Both images meet 90 MHz on the committed seed 1 and on at least one of seeds 2 to 4: the sensor
image on seeds 1, 2 and 3 (91.35, 91.40 and 93.14 MHz) and the inline image on seeds 1 and 4
(93.20 and 98.45 MHz). Inline seed 3 misses at 85.44 MHz on the release queue's status RAM into
its release offset, a path of the release queue alone, placed across the device. The store-room
test no longer limits any seed. Sensor seed 4 and inline seed 2 did not finish routing and were
stopped, so they give no figure.

These runs are free placements without the locked shell, with timing allowed to fail, not the
release runs of `make release`, which need the lock and do not route (K25). The placement of
sensor seed 1 is in `2026-12-23-92d85dd-sensor-placed.png`.
