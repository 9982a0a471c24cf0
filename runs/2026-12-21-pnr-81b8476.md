# Layout after the host-reset, bridge, watchdog, set-order and input-hold changes

The tree of commit 81b8476 (RTL identical to it) was built with `flow/ci_build.sh`: one shell
synthesis, both images, then `flow/pnr.sh IMAGE ... 1 free` (`nextpnr-ecp5 --placer static --seed
1 --timing-allow-fail`, no lock, no areas) side by side, and seed 2 of both images started an hour
later beside them. The machine was loaded by simulations and the rate runs. Only the sensor image
of seed 1 finished before this work stopped: place and route took 6,922 s, the router 5,246 s.
The inline image of seed 1 still had 26,807 arcs to route after 5,496 s of routing, and seed 2 of
both images was far from done, so the inline image and the second seed have no figure here.
`flow/host_timing.py` was run on the routed sensor image by hand with its full checks.

| Figure              | Sensor, seed 1, this tree | Sensor, seed 1, commit 9fcabe1 |
|---------------------|--------------------------:|-------------------------------:|
| TRELLIS_COMB        | 73,547 (87.9%)            | 70,948 (84.8%)                 |
| TRELLIS_FF          | 35,646 (42.6%)            | 35,961 (43.0%)                 |
| DP16KD              | 204 (98.1%)               | 204 (98.1%)                    |
| Core clock, MHz     | 84.98 (90), fails         | 91.14 (90)                     |
| hram clock, MHz     | 121.33 (100)              | 109.65 (100)                   |
| tx clock, MHz       | 168.32 (125)              | 139.76 (125)                   |
| rx clocks, MHz      | 156.4 to 182.7 (125)      | 160.7 to 185.3 (125)           |
| host clock, MHz     | 127.37 (60)               | 133.48 (60)                    |
| Hold violations     | 0                         | 0                              |
| Clocks on general routing | none of 10          | clk, phy1_rxc                  |

The core clock now misses 90 MHz in the sensor image too, 6.2 MHz below the figure of commit
9fcabe1. The descriptor queues, set tickets and their registered picks add about 2,600 logic cells,
which brings the device to 87.9%, and the worst path is again a lane's flow-state request into the
flow table (known issue K2):

```
posedge $glbnet$clk -> posedge $glbnet$clk:  11.77 ns,
  core.pair[0].lanes.lanes[1].lane.fr_req_TRELLIS_FF_Q -> core.dispatch.table_unit.pg_read_TRELLIS_FF_Q
```

The host bridge budget of this image passes every check of `flow/host_timing.py`:

```
Input hold: host_rxf_n, buffer 0.92 + line 1.48 + routing 0.80 to shell.pins.rxf_sample_TRELLIS_FF_Q:M = 3.19 ns against 1.73, margin 1.46 (0.67 without routing)
Input setup: host_txe_n, buffer 0.97 + line 1.48 + routing, logic and setup 4.16 to shell.pins.d_drive_TRELLIS_FF_Q:CE = 6.60 ns, margin 2.42 before the clock delays
Output setup: host_wr_n.I, clock to output 0.40 + routing and logic 1.85 from shell.host_wr_n_TRELLIS_FF_Q:Q + buffer 2.19 = 4.43 ns, margin 1.23
Host bridge timing: PASS
```

Not done: the inline image, any second seed, the floorplanned release run (the shell lock is
stale after the host pads), the netlist smoke test and line coverage on this RTL.

The dispatcher was changed after this run (commit 6089fc9): it keeps its own copy of the
dispatch records instead of reading its output ports, because the store unit testbench
`tb_abandon` holds those ports at zero and the queues then never emptied (the testbench ran into
its 300 s limit; 51 s after the change). Synthesized alone, the sensor image of the changed RTL has
47,119 LUT4 and 35,718 flip-flops against 46,926 and 35,646 for the tree laid out here, so the
figures above are of the RTL before that change, and the changed RTL was not placed and routed.
