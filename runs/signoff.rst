Whole sign-off run
==================

``signoff run signoff/uacr.toml --record -j 8`` ran at commit d21439c on the
layout that ``make eco gds views`` builds at the pinned count of 8 threads,
with the ring node that resynchronizes after its own reset and the DAC
registers at their pins.
It took about 17 minutes and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  size         2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  crossings    7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       6 of 6 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uacr: 30 passed; not applicable: frozen, rebuilt, levels, record

The goals now hold the outline: ``die_area_um2`` is 5,779,176 against the
specification's 5,779,170 to 5,779,180.
The faults check is applicable: the six faults of the project's own checks
that are planted in every run each turned their check from passing to
failing, and the three slow ones are planted only at a release.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - layout of 59d7977 (12 threads)
   * - setup slack, func, slow corner
     - +0.177 ns
     - +0.367 ns
   * - setup slack, shift, slow corner
     - +6.417 ns
     - +6.516 ns
   * - hold slack, both modes, fast corner
     - +0.088 ns
     - +0.092 ns
   * - clock latency and skew at the registers
     - 1.715 ns and 0.242 ns
     - 1.810 ns and 0.283 ns
   * - clock slew at the registers, typical corner
     - 56.6 ps
     - 58.6 ps
   * - port skew
     - 0.151 ns
     - 0.131 ns
   * - power on the sustained workload, typical corner
     - 132.7 mW (macros 48.1, clock 19.3)
     - 133.2 mW (macros 48.1, clock 19.6)
   * - static IR drop, worst rail
     - 0.207% (2.49 mV), VSS 0.180%
     - 0.207% (2.48 mV)
   * - placed cells, cell area
     - 106,417, 1.644 mm2
     - 106,355, 1.648 mm2
   * - wire length
     - 6.29 m on Metal1 to Metal5, none on TopMetal1 or TopMetal2
     - 6.22 m
   * - synthesized cells
     - 91,031 of the 190,000 that the specification allows
     - 91,036
   * - coverage, lines and branches
     - 98.5%, 94.1%
     - 98.5%, 94.0%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The setup slack is 0.19 ns below that of the earlier layout.
The worst paths are in the lanes' multipliers, as before, and a layout of the
same netlist without the DAC register step gave the same flow slack
(``runs/dac.rst``), so the drop comes from the new netlist's placement, not
from the DAC registers.

What the run leaves out, as its notes say: the kit's extra DRC rules (over
10,000 cells, as at a release; run once apart, see ``extra_drc.rst``) and the
density rules; the inside of the kit's SRAM macros in DRC and LVS; glitch
power; and 1,697 of 39,802 compare points of the RTL check, in the lanes'
gain interpolation, which rest on 20,000 random cycles rather than a proof
(the routed netlist is proved equal to the RTL by the project's own
equivalence run).
The shift mode's crossings were not searched, and the equivalence checks hold
``scan_en`` at 0, so the shift mode's function rests on the scan shift
simulation.
The two surviving mutants are the gain memory wrapper's read register
without reset and one bit of the gains' saturation compare.
