# Layout of commit b46fd01 (both images)

Runs: `flow/pnr.sh IMAGE SYNTH OUT SEED free` (nextpnr-ecp5 0.11.1, static placer, no floorplan,
timing allowed to fail) from one synthesis of commit b46fd01, seeds 1 to 4 of both images side by
side on the 15-core machine. The sensor runs started at 17:10 and the inline runs at 17:23, after
the inline synthesis had been started again (run record 2026-12-28-signoff-b46fd01). The
sign-off runs of that record and a CI run shared the machine, at load averages of 6 to 27.

The shell netlist is the same in both images (`flow/netlist.py shell-identity`, 14,692 cells).
After packing the images hold 77,716 (inline) and 77,912 (sensor) logic cells, 92.9% and 93.2% of
the device, against 77,408 and 77,890 at commit 45df216, and 205 of 208 DP16KD.

## Finished runs

| Image | Seed | Place and route | Core clock | Every other clock | Hold | Globals | Host bridge |
|---|---|---:|---:|---|---|---|---|
| sensor | 1 | 6,115 s | 96.47 MHz, met | met | no violation | 10 of 10 | pass: hold margin 1.34 ns, input setup 2.97 ns, output 0.70 ns |
| inline | 3 | 6,779 s | 86.91 MHz, fails 90 MHz | met | no violation | 10 of 10 | pass: hold margin 1.82 ns, input setup 2.73 ns, output 1.85 ns |
| inline | 4 | 10,699 s | 93.53 MHz, met | met | no violation | 10 of 10 | pass: hold margin 1.81 ns, input setup 1.35 ns, output 0.66 ns |

Sensor seed 1 meets every clock. Its worst core path is the release queue's free status into
`dl_known`, 10.37 ns, of which 8.06 ns is routing:

    posedge $glbnet$clk -> posedge $glbnet$clk:  10.37 ns, core.queue[1].frames.status_free.0.1_DO_... -> core.queue[1].frames.dl_known_TRELLIS_FF_Q

The flow table's grant is no longer the sensor image's worst path. Inline seed 4 meets every
clock as well, its worst core path the transition loop of a lane pair (10.69 ns, from
`core.pair[2].lanes.tables.trans[1].low.mem.0.3` to its `high` half). The output margins of the
host bridge on sensor seed 1 and inline seed 4, 0.70 and 0.66 ns, are below the 0.81 to 1.64 ns of
the routed images of commit 877b154.

Inline seed 3 fails the core clock on a lane's copied read request (`fr_seen`) through the
eligibility and the round robin into a write busy flag, 11.51 ns with 9.67 ns of routing and two
routes of 3.09 and 3.11 ns to one LUT of the pick, placed at (77,77), and back to the flow table
at (31,62):

    posedge $glbnet$clk -> posedge $glbnet$clk:  11.51 ns, core.dispatch.fr_seen_TRELLIS_FF_Q_7 -> core.dispatch.table_unit.busy_fw_TRELLIS_FF_Q_2

The path holds 8 LUT levels. The grant tree shortens the paths of the granted fields and of the
cancel, but not that of the pick into the busy flags, which out of context is at most 8.38 ns
(seed 5, run record 2026-12-28-grant-tree-ooc). The two long routes come from placement, which
pulled one LUT of the pick away from the flow table.

## Unfinished runs

The other five runs were still routing when they were stopped to land the results. The table gives
the overused wires at two points of the routing.

| Image | Seed | Overused wires at about 7,250 s of routing (sensor 7,900 s) | At the stop, about 11,450 s (sensor 12,000 to 12,130 s) |
|---|---|---:|---:|
| inline | 1 | 35,050 | 22,573 |
| inline | 2 | 27,592 | 21,227 |
| sensor | 2 | 44,902 | 26,556 |
| sensor | 3 | 35,146 | 21,046 |
| sensor | 4 | 74,691 | 63,585 |

Sensor seed 1, the committed seed, meets every clock, but no second sensor seed finished. Inline
seed 4 meets every clock and seed 3 misses 90 MHz, but the committed seed 1 did not finish. The
release rule of the committed seed and one other is therefore met by neither image.

`runs/2026-12-28-b46fd01-sensor-placed.png` and `runs/2026-12-28-b46fd01-inline-placed.png` are
the placement pictures of sensor seed 1 and inline seed 4.
