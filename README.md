# dyer-ips

Gigabit network security processor for plant and utility networks on one LFE5U-85F-8BG381
board. One Verilog source builds two images: an inline blocker that joins ports 0 and 1 (segment
A) and ports 2 and 3 (segment B), and a passive four-port sensor. Both match 512 rules on all four
ports and take new rule tables while traffic runs. The rule compiler and the bit-exact reference
model are Python.

## Commands

| Command | What it does |
|---|---|
| `make test` | The CI test: Verilator lint of both images, pytest, every unit testbench, the short top-level simulations against the model, the planted-fault check, synthesis, place and route and packing of both images |
| `make model` | The Murphi models of the migration protocol and the flow-table pipeline (rumur), outside CI |
| `make release` | Full-size runs from a clean checkout of HEAD: both images, the committed seed and three others, timing enforced, with a per-seed clock table and a placement picture per image |
| `make lock` | Rebuilds `constraints/shell_lock.txt`, the locked shell placement, from committed files (about 17 min, the same file on every run); needed whenever the shell changes |
| `make coverage` | Line coverage of `rtl/` by the CI cases of both images and the unit testbenches that run on Verilator, against 90%, outside CI (about 20 min) |
| `make fourstate` | Icarus runs of `non_ip` in both images, failing on any unknown control output after reset, and the same run on a planted X, outside CI (about 7 min) |
| `PYTHONPATH=sw python3 -m dyer.compiler RULES -o IMAGE.tbl.json --fill FILL.txt` | Compile a rule file |
| `PYTHONPATH=sw python3 -m dyer.model --traffic CASE/traffic.txt -o result.txt` | Run the reference model on a case |

`.ci/run` installs the Python packages it uses (pytest, numpy) and runs `make test`. The tools
(Yosys with `synth_ecp5`, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog, Python 3.11) are
those of the build machine.

## Documents

- `doc/specification.rst`: the datasheet (clocks and resets, data path, matching semantics,
  tables and swaps, flow table and migration, verdicts, budgets, the reference model, known
  issues, verification).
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
| Rule compiler, 512-rule set | 512 rules on ten connection classes: 23% unanchored contents of 6 to 16 bytes, 37% distance and within, 13% byte_test, the rest positional; compiled in about 22 s on a loaded machine | `runs/fill-ics512.md`, commit 8b51f99 |
| Compiled fill | 8,388 sparse transition entries (87,536 dense), 84 class maps; placed on lanes {0,1,2,3} and {4,5,6,7}, both directions of every class on the same four lanes | `runs/fill-ics512.md`, commit 8b51f99 |
| Offsets and depths up to 2,047 | counted zones: content at offset 2047 takes 2 TRANS entries, depth 700 takes 6 | `tests/unit/test_compiler.py`, commit 8b51f99 |
| Reference model and oracle | equal alerts on every committed case the oracle models and on random traffic against the 512-rule set | `tests/unit`, commit 9b0bfe6 |
| Specification tests | written from the documents; all pass, with no expected failure left | `tests/unit/test_spec_*.py`, commit db25491 |
| Murphi models | migration (three lanes) and flow-table pipeline both pass, each under the 300 s cut (176 s and 186 s at a load average of 10); ten planted protocol bugs caught by `make -C formal planted` | `make model`, commit 5fe96a5 |
| Top-level testbench against the model | nineteen cases match the model in CI: the 512-rule set at full width in both images, minimum-size frames at line rate on four ports (6,000 frames), overload with migration and abandonment, R2, R5, R6, R7, R8, S1 and S5, short frames, bad FCS, runts, stalls and VLAN, IPv6 and non-IP frames | `tb/top/ci_cases.txt`, commit 1386620 |
| Partial replication | every job on a lane that holds its group, migration inside the lane range | `tb/unit/flow`, `ics512_mix`, commit 634a9d2 |
| Dispatcher rate | 11.02 cycles per frame on hits and 14.05 on inserts for four ports of minimum-size frames, against 15.1 | `tb/unit/flow` case `line_*`, commit 5fe96a5 |
| Units out of context at 120 MHz | flow unit 124.1 to 130.8 MHz, release path 131.8 to 139.2, alert collector 171.5 to 175.0, capture writer 171.5 to 184.5, lane pair 121.2 to 135.7, front end 124.0 to 136.4 | `tb/unit/flow/ooc.sh` at commit 5fe96a5, `runs/release-ooc-2026-12-20.md` at 0fcf79a, `doc/spec/lane.rst` at 9be578a, `doc/spec/datapath.rst` at 053b638 |
| Capture path of the sensor image | 123 of 123 alerted frames of `ics512_sensor` read back by the host equal to the model; 78 frames dropped whole and counted by a 32-word ring in `capture_overflow`; a hram reset in mid-capture in `capture_hram_reset`; out of context at 133 MHz the hram clock reaches 142.1 to 153.9 MHz | `runs/2026-12-21-capture-path.md`, `runs/2026-12-21-capture-ooc.md` |
| Both images placed, routed and packed | inline 57,874 LUTs (69%), 185 block RAMs (89%); sensor 55,162 LUTs, 181 block RAMs; no hold violation; the whole CI run from a clean clone took 26 min 26 s | `runs/2026-12-20-pnr-both-19fc298.md`, commit 7556b6e |
| Shell clocks in the full device | rx 140.2 to 178.0 MHz, tx 163.3 MHz, host 156.5 MHz in the inline image, rx 139.7 to 170.3, tx 155.6, host 132.8 in the sensor image (targets 125, 125, 60) | same run |
| Line coverage of the testbench | 96.7% of 3,909 RTL lines, 95.6% from the top-level cases alone; six files below 90% (K21) | `runs/2026-12-21-coverage-fourstate.md`, commit 65f1d0c |
| Four-state run after reset | no unknown control output after the configuration reset in either image (`non_ip`, Icarus); a planted X is caught | same run |
| Lane pair in its floorplan window | 132.84 to 136.44 MHz out of context on seeds 1 to 3 (125.74 to 139.33 with free placement), against 120, with the first, narrower window; not repeated with the present one | `tb/unit/lane/ooc.sh ooc_pair_io "1 2 3" window`, Specification section 13.4 |
| Planted faults | three drawn faults (receive MAC, parser, pin constraints) caught by their checks | `tests/cases/faults.tsv`, every CI run |

### Open

| Item | State |
|---|---|
| Core clock in the full device | inline 84.9 MHz against 90 at commit 7556b6e (seed 1), 50.9 MHz at the start of this work; worst path the alert collector's late-bit lookup into a release queue's status memory (K2). The sensor image reaches 91.3 MHz on seed 1, but no other seed was run |
| Full replication of the 512-rule set | 196 transition entries and 20 class maps short, so wire rate with all traffic in one class is not met (K3) |
| Skipping | Not built, so walked bytes exceed 1.4 times the arriving bytes for frames with two groups (K5) |
| Sensor image capture path | Built: capture crossing, 8 MB ring in HyperRAM, drain to the host as 0x43 messages, compared with the model's capture set in `ics512_sensor`, `capture_overflow` and `capture_hram_reset`. Open: the HyperRAM read sampling phase is fixed and has no margin over the assumed tCKD range, the ring holds 200 ms of excess only for frames of about 480 B and more (K7, Specification 7.17 and Interface 9.3) |
| Release runs | `make release` (hold probe, then four seeds per image with the locked shell, timing and hold enforced) has not been run; CI places and routes both images freely with timing reported, not enforced, because the locked flow takes too long for CI (Specification section 13.6) |
| Locked shell | The shell is one netlist for both images (the image is a tied input) and 16,823 of its cells are locked for both (`constraints/shell_lock.txt`, rebuilt by `make lock`); 135 boundary and 140 port cells next to the variant are placed per image (K22, Specification section 13). The inline image routes with the lock on seed 1 (core clock 69.26 MHz against 90, every other clock met, no hold violation, K25); the sensor image stops in routing on one arc (K25), and two of the ten clocks stay off the global networks in either image (K26); `runs/2026-12-21-floorplan-routed.md` |
| Release checks | The smoke test on the synthesized netlist is not part of any target. Line coverage and the four-state run are targets of their own, outside CI |
