# Sensor image with skipping and the capture path, free placement

The RTL of commit 2509082 (skipping in the lanes, the capture path, the domain-reset and
flow-table changes, the release queues' end times and the dispatcher's descriptors in
distributed RAM) was synthesized with `flow/synth.sh` of that commit (one pass over the whole
image, before the shell was synthesized on its own) and placed and routed with `flow/pnr.sh
sensor ... 1 ci`: `nextpnr-ecp5 --placer static --seed 1 --timing-allow-fail`, no shell lock and
no areas. The summary was written by `flow/pnr_report.py` of commit d31e13f. Place and route took
36 minutes on a machine loaded to an average of 8 to 12. The bitstream packed (1,803,892 bytes).

| Figure              | Sensor, seed 1 |
|---------------------|---------------:|
| TRELLIS_COMB        | 69,981 (83.7%) |
| TRELLIS_FF          | 35,091 (42.0%) |
| DP16KD              |   200 (96.2%)  |
| Core clock, MHz     | 91.66 (90)     |
| hram clock, MHz     | 126.87 (100)   |
| tx clock, MHz       | 166.44 (125)   |
| rx clocks, MHz      | 155.1 to 178.4 (125) |
| host clock, MHz     | 121.18 (60)    |
| Hold violations     | 0              |

Every clock met on this seed. The worst core path is the lane service request again:

```
posedge $glbnet$clk -> posedge $glbnet$clk:  10.91 ns,
  core.pair[0].lanes.lanes[1].lane.fw_req -> core.pair[3].lanes.lanes[1].lane.fr_req
Clocks on general routing: 2 of 10 (clk host_clk$TRELLIS_IO_IN)
```

The report counts two clocks, the core clock among them, as leaving the global networks for part
of their route (known issue K26), so the figure holds for this placement only. Logic cells rose
from 55,162 (commit 7556b6e) to 69,981, mostly from skipping (about 420 LUT4 and 130 carry cells
per lane), the prefilter tables that synthesis now keeps, and the memories moved to distributed
RAM. The inline image of the same commit, placed and routed beside it, still had 35,000 arcs left
after 77 minutes of routing, and had not finished when this work stopped, so it has no
figure here. Other seeds were not run.
