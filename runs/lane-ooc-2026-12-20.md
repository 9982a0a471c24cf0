# Lane pair out of context, 2026-12-20

Target: 120 MHz out of context, a third above the 90 MHz core clock, with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static
--freq 120` after `synth_ecp5 -nowidelut`. Command: `tb/unit/lane/ooc.sh TOP SEEDS [pin]`.
The netlist is the same for every seed of a row.

## 1. Transition loops and tables alone

The first run timed two transition loops (`lane_loop`) with the pair's tables
(`lane_tables`, 31 DP16KD) behind registered inputs (`tb/unit/lane/ooc_loop_pair.v`),
before the rest of the lane existed.

In the first version the hit-path address was built in two LUT levels, because the
entry multiplexer was shared with the register that keeps the next state, and the
ownership compare took four LUT levels from the read data to the select flip-flop.
Seed 1 reached 119.77 MHz:

    clk-to-q  4.26  4.26 Source tables.trans[0].ram.mem.0.0.DOB0
    routing   0.71  4.97 Net qa[0] (49,46) -> (49,45)
    logic     0.18  5.15 Source lane[0].loop.entry_LUT4_Z_10.F
    routing   1.03  6.18 Net lane[0].loop.entry[0] (49,45) -> (69,45)
    logic     0.18  6.36 Source tables.trans[0].ram.a_addr_LUT4_Z.F
    routing   1.82  8.18 Net ta[0] (69,45) -> (98,46)
    setup     0.17  8.35 Source tables.trans[0].ram.mem.0.7.ADB1

Two changes followed. Both ports' read data are registered separately for the result, so
the address LUT has no other load and maps to one LUT4. The compare is split at a
register: three partial compares per port are registered, and the select of the next step
is formed from them ahead of the read data.

## 2. Whole lane pair

The full pair (`lane_pair`: two lanes, their tables, the store data select) first reached
72.8 MHz. The critical paths were, in turn, a constant multiply by nine that Yosys mapped
to a MULT18X18D, the payload length clip, the action list decode straight from the AUX
read data, the symbol sequencer's priority chain with its counter and byte_test compares,
the frame-end count compare, the store request logic and the room check of the class
buffer. Each was cut by a register: the division collected 9 x quotient as it went
(it went away later, section 3), the clip and the store progress are registered, AUX words are captured before decode,
the sequencer keeps its due flags and its next candidate in registers behind a two-entry
output queue, and the store request is a register raised in the lane's own cycles.

After that the loop itself was critical again, with 2 to 3 ns from the address LUT to
the farthest of the ten TRANS blocks (seed 7, 118.26 MHz):

    clk-to-q  4.26  4.26 Source tables.trans[0].ram.mem.0.1.DOB0
    routing   0.76  5.02 Net ...
    logic     0.18  5.20 Source tables.trans[0].ram.a_addr_LUT4_Z.F
    routing   3.08  8.28 Net ... -> tables.trans[0].ram.mem.0.9.ADB3
    setup     0.17  8.46

The hit-path address is now built twice, one copy for each half of five TRANS blocks,
with the copy's select taken from an inverted register so that synthesis keeps both.

The table image then gained two default ROOT rows per slot, chosen by bit 0 of the
current state, and a tagged action table. Reading both rows at once put the row choice on
the miss-path address: the select, the row, the row multiplexer, the restart multiplexer,
the class XOR and the table-write multiplexer, six LUT levels from registers, and seed 1
fell to 106.80 MHz. The ownership compare now goes whole into two match registers, so the
select is one LUT. The row bit of either outcome of the previous step and both rows' miss
addresses, XOR included, are registers, so the miss-path address is the select, one
multiplexer and the write multiplexer. Synthesis merged the select into the hit-path LUT
and built two levels there, so each hit-path bit is now its own kept module
(`lane_step_bit`), and the ACTION tag compare moved behind a register.

## 3. Results

The table below gives the maximum frequency per seed at each step. "Pinned" places each
lane's ten TRANS blocks on ten adjacent EBR sites of one row (`tb/unit/lane/ooc_pin.py`),
as a floorplan would; every other cell is placed freely.

| Version                              | 1      | 2      | 3      | 4      | 5      | 6      | 7      | 8      |
|--------------------------------------|--------|--------|--------|--------|--------|--------|--------|--------|
| Loops only, shared entry mux         | 119.77 |   -    |   -    |   -    |   -    |   -    |   -    |   -    |
| Loops only, address LUT unshared     | 118.84 | 120.98 | 123.38 |   -    |   -    |   -    |   -    |   -    |
| Loops only, compare split            | 135.21 | 121.61 | 128.85 | 129.94 |   -    |   -    |   -    |   -    |
| Pair, first version                  |  72.81 |  74.11 |   -    |   -    |   -    |   -    |   -    |   -    |
| Pair, paths registered               | 119.06 | 120.34 | 119.56 | 125.66 | 124.29 | 123.73 | 119.85 | 128.35 |
| Pair, address copies                 | 135.48 | 129.62 | 125.27 | 130.82 | 125.88 | 129.42 | 126.60 | 126.12 |
| Pair, shared store select            | 134.72 | 124.27 | 125.11 | 125.06 | 126.94 | 129.23 | 127.15 | 132.38 |
| Same, TRANS pinned                   | 138.47 | 131.18 | 133.33 | 141.82 | 139.92 | 143.16 | 138.03 | 137.16 |
| Two ROOT rows, tagged ACTION         | 106.80 | 123.73 | 113.08 | 119.36 | 119.73 | 118.22 | 128.63 | 113.90 |
| Match registers, row from registers  | 126.45 | 123.64 | 126.52 | 121.23 | 126.44 | 121.32 | 125.19 | 124.56 |
| Kept hit-path bits, tag registered   | 133.17 | 119.47 | 128.63 | 122.35 | 135.96 | 125.13 | 127.42 | 136.91 |
| Row miss addresses registered        | 127.86 | 130.80 | 118.02 | 127.53 | 125.49 | 137.91 | 117.73 | 133.03 |
| Same, TRANS pinned                   | 131.61 | 134.25 | 138.16 | 127.18 | 137.68 | 132.63 | 137.74 | 136.59 |
| Final, eight-byte store words        | 130.86 | 123.93 | 123.82 | 121.23 | 140.51 | 123.15 | 128.14 | 139.41 |
| Final, TRANS pinned                  | 133.60 | 131.94 | 132.84 | 132.70 | 132.68 | 138.12 | 134.05 | 128.52 |

The last change follows the front end, whose store words hold eight bytes: the division
of the payload offset by nine went away and the word buffer shrank to 64 bits. The final
pair meets 120 MHz on all eight seeds with free placement (worst 121.23 MHz) and has
128 MHz or more with the TRANS blocks pinned, 43% above the core clock. Its worst free path
(seed 4) is the loop's single LUT, with 3.2 ns of route to a TRANS block that the placer
put in another EBR row:

    clk-to-q  4.26  4.26 Source tables.trans[1].low.mem.0.1.DOB0
    routing   0.42  4.68 Net trans_a_q[22] (87,46) -> (87,45)
    logic     0.18  4.86 Source lanes[1].lane.loop.hit_path[2].bit_copy.z_LUT4_Z.F
    routing   3.21  8.07 Net trans_a_addr_copy[15] (87,45) -> (55,22)
    setup     0.17  8.25 Source tables.trans[1].high.mem.0.2.ADB3

With the blocks pinned the worst path (seed 8) is the late ACTION lookup into its list
address register, 7.78 ns.

A 38-column region constraint around the whole pair was also tried and made timing worse
(6 of 8 seeds passed, worst 117.94 MHz), because the pair's logic then crowds the region.

## 4. Resources

The final pair places in 4,949 LUT sites (3,157 LUT4, 482 CCU2C, 82 TRELLIS_DPR16X4),
2,651 flip-flops and 33 DP16KD. That is 2,475 LUT sites and 16.5 block RAMs per lane,
against the architecture's 2,200 LUTs and 12.5 block RAMs.

## 5. Not checked

Hold time is not reported by these runs. The inputs and outputs of the pair are not timed
out of context, in particular the store grant that comes back in the cycle of the request.
