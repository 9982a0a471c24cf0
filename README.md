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
| `make release` | Full-size runs from a clean checkout of HEAD: both images, the committed seed and three others |
| `PYTHONPATH=sw python3 -m dyer.compiler RULES -o IMAGE.tbl.json --fill FILL.txt` | Compile a rule file |
| `PYTHONPATH=sw python3 -m dyer.model --traffic CASE/traffic.txt -o result.txt` | Run the reference model on a case |

`.ci/run` installs the Python packages it uses (pytest, numpy) and runs `make test`. The tools
(Yosys with `synth_ecp5`, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog, Python 3.11) are
those of the build machine.

## Documents

- `doc/specification.rst`: the datasheet (clocks and resets, data path, matching semantics,
  tables and swaps, flow table and migration, verdicts, budgets, the reference model, known
  issues).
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
| Reference model and oracle | equal alerts on every committed case the oracle models and on random traffic against the 512-rule set | `tests/unit`, commit 9b0bfe6 |
| Specification tests | written from the documents; all pass, with no expected failure left | `tests/unit/test_spec_*.py`, commit db25491 |
| Murphi models | migration (three lanes) and flow-table pipeline both pass, 315 s for `make model` from a clean clone (170 s and 135 s, each under the 300 s cut); ten planted protocol bugs caught by `make -C formal planted` | `make model`, commit 3a925e4 |
| Transition loop out of context | 121.6 to 135.2 MHz on four seeds against 120 MHz | `runs/lane-ooc-2026-12-20.md`, commit 3a925e4 |
| Port front end out of context | 124.0 to 136.4 MHz on four seeds | `doc/spec/datapath.rst`, commit 053b638 |
| Both images placed, routed and packed | inline 56,058 LUTs (67%), 184 block RAMs (88.5%); sensor 53,401 LUTs, 181 block RAMs; no hold violation | `runs/2026-12-20-pnr-full-both-images.md`, commit 3a925e4 |
| Shell clocks in the full device | rx 159.8 to 170.7 MHz, tx 172.2 MHz, host 144.6 MHz in the inline image (targets 125, 125, 60) | same run |
| Top-level testbench against the model | fifteen cases match the model in CI, among them R2, R5, R7, R8, S1 and S5, short frames, bad FCS, runts, stalls, a stopped receive clock and VLAN, IPv6 and non-IP frames | `tb/top/ci_cases.txt`, commit 38ea460 |
| Planted faults | three drawn faults (receive MAC, parser, pin constraints) caught by their checks | `tests/cases/faults.tsv`, every CI run |

### Open

| Item | State |
|---|---|
| Top-level cases that differ | `migration` (abandonment not wired, a listed CI miss) and `min_size_long` (receive FIFOs overflow at minimum-size line rate), K1 |
| Core clock in the full device | 50.9 MHz (inline) and 53.1 MHz (sensor) against 90 MHz; the worst paths are the release logic's abandonment pick and the flow table's victim search, not the transition loop (K2) |
| Full replication of the 512-rule set | 196 transition entries and 20 class maps short, so wire rate with all traffic in one class is not met (K3) |
| Skipping, abandonment wiring, partial replication in the dispatcher | Not built (K4 to K6) |
| Sensor image capture path | The HyperRAM controller and the capture DMA are not built; the capture writer's words are dropped in the shell (K7) |
| Release runs | `make release` (four seeds per image, timing enforced) has not been run to completion; CI places and routes both images with timing reported, not enforced |
