Specification
=============

The dyer-ips network security processor matches 512 rules at wire rate on four gigabit Ethernet
ports of one LFE5U-85F-8BG381. One Verilog source builds two images. The inline image joins
ports 0 and 1 into segment A and ports 2 and 3 into segment B, inspects every frame in both
directions and forwards it, drops it or applies the late-verdict policy. The sensor image receives
on all four ports, transmits nothing and captures alerted frames. Both images report alerts to
the host and accept new rule tables while traffic runs.

.. contents::
   :depth: 2

1. Units and conventions
------------------------

Sizes are in bytes (B), with KB = 1,024 B. Rates are in MB/s of 10^6 B per second. A core cycle
is one period of the 90 MHz core clock (11.1 ns). Payload positions count from 0 at the first L4
payload byte of each frame. Signals are active high unless their name ends in ``_n``.

2. Clocks and resets
--------------------

.. include:: spec/clocks.rst

3. Data path
------------

.. include:: spec/datapath.rst

4. Matching semantics
---------------------

.. include:: spec/matching.rst

5. Tables and table swap
------------------------

.. include:: spec/tables.rst

6. Flow table, dispatch and migration
-------------------------------------

.. include:: spec/flow.rst

7. Verdicts, release and capture
--------------------------------

.. include:: spec/release.rst

.. include:: spec/capture.rst

8. Rates and budgets
--------------------

.. include:: spec/budget.rst

9. Reference model
------------------

.. include:: spec/model.rst

10. Verifier lane
-----------------

.. include:: spec/lane.rst

11. Known issues
----------------

.. include:: spec/known_issues.rst

12. Verification
----------------

.. include:: spec/verification.rst

13. Floorplan and build
-----------------------

.. include:: spec/floorplan.rst
