Every block has its own unit testbench, the Murphi models check the migration protocol and the
flow-table pipeline, and the top-level testbench runs traffic cases through both images and
compares the results with the reference model. This section gives the three measures that the
requirements set on the testbench as a whole. The method of the first two is in the run record
of the coverage and four-state runs (``runs/2026-12-21-coverage-fourstate.md``).

12.1 Line coverage
~~~~~~~~~~~~~~~~~~

The testbench must reach 90% of the lines of ``rtl/``. Lines are counted by Verilator's
``--coverage-line``, which places its points in procedural blocks and functions. Continuous
assignments and instances carry no point, so the files made of them alone (``dyer_top.v``,
``shell_clocks.v``, ``reset_control.v``, ``rgmii_tx_io.v``, ``lane_step_bit.v``) are not
counted. A line is reached when any instance reaches it in any run. Each image elaborates only
its own side of ``INLINE``, so a line on one side counts once a run of that image reaches it.

The data come from the 46 runs of the top-level CI set in both images and from the nine unit
testbenches that pass under Verilator as they are. ``tb_host`` and ``tb_abandon`` fail under
Verilator, and the front, lane and flow testbenches are driven by Python on Icarus, so none of
these adds to the figure. ``make coverage`` fails when any run fails or leaves no
data, and when the merged total is below 90%. The results are given below, both over the same
lines (run record 2026-12-28-signoff-b46fd01, RTL of commit b46fd01).

.. table:: Line coverage of rtl/

   ==============================  ======  =======  ========
   Data                            Lines   Reached  Coverage
   ==============================  ======  =======  ========
   Top-level CI runs alone         4,983   4,776    95.8%
   With the unit testbenches       4,983   4,822    96.8%
   ==============================  ======  =======  ========

The files that stay below 90% with every run merged are listed below, with what their missing
lines handle. No line is waived, and the files are listed as K21 in section 11.

.. table:: Files below 90% of lines

   ==========================  ========  =================================================
   File                        Coverage  Lines not reached
   ==========================  ========  =================================================
   ``lane_issue.v``            87.2%     Several due events in one step (the second window
                                         with a byte_test end), and a symbol stepped while
                                         both queue slots are full
   ``lane_retire.v``           87.9%     Counter 1 loaded, its expiry and the byte_test
                                         events in the retire order, the late action
                                         lookup, and the byte_test operators <, & and !=
   ``pf_scan.v``               85.0%     Two unfolded prefilter hits in one half of a word
                                         pair
   ``capture_dma.v``           89.6%     A capture record of the wrong length, and the
                                         core side stopping in mid-capture or mid-drain
   ``domain_sequencer.v``      89.7%     A new reset request during the release step
   ``record_port.v``           87.4%     A malformed record, and a message to the host
                                         cut by a reset, which the shell testbench
                                         ``tb_record_notice`` drives on Icarus
   ``shell_registers.v``       87.2%     Reads of IMAGE, STATUS and HOST_ERRORS, and a
                                         message of unknown type
   ==========================  ========  =================================================

12.2 Four-state run after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No control output may be unknown once reset has ended. Verilator holds two states only, so this
is checked on Icarus. ``make fourstate`` runs the case ``non_ip`` in both images with the check
starting at the end of the configuration reset, which is the first time at which every domain
reset of the shell has been released. From then on every change that leaves a control output, or
a data bus while it is enabled, at X or Z fails the run. The pins and their enables are those of
the checks of the top-level testbench. The same target runs a copy of the design in which the
LED blink counter has lost its reset and fails unless that run fails. The results below come
from ``make fourstate`` on the RTL of commit 877b154 (run record 2026-12-23-signoff-877b154).

.. table:: Four-state runs

   ================================  ========  ===========  ================  ==============
   Run                               Image     Reset ends   Unknown outputs   Result
   ================================  ========  ===========  ================  ==============
   Design as committed               inline    17.788 us    0                 pass
   Design as committed               sensor    17.789 us    0                 pass
   Blink counter without reset       inline    17.788 us    134,204, first    fails, as it
                                                            at 17.792 us      must
   ================================  ========  ===========  ================  ==============

Each run covers 539 us of simulated time, and its traffic starts at 441 us (440 us in the sensor
image) after the boot load. Domain resets
later in a run are seen four-state only in the Icarus runs of the reset cases, which are not part
of this target.

12.3 Smoke test on the synthesized netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The smoke test is the case ``tiny_rules`` with the core replaced by its gate-level netlist.
``make smoke`` synthesizes ``variant_core`` for each image with ``synth_ecp5``, as the image
build does, and the top-level testbench then runs it in place of ``rtl/core``, with the shell and
the top as RTL. The sensor image runs the same traffic with its own reference model, in which
nothing is blocked or released. The results are compared with the reference model exactly as in the RTL runs.
The netlist is simulated with the ECP5 cell models of Yosys for the LUTs, carry chains,
flip-flops and distributed RAM. Yosys has the block RAM (DP16KD) as an empty black box only, so
the testbench's own model ``tb/models/DP16KD.v`` takes its place. That model implements the forms
that synthesis writes (no output register, chip selects unused, widths 1 to 18 per port and the
36-bit pseudo dual port), and it stops the simulation on any other form.

Before the long build, ``tb/netlist/run.sh`` checks the block RAM model against RTL. It
synthesizes a module holding the core's block RAM forms, which are the simple dual ports of 1, 2,
9 and 18 bits, the 36-bit FIFO with byte enables, the frame store's shared port and the flow
table's true dual port with byte writes. The netlist and the RTL of that module are then compared
for 40,000 random cycles on Icarus. A read and a write of one word on both ports in the same
cycle are left out, because the DP16KD does not define their result. The model returns the old
word there and does not flag the event. With the Yosys black box in place of the model
(``run.sh --black-box``) the check fails.

The results of the smoke test before and after the model was added are given below, from the
run record 2026-12-21-netlist-smoke. The same results were given by the RTL of
commits 5a8ebc8 and 877b154 (run records 2026-12-22-signoff-5a8ebc8 and
2026-12-23-signoff-877b154), whose netlists run with the testbench hooks into the core left out
(``-DTB_NETLIST``), so their walked bytes are not compared.

.. table:: Smoke test on the core netlist

   ======  ======================  ==========  ===============  ===========  ======
   Image   Block RAM model         Alerts      Released frames  Differences  Result
   ======  ======================  ==========  ===============  ===========  ======
   inline  Yosys black box         0 of 8      42 against 37    64           fails
   inline  ``tb/models/DP16KD.v``  8 of 8      37 against 37    0            passes
   sensor  ``tb/models/DP16KD.v``  9 of 9      0 against 0      0            passes
   ======  ======================  ==========  ===============  ===========  ======

Each image takes about 21 to 24 minutes on three cores from an empty build folder on a loaded
machine, of which about 5 are synthesis and the rest the Verilator build at ``-O1`` and the
simulation. The synthesis and the
build are kept while their sources are unchanged. The netlist has no delays, so the test checks
function only.
