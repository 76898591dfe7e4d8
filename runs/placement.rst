Placement of the first netlist
==============================

The first synthesized netlist (93,027 instances before scan, 14,191 registers)
was placed through the stages of ``flow/``: floorplan, grid, global
placement, scan stitching and detailed placement.
The die is 2,479.68 um square with the northeast quarter blocked, so each
quarter is 1,239.84 um.
The picture ``uacr_placed.png`` shows the placed block with the supply
straps hidden.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization on the L, synthesized netlist
     - 60.6 %
   * - utilization on the L, placed (scan flops, repair buffers)
     - 66.7 %
   * - density of the lane regions
     - 55.7 % to 56.3 %
   * - scan chains
     - 8 on ``clk`` (1,751 or 1,752 flops), 1 on ``ring_clk`` (178)
   * - worst setup slack, slow corner, ideal clocks
     - -3.35 ns (reset recovery into lane 3)
   * - worst register-to-register slack
     - -1.24 ns (history memory read into lane 3)
   * - total negative slack
     - -127.2 ns

Lane logic outside the regions
------------------------------

Synthesis keeps hierarchical names on registers only, and the combinational
cells are numbered.
The first lane regions therefore held the lane registers, while the
multipliers and adders were free to spread over the whole L.
Global routing then found 10,287 nets crossing out of the southwest quarter
against 5,925 tracks, and the tracker memory in the inner corner of the
southwest quarter closed the path from the front end into the northwest
arm's strip.

The lane groups now take the combinational cone in front of each lane's
registers and macros, where no other lane or register shares it, and the
tracker memory sits against the west edge under the northwest arm's macros.

.. list-table::
   :header-rows: 1

   * - run
     - cells per lane region
     - worst slack
     - total negative slack
     - global route
   * - registers only, tracker in the corner
     - 1,811
     - -5.84 ns
     - -678.3 ns
     - 32 % of the die over capacity, failed (GRT-0116)
   * - register cones, tracker at the west edge
     - 12,300
     - -3.35 ns
     - -127.2 ns
     - 5 % of the die over capacity, completed

The first row comes from an earlier netlist with 1.55 mm2 of cells, against
1.44 mm2 now, so the comparison is not exact.

The remaining hot spot of global routing is at the inner corner, next to the
``dac_data[64]`` to ``dac_data[127]`` pins.
Global routing used adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, and 25,784 gcell edges still exceed the adjusted capacity.

Not yet checked
---------------

No clock tree was built, so all slacks are with ideal clocks.
The reset recovery paths run through long repair chains from the core reset
synchronizer, and the read data of the history memories reach their capture
registers over long wires (0.22 pF against the macro's 0.06 pF limit).
Detailed routing, antennas and power analysis were not run.
