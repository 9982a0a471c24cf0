# Layout of the dispatcher mends: commit 5a8ebc8 (both images) and b90e0dc (inline)

Runs: `flow/pnr.sh IMAGE SYNTH OUT SEED free` (nextpnr-ecp5 0.11.1, static placer, no floorplan,
timing allowed to fail, `flow/host_timing.py` on each routed image) from one synthesis of each
tree, side by side on the shared machine. Commit 5a8ebc8 holds the room retry and job cost of
migration, the early pick with descriptor queues of 32, the registered take of the release
queue, the lanes' copy of the TRANS steal and the release sender's output stage. Commit
b90e0dc takes `tx_down` out of the sender's `tx_valid`, which changes the inline image only; the
sensor netlist of the two commits is the same.

| Tree | Image | Seed | Time | Core clock | Worst core path |
|---|---|---:|---:|---:|---|
| 5a8ebc8 | sensor | 1 | 6,466 s | 86.95 MHz | lane 1's copied write request (`fw_seen`) in the dispatcher through the flow-state grant into `pg_vic`, 11.50 ns, 9.49 ns routing, 3.49 ns on the first net |
| 5a8ebc8 | sensor | 2 | | stopped | 310,000 overused wires after 4,000 s of routing, stopped |
| 5a8ebc8 | sensor | 3 | | stopped | 148,000 overused wires and 338 s per 1,000 iterations, stopped |
| 5a8ebc8 | sensor | 4 | 4,838 s | 96.12 MHz, met | the release queue of port 3 from its status RAM through the store-room test into the abandonment request, 10.40 ns, 7.92 ns routing |
| 5a8ebc8 | inline | 3 | 3,782 s | 88.18 MHz | the shell's `tx[1].port.down` through the sender's `tx_valid` gate, the shell's `tx_ready` and back into the output stage, 11.34 ns, 3.79 ns on the `tx_down` net |
| 5a8ebc8 | inline | 1, 2 | | stopped | stopped unfinished when commit b90e0dc removed that gate |
| b90e0dc | inline | 2 | 5,767 s | 85.77 MHz | the release queue of port 3 from its status RAM through the store-room test into the abandonment request, 11.66 ns; host bridge PASS (input setup margin 1.63 ns, output 0.54 ns, hold 1.39 ns) |
| b90e0dc | inline | 1 | | not finished | 27,000 overused wires after about 5,600 s, still routing when these results were written |
| b90e0dc | inline | 3 | | stopped | 222,000 overused wires and 324 s per 1,000 iterations, stopped |

Every finished run met every other clock with no hold violation and all ten clocks on global
networks, and the host bridge budget passed:

```
sensor s1  $glbnet$clk   86.95 MHz  target 90.00  FAIL  11.50 ns core.dispatch.fw_seen -> table_unit.pg_vic
           clk_tx 169.52  clk_hram 125.87  host_clk 142.92  phy0..3 165.62 to 178.35  clk_25m 108.28  (all met)
           Hold violations: 0   Clocks on general routing: 0 of 10
           Input setup margin 1.68 ns, output setup margin 0.84 ns   Host bridge timing: PASS
sensor s4  $glbnet$clk   96.12 MHz  target 90.00  met   10.40 ns core.queue[3].frames.status_free -> ab_req
           clk_tx 166.97  clk_hram 128.14  host_clk 136.72  phy0..3 144.84 to 173.55  clk_25m 162.10  (all met)
           Hold violations: 0   Clocks on general routing: 0 of 10   Clocks failing: 0
           Host bridge timing: PASS
inline s3  $glbnet$clk   88.18 MHz  target 90.00  FAIL  11.34 ns shell.tx[1].port.down -> transmit[0].sender.skid_valid
           Input setup margin 1.73 ns, output setup margin 0.57 ns   Host bridge timing: PASS
```

The sensor image holds 75,167 logic cells (89.9%) and the inline image 74,749 (89.4%), about
1,600 more than at commit e2c4f42, mostly the descriptor queues of 32 (144 more
TRELLIS_DPR16X4). Both hold 204 of 208 DP16KD. Three of the paths that limited the runs of
commit e2c4f42 are gone from the worst place (the transmit round trip of 12.19 ns, the
descriptor take into the release queue and the TRANS steal). The sensor image's worst path is
now the dispatcher's copy of a lane's write request, which the placer puts beside the lane
(column 75) while the flow-state arbiter sits at column 23, so the net between them crosses half
the device. A register on either side of that net adds a cycle to every flow-state access,
which the flow-state service cannot give at minimum-size frames (Specification 6.12), so it was
not tried.

The sensor image meets every clock on seed 4 at 96.12 MHz core, above the 91.14 MHz of commit
9fcabe1, and misses 90 MHz on the committed seed 1 at 86.95 MHz (87.60 and 81.96 at commit
e2c4f42, 84.98 at 81b8476). Seeds 2 and 3 were stopped because their routing did not converge
within the session, so the release rule (the committed seed and one of three others) is not
met for the sensor image. Sensor seed 4 was started after seed 2 was stopped. The picture is
the placement of sensor seed 1.
