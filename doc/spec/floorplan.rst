Each image is a shell and a variant region. The shell holds every I/O cell, both PLLs, the clock
and reset logic, the MACs with their clock-crossing FIFOs, the HyperRAM pins, the host bridge, the
register bus, the watchdog and the relay drivers (``dyer_shell`` and below). The variant region
holds ``variant_core`` and below and runs on the core clock alone. The shell is synthesized once,
placed once, and its placement is imposed cell for cell on both images and on every later build.
The variant region is one fixed rectangle, and each lane pair sits in a window of it beside the
block RAM rows that hold its tables.

13.1 Build flow
~~~~~~~~~~~~~~~

``flow/synth.sh shell`` synthesizes ``dyer_shell`` on its own with ``synth_ecp5 -nowidelut``.
``flow/synth.sh inline`` and ``flow/synth.sh sensor`` synthesize ``variant_core`` of their image
on its own and join it to the shell netlist under ``dyer_top`` with ``hierarchy`` and ``flatten``
only, so no optimisation crosses the boundary. A constant that the variant drives into a shell
input therefore stays a tied input and removes no shell logic.

The image is an input of the shell (``inline_image``), tied by ``dyer_top`` from its ``INLINE``
parameter. It selects the relay enable in ``supervisor`` and the value of the IMAGE register in
``shell_registers``. The shell netlist is therefore one netlist for both images, with no
image-dependent instance.

``flow/netlist.py shell-identity`` compares each joined image with the one shell netlist, cell for
cell and net for net. Only the shell's input ports may be tied differently. The figures below
come from the synthesis of the lock run of 13.3 and the sensor synthesis beside it.

.. table:: Shell netlist of the joined images

   ====================================  =======  =======
   Figure                                Inline   Sensor
   ====================================  =======  =======
   Shell cells compared                  14,718   14,718
   Boundary bits tied by the image       281      281
   Cells that differ                     0        0
   ====================================  =======  =======

The sensor image keeps the four transmit FIFOs of the shell (4 DP16KD), and the capture header
memories of its release queues (4 DP16KD), whose output the shell drops.

13.2 Areas
~~~~~~~~~~

Coordinates are nextpnr-ecp5 tile columns (x) and rows (y). Logic tiles span columns 2 to 124 and
rows 2 to 93. Rows 10, 34 and 58 hold multipliers and rows 22, 46, 70 and 82 hold the 208 DP16KD,
52 per row, 4 in every 9 columns (confirmed from the device database of nextpnr-ecp5). A logic tile
holds 8 logic cells (COMB), 8 flip-flops and one distributed-RAM write port (RAMW).

The areas are committed in ``constraints/floorplan.txt``, together with the rules that assign
cells to them by instance name. The first matching rule wins. The table below gives each area and
its capacity as counted by ``flow/floorplan.py`` from the device.

.. table:: Areas

   ================  ========  =======  ======  ======  =====  ==========================================
   Area              Columns   Rows     COMB    RAMW    EBR    Holds
   ================  ========  =======  ======  ======  =====  ==========================================
   variant           8-117     8-93     69,520  8,690   192    ``core.`` (every variant cell)
   pair0             8-52      8-57     16,560  2,070   40     ``core.pair[0].``
   pair1             73-117    8-57     16,560  2,070   40     ``core.pair[1].``
   pair2             8-52      59-93    11,880  1,485   40     ``core.pair[2].``
   pair3             73-117    59-93    11,880  1,485   40     ``core.pair[3].``
   shell_left        2-7       8-93     3,792   474     8      ``shell.rx[0..1]``, ``shell.tx[0..1]``
   shell_left_upper  2-7       8-47     1,728   216     4      capture and DMA block RAMs
   shell_left_lower  2-7       48-93    2,064   258     4      block RAMs of ``shell.rx[0..1]``,
                                                               ``shell.tx[0..1]``
   shell_right       118-124   8-93     4,424   553     8      ``shell.rx[2..3]``, ``shell.tx[2..3]``
   shell_top         2-124     2-7      5,904   738     0      the rest of the shell
   shell_corner      118-124   2-22     1,064   133     2      ``shell.records``
   ================  ========  =======  ======  ======  =====  ==========================================

The shell areas lie outside the variant rectangle, beside the PHY banks (2, 3, 6 and 7) and below
banks 0 and 1 on the top edge, and hold the 16 DP16KD of columns 4, 6, 118 and 120. The HyperRAM
pins are in bank 0, so the four block RAMs of the capture crossing and the DMA stage take the
upper half of the left column pair, and the MAC FIFOs of ports 0 and 1 the lower half. The global
clock buffers, PLLs and I/O cells sit at fixed sites outside the rectangle.

nextpnr-ecp5 keeps some cells in one slice: a carry chain with its feed cells, the parts of a
split cell, and a logic cell with the flip-flops that its output feeds. Such a group must have one
area, so ``flow/placement.py`` gives each group the area of its flip-flops' rule, and the
variant's area when the group holds a variant cell. The variant rectangle therefore holds nothing
of the shell except its boundary cells (shell cells in one slice group with a variant cell, such
as a shell logic cell whose output a variant flip-flop takes), and the shell areas hold nothing of
the variant.

Whether a shell cell shares a slice with a variant cell can depend on the image, so the port cells
are not locked. They are every shell cell whose slice group in the shell netlist touches a shell
port that faces the variant (the ``ports`` line of ``constraints/floorplan.txt``, which also names
``inline_image``) or holds a flip-flop with a constant input, and every shell cell in one slice
group with a port cell or one of the packer's two constant drivers (``$PACKER_GND`` and
``$PACKER_VCC``, which serve both parts and share a slice with flip-flops whose input is
constant). A slice group is locked whole or not at all. In each image the port cells sit either
in the variant rectangle as boundary cells or in free sites of the shell areas.

A lane pair takes 33 DP16KD (section 10.1). At 4 DP16KD in 9 columns, a window of 45 columns
holds 20 blocks per EBR row, and it spans two EBR rows, so it has 40 sites for its 33 blocks.
Windows 0 and 1 share rows 22 and 46, windows 2 and 3 rows 70 and 82. Cells of the variant
without a window (front ends, flow unit, frame stores, release and collection) may use any free
site of the rectangle, including the windows, and the 32 DP16KD of columns 53 to 72.

The first floorplan had narrower windows (38 columns, 34 sites for 33 blocks) and one area per
lane around one EBR row (17 sites for each lane's share). With it the sensor image was still in
legalisation after 25 minutes on both seeds tried, and the inline image's router had 94,981 arcs
left after 972 s (run record 2026-12-21-floorplan-lock). That run also left the core clock on
general routing (13.6). The following was counted from that floorplan:

- block RAM: 97% of the EBR sites of every window and every lane area were taken, so the static
  placer's legaliser had almost no freedom to move a block RAM;
- logic: the variant rectangle held 74% of its logic sites against 69% for the device as a whole
  without areas, while ``shell_top`` held 37%.

The windows are therefore widened to 45 columns, the lane areas are dropped, and the rectangle
starts at row 8, with ``shell_top`` narrowed to rows 2 to 7, which gives the rectangle the 1,760
logic cells of rows 8 and 9. The architecture's figure of about
28 columns per window was made for 25 blocks per copy, before ROOT, ACTION, AUX and the rule
actions were added. The windows still keep each lane pair beside its own two EBR rows, and the
rectangle's borders are fixed by the committed file.

13.3 Shell lock
~~~~~~~~~~~~~~~

``make lock`` (``flow/lock.sh``) synthesizes the shell and the inline image, places the inline
image on the committed seed with every shell cell held in its shell area and every variant cell
in its area, and writes the placement of every locked shell cell to
``constraints/shell_lock.txt``. The file is generated, carries the fingerprint of the shell
netlist it was made for, and must be rebuilt whenever the shell changes. The committed lock holds
16,823 cells, and 135 boundary and 140 port cells of the shell are left free. ``make lock`` took
17 min 8 s with the placement taking 707 s. A second run of the same command into another folder
gave a lock file equal to the first, byte for byte (run record 2026-12-21-floorplan-routed). The
lock run does not route, so it runs without ``flow/globals.py`` (13.6).

Every other run binds the shell cells to their locked bels before placement
(``flow/floorplan.py``, a ``--pre-place`` hook of nextpnr-ecp5, ``ctx.bindBel`` with
``STRENGTH_USER``) and constrains the variant cells to their areas
(``ctx.createRectangularRegion``, ``ctx.constrainCellToRegion``). The unlocked shell cells
(port cells) may use only the sites of the shell areas that the lock leaves
free, because the static legaliser may rip up a bound cell once its search radius grows. A slice
group is locked whole or not at all: the first two release tries, with one group of two cells
half locked, stopped at the start of refinement with an internal assertion (``slot == nullptr``
in ``ecp5/arch.h``). After the fix seed 1 went through, while seed 2 stopped again (K24). The hook stops the run when the
shell netlist's fingerprint differs from the lock's, or when a shell cell has no locked bel or a
locked cell is missing, so a changed shell is never placed freely. Carry feed cells get a
design-wide number from the packer, so the lock names them after the carry-chain cell that they
sit next to.

The static placer keeps the areas while it legalises, but its refinement left 67 lone cells of
the lock run just outside their windows. The same hook therefore runs again before routing
(``--pre-route``) and moves every lone cell outside its area to the nearest free legal bel inside
it. A cell in a slice group is never moved there, and is reported by the check below if it lies
outside its area.

After routing, ``flow/placement.py check`` reads the routed netlist and fails when a locked cell
is not at its locked bel, any other shell cell lies inside the variant rectangle, or a variant,
boundary or constant cell lies outside its area. ``flow/placement.py compare`` fails when the
locked cells of the two images differ in any placement. A run that fails timing writes no routed
netlist, so both checks then read the placement that the pre-route hook writes. Both were seen to
fail on a copy of the lock run's placement in which two locked cells had swapped sites, and the
unit tests of ``tests/unit/test_floorplan.py`` repeat that on small netlists.

The table below gives the placers tried with bound cells and regions, on a receive MAC alone (358
cells, 16 x 16 tile region) and on the inline image (run record 2026-12-21-floorplan-lock).

.. table:: Placers with bound cells and regions

   ======  ============================  ==================  =====================================
   Placer  All cells bound               Region only         Inline image, shell areas
   ======  ============================  ==================  =====================================
   sa      kept, 0 of 358 moved          356 of 356 inside   not tried (91,000 cells)
   heap    kept, 0 of 358 moved          356 of 356 inside   stops in legalisation after 27
                                                             iterations (1,101 s) on a flip-flop
                                                             of ``shell_left``
   static  kept, 0 of 358 moved          356 of 356 inside   used
   ======  ============================  ==================  =====================================

Binding a random half of the receive MAC's cells stopped heap and static with an internal error
while sa kept it, most likely because carry chains were split. Cells that the packer keeps in one
slice must have one area (13.2). The first lock runs gave each cell the area of its own name, and
both heap and static then failed or stalled in legalisation, because names that Yosys derives from
nets do not always follow the hierarchy (the receive tick counter's carry chain is named after a
net of ``shell.resets``, while its flip-flops are in ``shell.rx_tick``).

13.4 Lane pair in its window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/lane/ooc.sh ooc_pair_io "1 2 3" window`` times lane pair 0 out of context with the
window rules of ``constraints/floorplan.txt`` (``tb/unit/lane/ooc_window.py``). The harness
registers and the frame-end table stay free. The placer is static, and the target 120 MHz. The
figures below were made with the first floorplan (a 38-column window, each lane's TRANS blocks and
loop in a lane area around one EBR row). They were not repeated with the wider window of 13.2.

.. table:: Lane pair 0 out of context, MHz

   ======  ===========  ===============  ==============================================================
   Seed    In window    Free placement   Worst path in the window
   ======  ===========  ===============  ==============================================================
   1       132.84       125.74           ROOT read data (row 46) to lane 0's loop (row 32), 1.12 ns
                                         routing
   2       136.44       139.33           ROOT read data (row 46) to lane 0's loop, 1.31 ns routing
   3       136.30       136.39           TRANS of lane 1 to its hit path, 0.79 ns routing
   ======  ===========  ===============  ==============================================================

Both meet 120 MHz on every seed. The window raises the worst seed from 125.74 to 132.84 MHz. ROOT
is shared by both lanes and lies in either row, so one lane always reaches across the window for
it.

13.5 Resource budget
~~~~~~~~~~~~~~~~~~~~

The table below sets the cells of each area against its capacity, for the inline image as placed
by the lock run (``flow/placement.py usage`` on the placement of ``make lock``, seed 1). Cells are
counted by the area that their rule names. Other variant cells may also use free sites of a
window.

.. table:: Area use, inline image

   ============================  ======  ======  ======  =====  =====  =====
   Area                          COMB    of      Use     EBR    of     Use
   ============================  ======  ======  ======  =====  =====  =====
   pair0                         5,396   16,560  33%     33     40     83%
   pair1                         5,418   16,560  33%     33     40     83%
   pair2                         5,417   11,880  46%     33     40     83%
   pair3                         5,451   11,880  46%     33     40     83%
   variant rectangle, all        49,924  69,520  72%     176    192    92%
   shell_left with its halves    2,378   3,792   63%     8      8      100%
   shell_right                   2,376   4,424   54%     4      8      50%
   shell_top                     4,737   5,904   80%     0      0      -
   shell_corner                  598     1,064   56%     1      2      50%
   ============================  ======  ======  ======  =====  =====  =====

The variant row includes its 65 boundary cells. ``shell_top`` is the fullest area, because the
HyperRAM controller, the capture crossing and DMA, the host bridge and the register block all sit
there. The rectangle's 72% compares with 72% of the logic cells of the whole device in the same
image (60,013 of 83,640).

13.6 Release and CI runs
~~~~~~~~~~~~~~~~~~~~~~~~

``make release`` (``flow/release.sh``) extracts HEAD into ``build/release/COMMIT``, runs the hold
and global clock probes below, synthesizes the shell and both images, checks the shell netlists (13.1), and places,
routes and packs each image on the committed seed (``flow/seed``) and the three seeds after it, at
most three runs at a time (``DYER_JOBS``). nextpnr-ecp5 runs without ``--timing-allow-fail`` and
without any option that allows unconstrained clocks, so a run whose clock misses its target ends
without a routed netlist. Its placement, written by the pre-route hook, still goes through the
floorplan check. ``flow/release_report.py`` prints the maximum frequency of every clock per seed,
the utilization, the worst paths, the hold violations, the clocks left on general routing and the
check of each run, and compares the shell placement of the two images on the committed seed. The
release fails when, in either image, the committed seed or all three others miss a clock, show a
hold violation, leave a clock on general routing, or fail a floorplan check. It also fails when
the committed seed of either image misses the host bridge budget of Interface, section 1.3, which
``flow/host_timing.py`` checks on every routed seed. ``flow/release.sh
--worktree`` runs the same steps on the files of the work tree. Its result is not a release
result.

nextpnr-ecp5 analyses hold and prints ``N Hold/min time violations`` only when N is above zero,
and a violation stops a run without ``--timing-allow-fail``. ``flow/hold_probe.sh`` shows that the
analysis works before any image is placed: it places two register stages of 32 bits
(``tests/cases/hold_probe.v``) on an LFE5U-25F with the clock on local routing, seed 2, and fails
unless nextpnr reports a violation (it reports one, 0.28 ns). ``flow/pnr_report.py`` counts the
violations printed after routing, so a zero is known to come from a working analysis.

nextpnr-ecp5 0.11.1 gives only its globals 0 to 7 to a clock that reaches a non-clock pin, and a
block RAM clock pin counts as one, although the block RAM clock multiplexers of the Trellis
database take all sixteen globals. Eight of the ten clocks reach block RAMs or a PLL input, and
two (``shell.clk_tx`` and ``shell.clk_hram_90``) reach only clock pins. At the start of routing
nextpnr walks its cell table from the newest cell back and hands each clock buffer the lowest free
global. A clock-pin-only clock walked early therefore takes one of the eight, and the last clock
that needs one is left on general routing without an error. ``flow/globals.py``, a ``--pre-pack``
hook, creates empty buffers for the clock-pin-only clocks only. Packing leaves them in older slots
of the table and the promotion fills them in place, while it appends the buffers of the other
clocks at the end of packing, so those are walked first and take globals 0 to 7. In the sensor
image the previous hook, which created every buffer, left the core clock and port 1's receive
clock on general routing, and the present one puts all ten clocks on globals (run record
2026-12-21-host-bridge-io). ``flow/globals_probe.sh`` builds ten clocks in the same mix and fails
unless all ten are routed on globals (release runs start with it). ``flow/pnr_report.py`` prints
the global of every clock and the clocks left on general routing, and the release counts any as a
failure (K26).

CI (``flow/ci_build.sh``, part of ``make test``) synthesizes the shell once and both images,
checks that the shell is the same netlist in both and that every host bridge input reaches the
fabric only through its 59-tap delay line, and packs both images for the device
(``nextpnr-ecp5 --pack-only`` with ``flow/globals.py``). ``flow/pack_report.py`` fails the stage
unless every resource fits the device. CI places and routes neither image, because at about 88%
of the logic cells one place-and-route run takes two to three hours. Placement, routing, the
timing figures, the host bridge budget of the routed images and the bitstreams come from the
full-size runs: ``make layout`` (``flow/layout.sh``, both images placed freely on one seed with
``flow/pnr.sh IMAGE ... free``, no lock and no areas, timing reported) and ``make release``
(the locked flow, four seeds, timing enforced).

13.7 Routed runs
~~~~~~~~~~~~~~~~

The table below gives the runs with the committed lock and areas on seed 1 (``flow/pnr.sh IMAGE
... 1 ci``, timing reported and not enforced, run record 2026-12-21-floorplan-routed). Each ran
beside two other place-and-route runs. The first pair ran before ``flow/globals.py`` existed.

.. table:: Runs with the locked shell, seed 1

   ======  =============  =========  =======  =====================  ==========  ====  ==========
   Image   Global hook    Placement  Router1  Clocks on general      Core clock  Hold  Result
                                                routing                 (MHz)
   ======  =============  =========  =======  =====================  ==========  ====  ==========
   inline  none           11 min     1,446 s  core, host             71.93       0     routed
   sensor  none           10 min     -        core, host             -           -     arc unroutable
   inline  globals.py     8 min      1,123 s  port 2 rx, HyperRAM    69.26       0     routed
   sensor  globals.py     11 min     -        core, port 1 rx        -           -     arc unroutable
   ======  =============  =========  =======  =====================  ==========  ====  ==========

In the routed inline run every other clock meets its target (transmit 127.73, HyperRAM 126.63, host
93.35, receive 155.50 to 176.68 and reference 156.23 MHz), no hold violation is reported, and the
floorplan check passes with all 16,823 locked cells at their bels. The core clock's worst path
(14.44 ns, 12.24 ns of it routing) runs from ``core.registers`` at column 45 to the transmit
logic at column 117, through the combinational ``tx_ready`` of ``shell.tx[3]`` in the right shell
column and back into ``core.inline_image.transmit[2]``, so it crosses the rectangle's border
twice without a register (K22, K25).

Both sensor runs stopped in router1 on the same arc, from a logic cell to a flip-flop of the
locked transmit FIFO of port 1 (``shell.tx[1].port.fifo``, tile X5/Y84), which both images place
identically. The cause is not known (K25). ``flow/placement.py compare`` of the two images'
pre-route placements (the sensor image writes no routed netlist) passed on the second pair
(16,823 cells identical), and failed on a copy with two locked flip-flops swapped.
