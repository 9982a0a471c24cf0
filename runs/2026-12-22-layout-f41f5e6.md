# Layout of commit f41f5e6 (both images), with the runs of 0342763 that led to it

Runs: `flow/pnr.sh IMAGE SYNTH OUT SEED free` (nextpnr-ecp5 0.11.1, static placer, no
floorplan, timing allowed to fail, `flow/host_timing.py` on each routed image) from one
synthesis of each tree, side by side on the shared machine (up to thirteen runs at once, with
the sign-off simulations). Commit 0342763 is the RTL handed over by the previous layout record.
Commit f41f5e6 adds the abandonment on a full descriptor queue, the registered store-room test
and the write-request copy taken from the lane's registered request.

## Commit 0342763

| Image | Seed | Time | Core clock | Worst core path |
|---|---|---:|---:|---|
| sensor | 1 | 5,824 s | 87.80 MHz | the dispatcher's copy of lane 4's write request, placed at column 75, through the grant at column 20 into `pg_locked`, 11.39 ns, 3.10 ns on the first net |
| sensor | 4 | 6,265 s | 87.09 MHz | the flow table's way-valid state through the write enables into the address of entry memory column 4, a block RAM placed at column 111 while the table sits at column 30, 11.48 ns, 6.35 ns on the last net |
| inline | 2 | 4,658 s | 85.97 MHz | a lane's job state through its walk-end logic, placed 30 columns from the lane because it also fed the write copy's raise term, and back, 11.63 ns |
| sensor | 2, 3 | | stopped | 60,000 and 44,000 overused wires after about 5,700 s, stopped to free the machine |
| inline | 1 | | stopped | 60,000 overused wires after 5,884 s, stopped |

A run of sensor seed 1 with `--tmg-ripup` was also started; its routing restarted and had not
converged after about 6,000 s, and it was stopped. Two of the three worst paths came from the
write copy's raise term, which commit f41f5e6 removes (run record 2026-12-22-lane-bucket).

## Commit f41f5e6

| Image | Seed | Time | Core clock | Worst core path |
|---|---|---:|---:|---|
| sensor | 1 | 5,381 s | 89.94 MHz | lane 3's read-request copy through the round robin, whose one-hot pick of lane 2 was packed with its register at column 46 while its inputs and most loads sit at columns 4 to 23, into `pg_ref`, 11.12 ns |
| sensor | 2 | 5,080 s | 87.72 MHz | pair 3's TRANS block of lane 1 (low half) through the loop's hit select into the high half's address, a block placed at column 4 while the low half sits at column 80, 11.40 ns, 5.08 ns on the last net |
| sensor | 3 | 5,634 s | 89.97 MHz | the shell's core reset register at column 108, row 8, into a lane's job acceptance and skip unit at column 14, 11.12 ns, 5.50 ns on the reset net |
| sensor | 4 | 8,254 s | 84.03 MHz | a lane queue's write pointer through the dispatcher's fence and swap tests at column 13 into the bucket map's address, a block RAM placed at column 111, 11.90 ns, 4.52 ns on one net |
| inline | 2 | 3,551 s | 89.52 MHz | release queue 2's free pointer through the tail-start RAM, the store's room arithmetic and the front end's room test into `room_ok`, 11.17 ns, two carry chains |
| inline | 3 | | stopped, unfinished | 27,000 overused wires with no progress in its last 30 minutes, stopped after about 4,200 s |
| inline | 1 | | stopped, unfinished | 286,000 overused wires with no progress, stopped after 2,596 s |

Every finished run met every other clock with no hold violation and all ten clocks on global
networks. The images hold 74,994 (inline) and 75,389 (sensor) logic cells, 89.7% and 90.1%, and 204 of 208 DP16KD. The host bridge budget passed on every finished image:

| Image | Seed | Input hold margin | Input setup margin | Output setup margin |
|---|---|---:|---:|---:|
| inline | 2 | 1.38 ns | 2.05 ns | 0.96 ns |
| sensor | 1 | 1.34 ns | 1.94 ns | 1.49 ns |
| sensor | 2 | 1.34 ns | 1.16 ns | 0.79 ns |
| sensor | 3 | 1.92 ns | 0.83 ns | 0.39 ns |
| sensor | 4 | 1.47 ns | 1.92 ns | 1.35 ns |

The inline image reaches 89.52 MHz, above the 82.26 MHz of commit 9fcabe1 and the 85.77 MHz of
commit b90e0dc. The sensor image misses 90 MHz on every seed, by 0.06 MHz on seed 1 and
0.03 MHz on seed 3. The five worst paths are five different structures: the grant's pick placed
away from the arbiter, a lane's TRANS halves split across the device, the core reset's fan-out
from the shell's corner, the bucket map placed away from the dispatcher, and the store-room test
behind the release queue's tail RAM. The last two also limit the flow unit out of context
(seed 2, 118.81 MHz) and the pinned trial below. Three of them are a block RAM or a register
that the placer put far from its logic with 204 of 208 block RAMs in use.

## Trial: the flow table's entry memory bound to one EBR run

`flow/exp/table_pins.py` binds the sixteen block RAMs of the entry memory to sixteen
neighbouring sites of the middle EBR row (columns 46 to 82, row 46), after the 6.35 ns net of
sensor seed 4 at 0342763. It was run as an extra `--pre-place` on the sensor netlist of
f41f5e6 with seeds 1 to 4, and fails on a list of sites of the wrong length. Seed 4 reached
83.79 MHz, limited by the store-room test (11.93 ns); seeds 1 to 3 were stopped at 25,000 to
34,000 overused wires to free the machine. The hook is not part of the flow.

## Trial: a registered store tail

Registering the release queue's tail, its held flag and its full flag, with the front end's
take block extended by a cycle, cuts the store-room path of inline seed 2. `tb_release` then
read 126 and lost 14 of 146 frame events, and the change was dropped without a layout. That
run used the testbench before commit ead0526 made it race-free, and the failure was not
analysed, so it may be the testbench's and not the change's.

## ECO of sensor seed 1

`flow/eco/run.sh` keeps the placement of the routed sensor image of seed 1, removes its routing,
runs `flow/eco/sensor_s1_pick.py` before routing and routes again. The script moves the grant's
one-hot pick of lane 2 (`pick_LUT4_Z_2`) and its register `pg_hot`, which the placer had packed
at column 46, to the free slice nearest their inputs and loads (column 20, row 49). The LUT
alone cannot move, because the register's data input is reachable only from the LUT of its own
slice: the first try left that arc unroutable. The script fails when the two cells are not in
one slice, as in the inline image of seed 2.

The re-route took 4,989 s of routing and reached 87.48 MHz core, limited by the register block's
counter pick (`count_pick`, 3.70 ns on its first net) into the counter block's pending counts.
The run is not a valid timing result: the clock frequencies of `constraints/dyer.lpf` are
attached during packing, which the ECO run skips, so nextpnr routed to its default 12 MHz target
instead of 90 MHz and did not weigh the core paths. The ECO flow needs the clocks added back
before routing. There was no time left in this run for that, so the sensor image of seed 1
stays at 89.94 MHz.

## Sign-off on the RTL of commit f41f5e6

| Check | Result |
|---|---|
| `make top` | 42 passed, 1 listed miss (`lane_bucket`) |
| `make fourstate` | pass: no unknown control output after reset in either image (resets end at 17,788,352 and 17,789,082 ps), a planted X caught (134,204 unknown outputs) |
| `make smoke` | pass: 8 of 8 alerts (inline) and 9 of 9 (sensor) on the synthesized core netlists |
| `make rate` | 6 of 8 as listed; `late_open` and `late_closed` fail by one alert (K18), run record rate-2026-12-22-f41f5e6 |
| `make coverage` | pass at commit 29e7fe3: 96.6% of 4,757 lines, 95.8% from the top-level cases alone, seven files below 90% (K21). At commit f41f5e6 the target failed, because `tb_release` failed under Verilator (124 frame events read and 21 lost against 151 expected) while it passed under Icarus. Its phase 9 ended the run with six events still queued while the event reader paused, Verilator applied the testbench's stimulus a cycle earlier than Icarus, and `$random` differs between the two. Commit ead0526 drains the events at the end, drives the stimulus 1 ns after the edge and draws from one xorshift stream per process, and both simulators now read 142 and lose 10 of 152 events |
| `make model` | pass at commit fd27189 (72,186,834 and 2,804,779 states); the models were not changed |
