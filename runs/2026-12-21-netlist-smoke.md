# Smoke test on the synthesized core netlist

`flow/netlist_smoke.sh` (`make smoke`) on the tree of commit 61bf61a with the pipelining of the
alert collector, release queues and class lookup. The core is synthesized with `synth_ecp5
-nowidelut`, and `tiny_rules` runs on it in the top-level testbench under Verilator 5.046 with
the shell and top as RTL. The failing run and the fix were made on the inline image, and the
sensor image was run once the inline image passed.

## 1. Cause

The failing run released every frame with all-zero bytes, which the comparator could not match
to any sent frame, and found no alert:

```
E 0 -1 000000000000000000000000000000000000000000000000000000000000000000000000000000000000
compare: 0 alerts (8 from the model), 42 released frames, 46 counters, 0 frame events
compare: FAIL, 0 testbench problems, 64 differences
```

The netlist holds 176 DP16KD block RAMs (frame store slices, lane tables, dispatcher and FIFOs).
The cell models of Yosys 0.69 declare the DP16KD as `(* blackbox *)` with parameters and ports
only, so Verilator built it as an empty module whose outputs stay at zero. Every frame store read
returned zeros, and every lane walked all-zero tables, so nothing matched and the frames that
the model blocks were released. The fault lay in the set of cell models, so the RTL was not
changed.

## 2. Fix

- `tb/models/DP16KD.v` models the block RAM in the forms that synthesis writes: widths 1 to 18
  per port with byte enables on ADx1..0 in x18, and the 36-bit pseudo dual port that
  `brams_map_16kd.v` builds (port A writes with byte enables on ADA3..0, DOA and DOB carry the
  read word). It keeps the write modes (NORMAL, WRITETHROUGH, READBEFOREWRITE), the clock
  enables, resets and INITVAL, and stops the simulation on an output register, chip-select
  decode or width it does not implement.
- The smoke script drops the black box from its copy of `cells_sim.v`, so that the testbench
  finds the model in `tb/models`.
- `tb/netlist/run.sh` compares a netlist of the core's block RAM forms with its RTL on Icarus
  before the long build. It passes with the model and fails with the black box:

```
PASS tb_ram_forms: 356035 comparisons
FAIL tb_ram_forms: 355575 of 356035 comparisons differ      (run.sh --black-box)
```

- The netlist is built at `-O1` on three jobs (`DYER_VERILATOR_FLAGS`), and the synthesis is
  kept while the core sources and Yosys are unchanged.

## 3. Results

The table compares the inline run before the fix with the clean runs after it. The sensor
image's model blocks and releases nothing, so its frame count is 0 on both sides.

| Figure                      | Inline, black box, -Os | Inline, model, -O1 | Sensor, model, -O1 |
|-----------------------------|-----------------------:|-------------------:|-------------------:|
| Alerts, hardware / model    |                  0 / 8 |              8 / 8 |              9 / 9 |
| Released frames, hw / model |                42 / 37 |            37 / 37 |              0 / 0 |
| Differences                 |                     64 |                  0 |                  0 |
| DP16KD in the netlist       |                    176 |                176 |                180 |
| Synthesis                   |                  253 s |              214 s |              227 s |
| Verilator and C++ build     |           about 19 min |              409 s |              408 s |
| Simulation of 4,069 us      |                  128 s |              222 s |              217 s |
| Whole script                |            25 min 49 s |         14 min 5 s |        14 min 26 s |

The build before the fix ran on every core of the machine, and the two runs after it on three
jobs.

The clean runs (`rm -rf build/netlist*` and then `DYER_JOBS=3 flow/netlist_smoke.sh tiny_rules
IMAGE`) ended with these lines. The inline synthesis figure includes the block RAM check of
about 16 s, which the script now counts apart.

```
run_case: built build/netlist/tb/verilator_inline/Vtb_top in 409 s
run_case: tiny_rules: 4069.0 us simulated in 221.6 s (18.36 us/s)
compare: 8 alerts (8 from the model), 37 released frames, 46 counters, 3 frame events
compare: PASS
netlist smoke: synthesis 214 s, build and run 631 s
netlist smoke: pass (tiny_rules on the synthesized core)

run_case: built build/netlist-sensor/tb/verilator_sensor/Vtb_top in 408 s
run_case: tiny_rules_sensor: 4068.4 us simulated in 216.9 s (18.76 us/s)
compare: 9 alerts (9 from the model), 0 released frames, 46 counters, 0 frame events
compare: PASS
netlist smoke: synthesis 227 s, build and run 625 s
netlist smoke: pass (tiny_rules on the synthesized sensor core)
```

A rerun of one image with the netlist and the build kept takes 3 min 38 s. The first passing
inline run, on the netlist of the failing run, built in 402 s and simulated in 194 s. At `-O1`
the simulation is 1.5 to 1.7 times slower than at `-Os`, while the build takes about a third of
the time on fewer cores. The runs shared the machine with other jobs, so these times vary by some
tens of seconds.

## 4. Not checked

The netlist has no delays, so only function is checked, and the shell stays RTL. A read and a
write of one word on both ports of a block RAM in the same cycle are undefined in the DP16KD. The
model returns the old word there without flagging the event, so a collision of that kind in the
core would not show in this test. The narrow-port bit layout and the INITVAL loading of the model
are not exercised, because the netlists have no initialized block RAM and no port pair of mixed
widths.
