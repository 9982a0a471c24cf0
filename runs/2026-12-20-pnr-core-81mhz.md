# Core clock after the boundary registers, inline image

Commit 9be578a, inline image only: `flow/synth.sh inline`, then `flow/pnr.sh inline ... 1 ci`
(`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --seed 1
--timing-allow-fail`) and `ecppack`. The run reports timing and does not enforce it. The sensor
image and other seeds were not placed.

The run before it (commit 3a925e4, `runs/2026-12-20-pnr-full-both-images.md`) failed at 50.9 MHz
on the release logic's abandonment pick, and `flow/depth.py` on that netlist found 1,866
register endpoints at 10 logic levels or more, most of them on paths between units: lane to
frame store read arbiter, lane to dispatcher hand-off, lanes to alert collector and result
merge, alert collector to the shell's record port, dispatcher to the front ends' class lookup.
Those boundaries were registered, the flow unit, release, alert and capture units were cut to
close at 120 MHz out of context (`runs/flow-ooc-2026-12-20.md`,
`runs/release-ooc-2026-12-20.md`), and the first lane stages were registered.

| Figure                                   | 3a925e4  | 9be578a  |
|------------------------------------------|---------:|---------:|
| Core clock, MHz (target 90)              |     50.9 |    81.51 |
| Endpoints at 10 levels or more           |    1,866 |       29 |
| Endpoints at 9 levels or more            |    2,577 |      273 |
| TRELLIS_COMB                             |   56,058 |   57,088 |
| TRELLIS_FF                               |   27,750 |   30,752 |
| DP16KD                                   |      184 |      185 |
| Hold violations                          |        0 |        0 |

Shell clocks all met: rx 152.8, 141.2, 151.1 and 170.3 MHz, tx 165.1 MHz, host 146.9 MHz,
reference 176.1 MHz. The worst core path, 12.27 ns:

```
clk-to-q  0.40  0.40 Source core.port[1].front.s1_data_TRELLIS_FF_Q_13.Q
routing   5.52  5.91 Net core.port[1].front.s1_data[4] (20,49) -> (112,77)
...                  class_lookup.first_now (32 port compares, lowest-entry carry chain)
                12.27 core.port[1].front.parser.class_lookup.dst_first
```

The placer put the class compare beside the registered PORTCLS copy, far from the front end's
word register, so 45% of the path is one route. The fix that followed registers the port and
its load strobes beside the compare (commit ff4b889, `rtl/core/parse_class.v`); it was not
placed again in this record. Not checked here: the sensor image, seeds other than 1, and the
paths that the next worst endpoints of the depth report name (front end word logic at 10.25
levels, lane internals at 10, dispatcher at 10).

![inline](2026-12-20-core81-inline-placed.png)
