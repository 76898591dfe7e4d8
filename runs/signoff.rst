Whole sign-off run
==================

``signoff run signoff/uacr.toml --record -j 12`` ran on the layout of commit
59d7977 (RTL frozen at 0b74ac0), built by ``make eco gds views`` with the
frozen outline, in 16 min 38 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS uacr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - +0.367 ns
   * - setup slack, shift, slow corner
     - +6.516 ns
   * - hold slack, both modes, fast corner
     - +0.092 ns
   * - clock latency and skew at the registers
     - 1.810 ns and 0.283 ns
   * - clock slew at the registers, typical corner
     - 58.6 ps
   * - port skew
     - 0.131 ns
   * - power on the sustained workload, typical corner
     - 133.2 mW (macros 48.1, clock 19.6)
   * - static IR drop, worst rail
     - 0.207% (2.48 mV) from the chip's feed points
   * - placed cells, cell area
     - 106,355, 1.648 mm2
   * - wire length
     - 6.22 m on Metal1 to Metal5, none on TopMetal1 or TopMetal2
   * - synthesized cells
     - 91,036 of the 190,000 that the specification allows

The run before it, on the layout without the Metal1 blockage around the
macros, failed only the DRC, with two M1.e markers beside the gain macros of
lanes 0 and 2 (``eco.rst`` has the cause); it was otherwise the same.

What the run leaves out, as its notes say: the kit's extra DRC rules (over
10,000 cells, as at a release) and the density rules; the inside of the
kit's SRAM macros in DRC and LVS; glitch power; and 1,688 of 39,790 compare
points of the RTL check, in the lanes' gain interpolation, which rest on
20,000 random cycles rather than a proof (the routed netlist is proved equal
to the RTL by the project's own equivalence run).
The shift mode's crossings were not searched, and the equivalence checks hold
``scan_en`` at 0, so the shift mode's function rests on the scan shift
simulation.
``runs/signoff.csv`` holds the run's figures for later comparison.

From a clean checkout
---------------------

``make signoff THREADS=12`` in a fresh clone of commit 681c2f9 rebuilt
everything from the committed files (both syntheses, the layout through the
ECO stage, the GDS and views, and every check of ``make ci``) and ended in 27
min 32 s with:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS uacr: 30 passed; not applicable: frozen, rebuilt, levels, faults

so the layout repeats and its figures lie within 2% of ``runs/signoff.csv``.
Both runs used 12 threads; CI's clean run of commit b56e44b at 8 threads
(16 min 40 s) gave the same flow figures, setup +0.330 ns and hold +0.083 ns
after the ECO stage.
