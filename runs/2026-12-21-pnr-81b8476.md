# Layout after the host-reset, bridge, watchdog, set-order and input-hold changes

The tree of commit 81b8476 (RTL identical to it) was built with `flow/ci_build.sh`: one shell
synthesis, both images, then `flow/pnr.sh IMAGE ... 1 free` (`nextpnr-ecp5 --placer static --seed
1 --timing-allow-fail`, no lock, no areas) side by side, and seed 2 of both images started an hour
later beside them. The machine was loaded by simulations and the rate runs. Seed 1 finished for
both images: place and route took 6,922 s for the sensor image (router 5,246 s) and 11,330 s for
the inline image (router 9,467 s), and `flow/ci_build.sh` packed both bitstreams. Seed 2 of both
images was unfinished when this work stopped and has no figure. `flow/host_timing.py` ran on both
routed images in `flow/ci_build.sh` (hold and structure) and on the sensor image by hand with its
full checks.

| Figure              | Sensor, this tree    | Sensor, 9fcabe1      | Inline, this tree    | Inline, 9fcabe1      |
|---------------------|---------------------:|---------------------:|---------------------:|---------------------:|
| TRELLIS_COMB        | 73,547 (87.9%)       | 70,948 (84.8%)       | 73,194 (87.5%)       | 70,450 (84.2%)       |
| TRELLIS_FF          | 35,646 (42.6%)       | 35,961 (43.0%)       | 36,097 (43.2%)       | 36,412 (43.5%)       |
| DP16KD              | 204 (98.1%)          | 204 (98.1%)          | 204 (98.1%)          | 204 (98.1%)          |
| Core clock, MHz     | 84.98 (90), fails    | 91.14 (90)           | 79.21 (90), fails    | 82.26 (90), fails    |
| hram clock, MHz     | 121.33 (100)         | 109.65 (100)         | 118.82 (100)         | 106.86 (100)         |
| tx clock, MHz       | 168.32 (125)         | 139.76 (125)         | 174.13 (125)         | 170.94 (125)         |
| rx clocks, MHz      | 156.4 to 182.7 (125) | 160.7 to 185.3 (125) | 150.6 to 173.8 (125) | 151.0 to 182.8 (125) |
| host clock, MHz     | 127.37 (60)          | 133.48 (60)          | 126.81 (60)          | 119.99 (60)          |
| Hold violations     | 0                    | 0                    | 0                    | 0                    |
| Clocks on general routing | none of 10     | clk, phy1_rxc        | none of 10           | clk, phy1_rxc        |

The core clock now misses 90 MHz in the sensor image too, 6.2 MHz below the figure of commit
9fcabe1, and the inline image falls 3.1 MHz to 79.21 MHz. The descriptor queues, set tickets and their registered picks add about 2,600 logic cells,
which brings the device to 87.9%, and the worst path is again a lane's flow-state request into the
flow table (known issue K2):

```
posedge $glbnet$clk -> posedge $glbnet$clk:  11.77 ns,
  core.pair[0].lanes.lanes[1].lane.fr_req_TRELLIS_FF_Q -> core.dispatch.table_unit.pg_read_TRELLIS_FF_Q
```

The worst core path of the inline image runs inside the dispatcher, from its intake state into
the count of old-epoch jobs:

```
posedge $glbnet$clk -> posedge $glbnet$clk:  12.62 ns,
  core.dispatch.intake_TRELLIS_FF_Q -> core.dispatch.old_count_TRELLIS_FF_Q_6
```

In the inline image the host bridge keeps 1.67 ns of input hold (D[7]), 2.30 ns of input setup
(TXE#) and 1.22 ns of output setup (D[1]). The budget of the sensor image passes every check of
`flow/host_timing.py`:

```
Input hold: host_rxf_n, buffer 0.92 + line 1.48 + routing 0.80 to shell.pins.rxf_sample_TRELLIS_FF_Q:M = 3.19 ns against 1.73, margin 1.46 (0.67 without routing)
Input setup: host_txe_n, buffer 0.97 + line 1.48 + routing, logic and setup 4.16 to shell.pins.d_drive_TRELLIS_FF_Q:CE = 6.60 ns, margin 2.42 before the clock delays
Output setup: host_wr_n.I, clock to output 0.40 + routing and logic 1.85 from shell.host_wr_n_TRELLIS_FF_Q:Q + buffer 2.19 = 4.43 ns, margin 1.23
Host bridge timing: PASS
```

Not done: any second seed, the floorplanned release run (the shell lock is
stale after the host pads), the netlist smoke test and line coverage on this RTL.

The dispatcher was changed after this run (commit 6089fc9): it keeps its own copy of the
dispatch records instead of reading its output ports, because the store unit testbench
`tb_abandon` holds those ports at zero and the queues then never emptied (the testbench ran into
its 300 s limit; 51 s after the change). Synthesized alone, the sensor image of the changed RTL has
47,119 LUT4 and 35,718 flip-flops against 46,926 and 35,646 for the tree laid out here, so the
figures above are of the RTL before that change, and the changed RTL was not placed and routed.
