# Layout of commit 45df216 (both images), unfinished

Runs: `flow/pnr.sh IMAGE SYNTH OUT SEED free` (nextpnr-ecp5, static placer, no floorplan, timing
allowed to fail) from one synthesis of commit 45df216, seeds 1 to 4 of both images side by side
on the 15-core machine, with the sign-off runs of run record 2026-12-26-signoff-45df216 beside
them at load averages of 13 to 21.

Synthesis took 642 s. The shell netlist is the same in both images (`flow/netlist.py
shell-identity`, 14,692 cells). After packing the images hold 77,408 (inline) and 77,890 (sensor)
logic cells, 92.5% and 93.1% of the device, against 76,918 and 77,195 at commit 877b154, and 205 of
208 DP16KD.

No run finished. Every run placed in about 25 minutes and then routed for about 5,550 to 5,720 s
before the runs were stopped to land the results. The table gives the overused wires at two
points of the routing.

| Image | Seed | Overused wires at about 4,200 s | At about 5,650 s |
|---|---|---:|---:|
| inline | 1 | 133,143 | 86,805 |
| inline | 2 | 56,797 | 29,428 |
| inline | 3 | 61,194 | 36,139 |
| inline | 4 | 133,042 | 118,573 |
| sensor | 1 | 105,122 | 83,480 |
| sensor | 2 | 108,986 | 91,181 |
| sensor | 3 | 81,339 | 65,845 |
| sensor | 4 | 133,242 | 110,369 |

At commit 877b154 the four finished runs ended 4,188 to 8,525 s after their start, placement
included, and the four stopped runs still had 20,758 to 68,251 overused wires after 12,300 s of
routing. The best run here, inline seed 2, lost about 27,000 overused wires in its last 1,400 s
and still had 29,428, so none was near its end, and no clock figure of this layout is known. The
images hold 490 (inline) and 695 (sensor) logic cells more than at commit 877b154, and the flow
unit alone grew by 547 LUT4 out of context against commit e7436cb. The last finished layout is that of commit 877b154 (run record 2026-12-23-layout-877b154),
whose figures the README keeps.

An earlier set of the same eight runs on the RTL before the three-step room test of the waiting
heads was stopped in routing after that test was found to hold the flow unit at 106 to 110 MHz out
of context (run record 2026-12-25-set-line-mend). Its placement estimates of the core clock, 57.9
to 74.5 MHz, are estimates before routing and say little about the routed figure.

Not done: the host bridge budget, the global clock check, the bitstreams and the placement picture,
which `flow/pnr.sh` makes only for a routed image.
