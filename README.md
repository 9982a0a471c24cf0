# dyer-ips

Gigabit network security processor for plant and utility networks on one LFE5U-85F-8BG381
board. One Verilog source builds two images: an inline blocker that joins ports 0 and 1 (segment
A) and ports 2 and 3 (segment B), and a passive four-port sensor. Both match 512 rules on all four
ports and take new rule tables while traffic runs. The rule compiler and the bit-exact reference
model are Python.

## Commands

| Command | What it does |
|---|---|
| `make test` | The CI test, its stages side by side: Verilator lint of both images, pytest, every unit testbench, the short top-level simulations against the model, the planted-fault check, synthesis of both images with the shell and host-input checks, and packing of both images for the device |
| `make model` | The Murphi models of the migration protocol and the flow-table pipeline (rumur), outside CI |
| `make layout` | Both images synthesized, placed freely, routed and packed on one seed (`SEED=N`, default the committed seed), timing reported, with the host bridge budget of each routed image, outside CI (two to three hours) |
| `make release` | Full-size runs from a clean checkout of HEAD: both images, the committed seed and three others, timing enforced, with a per-seed clock table and a placement picture per image |
| `make lock` | Rebuilds `constraints/shell_lock.txt`, the locked shell placement, from committed files (about 17 min, the same file on every run); needed whenever the shell changes |
| `make coverage` | Line coverage of `rtl/` by the CI cases of both images and the unit testbenches that run on Verilator, against 90%, outside CI (about 20 min) |
| `make fourstate` | Icarus runs of `non_ip` in both images, failing on any unknown control output after reset, and the same run on a planted X, outside CI (about 7 min) |
| `make smoke` | `tiny_rules` on the synthesized core netlist of each image, against the model, outside CI (about 30 min from an empty build folder) |
| `make rate` | 10 ms Verilator runs of both images at line rate on four ports, against the model, with the rate figures of each run, outside CI (about 22 min on four cores) |
| `PYTHONPATH=sw python3 -m dyer.compiler RULES -o IMAGE.tbl.json --fill FILL.txt` | Compile a rule file |
| `PYTHONPATH=sw python3 -m dyer.model --traffic CASE/traffic.txt -o result.txt` | Run the reference model on a case |

`.ci/run` installs the Python packages it uses (pytest, pytest-xdist, numpy) and runs `make test`.
The tools (Yosys with `synth_ecp5`, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog, Python 3.11)
are those of the build machine. CI synthesizes and packs both images and checks the shell identity
and the host bridge's delay lines, but places and routes neither. `.ci/run` in a clean clone of
commit 9526334 with an empty HOME passed in about 16 minutes beside six place-and-route runs
(images 728 s, lint 68 s, pytest 417 s, unit 473 s, top 945 s with 47 passed, faults 571 s). Placement, routing and timing come from
`make layout` and `make release`, and `make layout` reads the host bridge budget of both routed
images (`flow/host_timing.py`).

## Documents

- `doc/specification.rst`: the datasheet (clocks and resets, data path, matching semantics,
  tables and swaps, flow table and migration, verdicts, budgets, the reference model, known
  issues, verification, floorplan and build).
- `doc/interface.rst`: pins, variant ports, registers, host protocol, table image, records, files,
  and what happens where requests meet.
- `doc/design_review.rst`: the review table of the plan and of the changes that its fixes made.
- `runs/`: short records of the runs that decided something.

## Status

Figures name the commit and the record they come from. The known issues of the Specification,
section 11, list every open item with its reason.

### Met

| Item | Figure | Source |
|---|---|---|
| Rule compiler, 512-rule set | 512 rules on ten connection classes: 23% unanchored contents of 6 to 16 bytes, 37% distance and within, 13% byte_test, the rest positional; compiled in 20 to 28 s on a loaded machine | `runs/fill-ics512.md`, `runs/fill-ics512-replication.md`, commit cfc1c3c |
| Full replication of the 512-rule set | 7,638 of 8,192 transition entries per lane and 61 of 64 class maps per pair; every group in all four table copies, so every connection class is held by all eight lanes (8,388 entries and 84 maps, four lanes per class, before) | `runs/fill-ics512-replication.md`, `runs/fill-ics512-live-update.md`, commit 012182a |
| Offsets and depths up to 2,047 | counted zones: content at offset 2047 takes 2 TRANS entries, depth 700 takes 6 | `tests/unit/test_compiler.py`, commit 8b51f99 |
| Reference model and oracle | equal alerts on every committed case the oracle models and on random traffic against the 512-rule set; the model skips, ages entries and keeps blocked marks exactly as the lanes and the flow table do | `tests/unit`, commit d31e13f |
| Specification tests | written from the documents; all pass, with no expected failure left | `tests/unit/test_spec_*.py`, commit d31e13f |
| Top-level testbench against the model | All forty-six CI cases match the model: the 512-rule set at full width in both images, on half the lanes (`ics512_partial`) and with two groups per frame (`ics512_two_groups`); minimum-size frames at line rate on four ports (6,000 frames); overload with migration and abandonment; a reset of each clock domain alone and lost lock of each PLL in mid-traffic, with the relays; the capture path; blocked connections under a flood of new ones; ageing; records kept through a host reset, a read answered while records stream, a port sharing a flow-table set with another port's full-size stream, a full release queue; two ports of minimum-size frames on one home lane (`lane_shared`), three ports of minimum-size frames in one flow-table set (`set_three_ports`) an RST whose header arrives before another port's frame of its set (`rst_order`, both images), and three ports of minimum-size frames on one home lane, after a first move (`lane_second_move`) and from one moment (`lane_three_start`), where a second bucket must move to a lane of its own, two ports of minimum-size frames in one bucket (`lane_bucket`), which no move can relieve, without loss by abandonment, four ports of minimum-size frames of new connections in one flow-table set (`set_insert_line`) and three ports of two jobs a frame in one set (`set_retry_lanes`), without loss; R2, R5, R6, R7, R8, S1 and S5; short frames, bad FCS, runts, stalls, VLAN, IPv6 and non-IP frames. `lane_bucket` passes at its CI seed and at seeds 1 to 6, both ports shedding frames (K19). No frame is abandoned within 64 cycles of a write-back of its state (simulation check). `make top`: 47 passed, the 46 cases and the comparator's self-test | `tb/top/ci_cases.txt`, `runs/2026-12-21-fault-cases.md`, `runs/2026-12-22-dispatcher-cases.md`, `runs/2026-12-23-fault-cases.md`, `runs/2026-12-23-lane-bucket-877b154.md`, `runs/2026-12-25-set-line-cases.md`, `runs/2026-12-25-set-line-mend.md`, `runs/2026-12-28-grant-tree-ooc.md`, `tb/top/run.sh --ci` on the RTL of commit b46fd01 (47 passed) |
| Skipping | walked bytes are 0.358 of the frame bytes in `ics512_mix`, 0.353 in `ics512_sensor` and 1.302 in `ics512_two_groups` (1.116, 1.107 and 1.730 without skipping), against 1.4; walked bytes of every job equal to the model's in every top-level case | `doc/spec/lane.rst` 10.10, commit d31e13f |
| Capture path of the sensor image | 123 of 123 alerted frames of `ics512_sensor` read back by the host equal to the model; 78 frames dropped whole and counted by a 32-word ring in `capture_overflow`; a hram reset in mid-capture in `capture_hram_reset`; the hram clock at 142.1 to 153.9 MHz out of context (133 MHz target) | `runs/2026-12-21-capture-path.md`, `runs/2026-12-21-capture-ooc.md`, commit dfbb548 |
| Domain resets and relays | rx, tx, host, core, ref and hram resets alone in mid-traffic with a first access after each, lost lock of each PLL and a watchdog stall drive the relays as specified; no crossing takes a transfer while the logic behind it is in reset (testbench assertions) | `runs/2026-12-21-domain-resets.md`, commit 17bf796; the hram reset in `runs/2026-12-21-capture-path.md`, commit dfbb548 |
| Host-domain reset, bridge turn and watchdog | eight records waiting in the record FIFO all arrive after a host reset (none before); a read among streaming records is answered in 0.94 us, the bus turning after at most 64 bytes; a host reset with WDOG_TIMEOUT at its reset value restarts the watchdog count (`tb_watchdog`) | `runs/2026-12-21-fault-cases.md`, commit fd6ce78 |
| Host bridge timing budget | every input passes a 59-tap delay line in its I/O cell; hold margin 1.34 ns at the registers (0.67 ns from pad and delay line alone), input setup margin 2.77 ns, output margin 0.82 ns, the data bus driven a cycle before WR#; read from routed images by `flow/host_timing.py` (Interface 1.3). On the RTL of commit b46fd01 every finished routed image passes: hold margin 1.34 to 1.82 ns, input setup 1.35 to 2.97 ns and output 0.66 to 1.85 ns on sensor seed 1 and inline seeds 3 and 4 | `runs/2026-12-21-host-bridge-io.md`, images of commit 9fcabe1 with the delay lines (enable a cycle ahead added after it); `runs/2026-12-28-layout-b46fd01.md` |
| Global clocks | all ten clocks on global networks in every routed image of commits 9fcabe1, 81b8476, e2c4f42, 5a8ebc8, 0342763, f41f5e6, e7436cb, 92d85dd, 877b154 and b46fd01, where two were on general routing before the new order; `flow/globals_probe.sh` fails with the old order (K26) | `runs/2026-12-21-host-bridge-io.md`, `runs/2026-12-21-pnr-81b8476.md`, `runs/2026-12-23-layout-877b154.md`, `runs/2026-12-28-layout-b46fd01.md` |
| Blocked marks and ageing | a blocked connection's retransmission is dropped after a flood of new connections evicts it (`k10_blocked_flood`); idle entries age out after the FLOW_AGE time, in the model too (`k11_flow_ageing`) | commit 012182a |
| Dispatcher rate | 10.04 cycles per frame on hits and 13.06 on inserts (`rate_hit`, `rate_insert`), 10.55 and 10.58 on hits and 13.51 and 13.52 on inserts for four ports of minimum-size frames, against 15.1; one flow-table set serves 10.02 cycles per frame on hits and 13.30 on inserts, so four ports of minimum-size frames that all open new connections in one set keep up (`set_insert_line`), and the lanes of such a set keep up with two jobs a frame (`set_line3_two`, `set_line_two`); a head frame whose lane queue is full waits for room without holding the engine, and the ports that share the lane dispatch alike (`set_retry_lanes`) | `tb/unit/flow` cases `line_*`, `set_*`, `lane_full`, `lane_move`, `lane_second_move`, `runs/2026-12-25-set-line-mend.md`, on the RTL of commit 45df216, the same figures on that of commit b46fd01 (`runs/2026-12-28-grant-tree-ooc.md`) |
| Units out of context at 120 MHz | flow unit (dispatcher and flow table) 124.97, 122.07 and 120.34 on seeds 1 to 3 (`tb/unit/flow/ooc.sh`, RTL of commit b46fd01, `runs/2026-12-28-grant-tree-ooc.md`); release path 145.94 to 148.46 (inline) and 138.37 to 143.16 (sensor); alert collector 140.96 to 151.24; front end 143.9 to 159.7; hit records 142.0 to 145.3; HyperRAM controller and DMA 142.1 to 153.9 at 133 | seeds 1 to 3 of `flow/ooc_units.sh` and `tb/unit/front/ooc.sh` on the RTL of commit e7436cb and the release path on that of commit bce8077 (`runs/2026-12-25-fin-room-ooc.md`); hit records and HyperRAM from `doc/spec/datapath.rst` and `runs/2026-12-21-capture-ooc.md` |
| Rate runs, 10 ms at line rate on four ports | `make rate`: 8 of 8 runs as listed. Minimum-size frames (59,524) with no loss and alerts equal to the single-lane model; the deadline runs, with 1,340 frames abandoned, give the single-lane model's 37 alerts; no run loses a frame | `runs/rate-2026-12-28-b46fd01.md`, on the RTL of commit b46fd01 (the same figures as commit 45df216) |
| Line coverage of the testbench | 96.8% of 4,983 RTL lines, 95.8% from the 46 top-level runs alone; seven files below 90% (K21) | `make coverage` on the RTL of commit b46fd01, `runs/2026-12-28-signoff-b46fd01.md` |
| Four-state run after reset | no unknown control output after the configuration reset in either image (`non_ip`, Icarus; the reset ends at 17,788,352 and 17,789,082 ps); a planted X is caught (134,204 unknown outputs) | `make fourstate` on the RTL of commit b46fd01, `runs/2026-12-28-signoff-b46fd01.md` (and `runs/2026-12-21-coverage-fourstate.md` for the method) |
| Murphi models | `make model`: the migration protocol (72,186,834 states, 193 s) and the flow-table pipeline (673,493 states, 169 s) report no error within the 300 s limit. The pipeline model follows the frame end taken by its lookup and the narrow set lock, and catches 12 planted faults (`make -C formal planted`, 15 of 15 with the migration model's); it leaves out the room wait, the two-cycle guard of a victim, migration, ageing and the blocked flags (Specification 6.10); neither model holds abandonment, the write-request copy or the choice of a move's target | `make model` on the tree of commit 45df216 and later, `runs/2026-12-26-signoff-45df216.md` |
| Planted faults | three drawn faults (receive MAC, parser, pin constraints) caught by their checks | `tests/cases/faults.tsv`, every CI run |
| Shell netlist and lock | the shell is synthesized once and is the same netlist in both images (checked by `flow/netlist.py`); `make lock` writes the same 16,823-cell lock on every run; the shell placements of the two images compare equal, and a swapped pair of cells fails the compare | `runs/2026-12-21-floorplan-routed.md`, on the tree of commit dfbb548 with the floorplan change (landed as d31e13f), before skipping |
| Hold analysis | nextpnr-ecp5 reports hold violations when they exist: `flow/hold_probe.sh` builds a design with one and fails if it is not reported | `flow/hold_probe.sh`, `runs/2026-12-21-floorplan-routed.md`, commit d31e13f |
| Netlist smoke test | `tiny_rules` on the synthesized core: 8 of 8 alerts (inline) and 9 of 9 (sensor), no difference to the model (`make smoke`) | `runs/2026-12-28-signoff-b46fd01.md`, RTL of commit b46fd01 |

### Open

| Item | State |
|---|---|
| Core clock in the full device | the layout of commit b46fd01, placed freely without the lock, finished three of eight runs. The sensor image meets every clock on the committed seed 1 (core 96.47 MHz, worst path a release queue's free status into `dl_known`), and the inline image on seed 4 (93.53 MHz, worst path the transition loop), but the inline image reaches 86.91 MHz on seed 3, on a lane's copied read request through the round robin into a write busy flag with two routes of about 3.1 ns across the device. Inline seeds 1 and 2 and sensor seeds 2 to 4 did not finish routing and were stopped. Every finished run meets every other clock with no hold violation and all ten clocks on globals, at 92.9% (inline) and 93.2% (sensor) of the logic cells and 205 of 208 block RAMs. Neither image therefore shows the committed seed and one other with every clock met, and `make release`, whose locked placement does not route, has not passed (K25) (`runs/2026-12-28-layout-b46fd01.md`, K2). The last layout that met 90 MHz on the committed inline seed is that of commit 877b154 (92.40 MHz on seed 1, 83.39 MHz on seed 3, sensor 89.06 and 88.90 MHz, `runs/2026-12-23-layout-877b154.md`) |
| Lane pair out of context, and the flow unit's margin | the flow unit meets 120 MHz on seeds 1 to 3 but reaches 119.30 and 119.59 MHz on seeds 5 and 6, on the grant and on the port pick (`tb/unit/flow/ooc.sh`, RTL of commit b46fd01, `runs/2026-12-28-grant-tree-ooc.md`); the lane pair reaches 118.43, 132.84 and 130.11 MHz placed freely, seed 1 below 120 MHz on the job state into its own enable (`tb/unit/lane/ooc.sh`, RTL of commit 3300d24, `runs/2026-12-25-fin-room-ooc.md`) (K32) |
| Floorplan | with the locked shell, the fixed rectangle and the pair windows the inline image routes at 69.26 MHz core on seed 1 and the sensor image does not route (K25), both before skipping; the lock is stale since the host bridge's delay lines were added, and `make lock` was not run again; `make layout` places both images without the lock (`runs/2026-12-21-floorplan-routed.md`). No floorplanned run of the design with skipping exists |
| Lasting lane overload | a walked minimum-size job takes about 41 cycles of its lane, so two ports of such frames on one lane keep up only by abandonment; the ports share the lane's freed room and both shed frames, but `lane_bucket` abandons only 4 to 43 frames of port 0 against 207 to 261 of port 1 over its CI seed and seeds 1 to 6 (K19, `runs/2026-12-25-set-line-mend.md`) |
| Take order with a full descriptor queue | the takes follow the wire only while a port's queue of 32 has room, so a set pending for 32 minimum-size frame times, or a lane that stays full, can move a port's takes and its alerts against the model (K30) |
| Long runs of one set at line rate | the model stops on two evicting frames of one set within its order margin, so `set_insert_line` ends at 640 frames a port, and `set_retry_lanes` runs 600 frames a port because its frame events come close to the host bridge rate (K31, `runs/2026-12-25-set-line-cases.md`) |
| Live rule updates beside the full set | 14 of 28 one-literal changes and 2 of 16 offset changes of the 512-rule set load live; the others need a full reload, and no rule can be added to a set of 512 (K3) |
| Rate runs | full-size frames of one class are walked 1.92 times with 373 late verdicts and none abandoned, and the overload mix has 9 late verdicts in each image, on the RTL of commit b46fd01, as at commits 45df216 and 877b154 (409, 2 and 11 at commit e7436cb); both stay listed misses (K5, K20) (`runs/rate-2026-12-28-b46fd01.md`) |
| Skipping | walked bytes reach 1.92 times the arriving bytes on full-size frames of one class in the rate run, cause not found; only 15 hits per frame are kept, and walking starts after the frame end (K5) |
| Capture path | the HyperRAM read sampling phase is fixed and has no margin over the assumed clock-to-data range, and the ring holds 200 ms of excess only for frames of about 480 B and more (K7) |
| Release runs | `make release` (hold probe, four seeds per image with the lock, timing enforced) has not passed: the locked sensor image does not route (K25). CI synthesizes and packs both images; `make layout` places and routes them without the lock, timing reported, not enforced |
