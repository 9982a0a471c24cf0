# Both images at commit 9fcabe1, free placement

Commit 9fcabe1 (skipping, the capture path and the flow-table changes, before the host-reset,
bridge, watchdog, release-queue and set-order mends) was built with `flow/ci_build.sh` in a
clean worktree: one shell synthesis, both images, then `flow/pnr.sh IMAGE ... 1 free`
(`nextpnr-ecp5 --placer static --seed 1 --timing-allow-fail`, no lock, no areas), side by side.
The machine was loaded to an average of 6 to 16 by other simulations and builds. Place and route
took 7,781 s (sensor) and 8,686 s (inline), of which the router took 6,388 s and 7,487 s. Both
bitstreams packed. This run gives the inline image its first figure with skipping.

| Figure              | Inline, seed 1        | Sensor, seed 1        |
|---------------------|----------------------:|----------------------:|
| TRELLIS_COMB        | 70,450 (84.2%)        | 70,948 (84.8%)        |
| TRELLIS_FF          | 36,412 (43.5%)        | 35,961 (43.0%)        |
| DP16KD              | 204 (98.1%)           | 204 (98.1%)           |
| Core clock, MHz     | 82.26 (90), fails     | 91.14 (90)            |
| hram clock, MHz     | 106.86 (100)          | 109.65 (100)          |
| tx clock, MHz       | 170.94 (125)          | 139.76 (125)          |
| rx clocks, MHz      | 151.0 to 182.8 (125)  | 160.7 to 185.3 (125)  |
| host clock, MHz     | 119.99 (60)           | 133.48 (60)           |
| Hold violations     | 0                     | 0                     |
| Clocks on general routing | clk, phy1_rxc   | clk, phy1_rxc         |

The inline core clock misses 90 MHz (known issue K2). Its worst path runs from a transmit port's
down flag in the shell to the inline transmit buffer:

```
posedge $glbnet$clk -> posedge $glbnet$clk:  12.16 ns,
  shell.tx[1].port.down_TRELLIS_FF_Q -> core.inline_image.transmit[0].sender.buffer1_TRELLIS_FF_Q_16
```

The sensor image meets every clock on this seed, 0.52 MHz below the 91.66 MHz of commit 2509082;
its worst core path is a transition-table read between two block RAMs of one lane
(`core.pair[0].lanes.tables.trans[1].low.mem.0.3 -> ...high.mem.0.4`, 10.97 ns). In both images the
core clock and port 1's receive clock leave the global networks for part of their route (known
issue K26). Other seeds were not run.
