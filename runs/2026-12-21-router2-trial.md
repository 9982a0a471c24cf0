# Router2 on the inline image, for CI time

CI spends about 21 of its 26 minutes on place and route (CI run of commit 7556b6e: synthesis
00:31 to 00:36, both images placed and routed side by side until 00:57). Router2 is the only
router of nextpnr-ecp5 0.11.1 that uses more than one thread, so it was tried on the same netlist.

Command: `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --seed 1
--timing-allow-fail --router router2 --threads 4` on the inline netlist of that CI run, with the
committed `constraints/dyer.lpf`, on a machine loaded to an average of about 20.

| Step                         | Time  | Figure                                   |
|------------------------------|------:|------------------------------------------|
| Static placer                | 179 s |                                          |
| Annealing refinement         | 264 s | 22 iterations, wire length 489k to 431k  |
| Router2, iterations 1 to 20  | 210 s | overused wires 7,808 at 5, 700 at 20     |
| Router2, iterations 21 to 57 | 360 s | overused wires 929 at 30, 3,360 at 57    |

The router did not converge: overuse fell to 700 by iteration 20 and then grew again at every
iteration. The run was stopped after 1,027 s, which is already most of the time that router1
takes for placement and routing together. CI keeps router1. Placement takes about 7.5 minutes of
the 21, so the routed time is where CI time goes. No other seed was tried with router2.
