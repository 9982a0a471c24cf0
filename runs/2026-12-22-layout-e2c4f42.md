# Layout of commit e2c4f42: the worst core paths after the request copies

Runs: `flow/pnr.sh IMAGE SYNTH OUT SEED free` (nextpnr-ecp5 0.11.1, static placer, no floorplan,
timing allowed to fail) on seeds 1 to 3 of both images of commit e2c4f42, six runs side by side
on the shared machine, from one synthesis. Inline seed 3 and sensor seed 1 were stopped
unfinished (inline seed 3 with 90,000 overused wires after 5,500 s, sensor seed 1 with 25,000
after 5,600 s) to free the machine for the next layout. This RTL is that of commit 264d139 with
the release sender's buffer values formed ahead of `tx_ready`.

| Image | Seed | Time | Core clock | Worst core path |
|---|---:|---:|---:|---|
| inline | 1 | 7,077 s | 89.67 MHz | shell `tx[3].port.down` through `tx_valid`, the shell's `tx_ready` and the sender's pop into `buffer0`, 11.15 ns, 8.60 ns routing |
| inline | 2 | 3,096 s | 82.01 MHz | the same round trip, 12.19 ns, 9.64 ns routing |
| sensor | 2 | 5,897 s | 87.60 MHz | port 1's descriptor take through the release queue's event steps into the result arbiter's `spare_valid`, 11.41 ns, 9.47 ns routing |
| sensor | 3 | 3,834 s | 81.96 MHz | a pair's TRANS write register (`steal_trans`) into the lane's flush and retire stage, 12.20 ns, 10.26 ns routing |

Every other clock met in all four, with no hold violation and all ten clocks on global networks.
The host bridge budget passed on inline seed 2 (input setup margin 1.45 ns, output 0.89 ns) and
sensor seed 3 (2.39 ns and 0.94 ns). Both images held 204 of 208 DP16KD, and 73,187 (inline)
and 73,584 (sensor) logic cells, 87.5 and 88.0% of the device.

```
inline s1  $glbnet$clk   89.67 MHz  target 90.00  FAIL   11.15 ns  shell.tx[3].port.down -> transmit[2].sender.buffer0
inline s2  $glbnet$clk   82.01 MHz  target 90.00  FAIL   12.19 ns  shell.tx[3].port.down -> transmit[2].sender.buffer0
sensor s2  $glbnet$clk   87.60 MHz  target 90.00  FAIL   11.41 ns  port[1].front.fd_ready -> results.spare_valid
sensor s3  $glbnet$clk   81.96 MHz  target 90.00  FAIL   12.20 ns  pair[3].lanes[0].steal_trans -> retire.arch_phase
```

Each of the three paths crosses the device on one or two nets of 2 to 4 ns. The fixes that
followed end each at a register beside its sink: the release sender gives its words through a
two-entry output stage, so `tx_ready` reaches 23 flip-flops instead of the 128 of the word
buffers; each lane registers its own copy of the TRANS steal; the release queue registers the
descriptor take before its event steps. The worst path of each run is the only one that
nextpnr reports, so the paths behind them were not read. The picture is the placement of sensor
seed 2.
