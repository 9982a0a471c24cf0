# Locked shell and variant region: first lock and placer trials

The shell is now synthesized once (`flow/synth.sh shell`), each variant on its own, and the two
are joined without optimisation across the boundary. `flow/netlist.py shell-identity` found the
shell of both joined images equal to the one shell netlist (10,177 cells, 480 boundary bits tied
by the image); it first failed on the sensor image, where the supervisor's relay outputs are
constant, until the pins of the two image-dependent instances were counted as boundary.

## Placers with bound cells and regions

A receive MAC alone (`rtl/shell/mac_rx.v`, 358 cells) was placed freely with heap, then again with
every cell bound to that placement, and again with every cell held in a 16 x 16 tile region.

| Placer | All bound, moved | Region, inside | Half bound |
|--------|-----------------:|---------------:|------------|
| sa     | 0 of 358 | 356 of 356 | - |
| heap   | 0 of 358 | 356 of 356 | internal error (`dict::at()`) |
| static | 0 of 358 | 356 of 356 | assertion in `relptr.h` |

## Lock runs on the inline image, seed 1

| Try | Cell areas | heap | static |
|-----|-----------|------|--------|
| 1 | by own name, one `shell` region outside the rectangle | no site for `$PACKER_VCC` | still legalising after 22 min, stopped |
| 2 | as 1, constants free | no site for `shell.rx_data_LUT4_Z_9` | not run |
| 3 | by own name, four shell areas | no site for a carry cell of `shell.resets`, also with `--placer-heap-cell-placement-timeout 200000` | not run |
| 4 | groups of carry chains and single-fanout logic-to-flip-flop pairs | no site for a distributed-RAM logic cell of `shell.rx[0]` | stopped in global placement |
| 5 | groups of carry chains, split cells and every logic-to-flip-flop pair | failed at iteration 27 (1,101 s) on a `shell_left` flip-flop | placed in 434 s |

The cause of tries 1 to 4 was the assignment. Yosys names a cell after a net, and the net may
belong to another instance: the carry chain of `shell.rx_tick[0]` is named after the tick input of
`shell.resets.monitor[0]`. The packer keeps every logic cell with the flip-flops it feeds in one
tile (13,100 single-fanout and 2,768 multi-fanout pairs of the unconstrained run of commit 7556b6e,
none split), and each carry chain in one cluster, so such a group had two disjoint areas and could
not be placed. The fix gives a group the area of its flip-flops, and the variant's area when it
holds a variant cell. 134 shell cells then belong to such boundary groups and sit in the variant
rectangle, unlocked.

## Lock and apply runs

The lock came from try 5's placement, written without routing (`flow/pnr.sh inline ... lock`,
894 s). Its routed twin, the same placement, still had 51,381 arcs to route after 1,976 s of
router1 and was stopped; the unconstrained run of commit 7556b6e routed in 750 s. Of the 91,279
cells, 67 lone cells were outside their windows after refinement; the pre-route step moved all of
them in.

Applying the lock failed twice before a run went through:

| Try | Symptom | Cause and fix |
|-----|---------|---------------|
| 1 | sensor image with the line of `$gbuf$clk` removed from the lock on purpose: stopped in 14 s, 69 shell cells without a locked bel | the removed one, as intended, and 68 transmit FIFO write registers, which share a slice with a variant cell in the inline image only; port cells are now never locked |
| 2, 3 | `Assertion failure: slot == nullptr (ecp5/arch.h:585)` at the start of refinement, inline seeds 1 and 2 | one slice group was half locked; a group is now locked whole. Seed 1 then went through, seed 2 of try 5 did not |
| 4 | heap only: pins bound twice | the hook now leaves pins, which carry their site from `dyer.lpf`, to the placer |
| 5 | inline seed 1 placed, check on the pre-route placement FAILED: `shell.hram_reset.stage_TRELLIS_FF_Q_1` at X94/Y11 (inside the rectangle), locked at X95/Y6 | the flip-flop has a constant input and shares a slice with `$PACKER_GND`, which the hook then held in the rectangle; inline seed 2 stopped again with the assertion of try 2, and both sensor seeds were still legalising after 25 min and were stopped |
| 6 | - | flip-flops with a constant input, the constant drivers and their slice groups are now port cells, never locked (11,306 cells locked); both images pass the hook's constraint step with this lock, and no full run was made with it |

The release runs of try 5 (`flow/release.sh --worktree`, inline seed 1) reached router1 with
94,981 arcs left after 972 s and were stopped at the end of the session, so no clock figure of
the floorplanned design exists yet. The pre-route hook of that run moved 82 lone cells into their
areas.

The hook's message in try 1 was `lock does not match the shell netlist: 69 shell cells unlocked
(first ['$gbuf$clk', ...]): run 'make lock'`. A copy of the lock placement with two locked cells
swapped made `placement.py compare` and `placement.py check` fail (2 cells each).

The committed `constraints/shell_lock.txt` was written by `flow/placement.py lock` from the
placement of lock try 5. The hook has changed since (pins left to the placer, constant drivers
in port groups), so `make lock` now gives another placement; it was not run as one command.

## Not done

The heap failure of try 5 was not pursued further.

![inline, release try 5, seed 1, placement before routing](2026-12-21-floorplan-inline-placed.png)

Grey is the shell, blue the lane pairs, black the block RAMs; red outlines the variant
rectangle, magenta the pair windows and orange the lane and shell areas.
