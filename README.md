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

Status is written at each landing with the commit that each figure comes from.
