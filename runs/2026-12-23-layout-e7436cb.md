# Layout of commit e7436cb (both images), with the trial of commit a5c80cc before it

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
| inline | 1 | | stopped, unfinished | | 22,000 overused wires after 7,200 s, stopped to free the machine |

Every finished sensor run met every clock with no hold violation, at 75,342 logic cells (90.1%)
and 204 of 208 DP16KD. The four paths named at commit f41f5e6 are gone: the core reset, the
side-queue test, the grant's pick and the TRANS halves no longer appear, and every seed is now
limited by one path, the store-room test, which the extra register only moved to its new end.
The inline image missed on seed 2 on that same path, placed across 40 columns.
