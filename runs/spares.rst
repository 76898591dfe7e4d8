Spare cells and decap cells (release 1.1)
=========================================

Release 1.0 had neither spare cells nor decap cells, so a late logic fix
after the base masks would have had no gates to use, and the rows' free area
held plain fill.
Release 1.1 adds both to the same RTL (de6dd1d) and the same outline, as
planned in the chapter Floorplan, sections Spare cells and Decoupling cells.
Every run below was built from the floorplan at the pinned 8 threads.

First layout
------------

``filler_placement`` with the two decap cells alone stopped at global route
on a gap of five sites that no decap cell fills:

.. code-block:: text

   [ERROR DPL-0002] Could not fill gap of 5 sites (2.40x3.78 um) at (30.24, 7.56) um between core_left and _142181_

The decap placement now takes sg13g2_fill_2 and sg13g2_fill_1 along with the
decap cells, so every gap closes.
The layout then routed clean with setup +0.122 ns and hold +0.092 ns in the
flow, but two of the project's own checks failed:

.. code-block:: text

   registers: 12131, distance to the nearest complete spare group median 73.9 um, max 191.4 um
   FAIL  spare reach 150.0 um exceeded by 7 registers, such as gen_lane\[1\].u_lane.gen_product\[0\].high\[12\]$_DFF_P_ at 191.4 um
   macro clock lead: 0.309 to 0.512 ns
   fail: macro clock lead outside 0.3 to 0.5 ns

The 103 groups had been planned to 140 um after global placement, but the
legalizer moved some of them by up to 185 um from their planned points
(group 53, of lane 1).
The spare flops, sinks of the clock tree like any register, changed the
tree, and the routed lead of the delay-line bank 3 came out 0.105 ns above
its estimate at the clock tree stage (0.407 ns), while that of bank 2 came
out 0.091 ns below its estimate (0.400 ns).

Fixes
-----

Spare reach.
After legalization the detailed placement stage measures every register's
distance to the groups and adds a group at any register still beyond
140 um, then legalizes again.
That added 20 groups (123 in all), and the report passed with a maximum of
139.9 um.

Macro clock lead.
Three changes to the ECO stage were tried on the routed layout, each aimed at
any macro whose extracted lead lies more than 0.06 ns from 0.40 ns.

.. list-table::
   :header-rows: 1

   * - ECO change
     - macro clock lead, routed
     - result
   * - buffer moved to the tree net whose nearest pin, plus 0.0004 ns/um of
       new wire, gives the aim
     - 0.406 to 0.566 ns
     - fail: the wire estimate was 0.15 to 0.25 ns too slow on long
       branches of strong nets
   * - the same within 100 um of the buffer
     - 0.309 to 0.512 ns
     - fail: no tree net has a pin that close
   * - buffer size chosen from the extracted lead of each size on the
       routed wires
     - 0.309 to 0.476 ns
     - pass, but with the added spare groups the lane 0 gain memory came
       out at 0.552 ns, and no buffer size brought it under 0.521 ns
   * - the same with sg13g2_dlygate4sd1_1 among the choices
     - 0.408 to 0.447 ns
     - pass

The delay cell took the lane 0 gain memory from 0.552 to 0.420 ns, with a
slew of 0.10 ns at its clock pin at the slow corner, within the sign-off's
150 ps at the typical corner.
The sizes are chosen on the routed, extracted wires, where the lead of each
choice is exact but for its pin capacitance, so the estimate error of the
clock tree stage no longer reaches the result.

Result
------

Final flow figures of the 1.1 layout (``make ci``):

.. code-block:: text

   5_3_eco: setup wns 0.071 ns, tns 0.000 ns (slow); hold worst 0.089 ns (fast); clk at registers 1.574 to 1.832 ns; macro clock lead 0.408 to 0.447 ns
   registers: 12131, distance to the nearest complete spare group median 68.7 um, max 139.9 um (gen_lane\[1\].u_lane.u_gain.rdata\[13\]$_DFFE_PP_ at (1828.6, 931.8) to group 031), reach 150.0 um
   total           123   1845    22540.3   1667655.0   1.35%
   total          60882   688042.3   793252.1   86.7%
   spares: PASS

The equivalence of the routed netlist with the RTL holds with the spares in
it (``make equiv-placed``, EQUIVALENT with scan_en at 0), the reference match
gives 290 of 290 sets equal, and the scan chains flush with the spare flops
outside them.

A whole sign-off run, ``signoff run signoff/uacr.toml --record`` on this
layout (commit ad2a440's flow, the build of ``make ci``), passed in 62
minutes and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 356 s
   PASS  ir           2 of 2 items passed, 1415 s
   PASS  lvs          13 of 13 items passed, 1731 s
   PASS  drc          3 of 3 items passed, 2084 s
   PASS  routing      6 of 6 items passed, 2903 s
   PASS  faults       7 of 7 items passed, 58 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uacr: 30 passed; not applicable: frozen, rebuilt, levels, record

The main DRC deck found no marker, M1.b included, so the decap cells placed
before routing keep the Metal1 rules everywhere they stand, and none had to
be left out.
The structure, equivalence and RTL checks passed with the spare cells in
the netlist, and the new fault (``spare_group_lost``) turned the spare
report from passing to failing.
The DRC check took 2,084 s against 748 s in the release 1.0 run, and the
routing check 2,903 s, because the decap cells bring transistors and Metal1
shapes into the free rows, where fill cells held only the rails.

Release 1.0 against 1.1
-----------------------

The 1.0 figures come from the release run of commit 627ce55 and, for the
counts, the utilization and the global route, from the 1.0 layout rebuilt
at commit 3497205 with the same 8 threads (setup +0.120 ns and hold
+0.091 ns in the flow, as released).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - placed cells, fill, decap and macros left out (sign-off)
     - 106,417
     - 109,335
   * - cell area (sign-off)
     - 1.6443 mm2
     - 1.6749 mm2
   * - utilization on the L (``make check-floorplan``)
     - 69.2%
     - 69.9%
   * - spare groups and cells
     - none
     - 123 groups, 1,845 cells, 22,540 um2
   * - decap cells
     - none (decap cells barred)
     - 60,882, 688,042 um2, 86.7% of the free row area
   * - setup slack, slow corner (sign-off)
     - +0.177 ns
     - +0.131 ns
   * - hold slack, fast corner (sign-off)
     - +0.088 ns
     - +0.086 ns
   * - macro clock lead (``make clock-report``)
     - 0.404 to 0.472 ns
     - 0.408 to 0.447 ns
   * - power, sustained workload
     - 132.68 mW
     - 134.25 mW
   * - static IR drop, VDD and VSS
     - 0.207% (2.49 mV), 0.180% (2.15 mV)
     - 0.270% (3.24 mV), 0.180% (2.16 mV)
   * - global route, tracks over the reserve
     - 515 on 415 edges
     - 485 on 389 edges
   * - wire length (sign-off)
     - 6.2864 m
     - 6.3331 m
   * - DRC markers, main deck
     - 0
     - 0

The VDD drop rose by 0.75 mV, to 0.27% against the 3% limit, at a lane 3
register on the west edge of the northwest arm.
The cause of the rise was not traced.

Not run or not checked
----------------------

- The spare cells were not simulated in use; a metal fix that uses them
  has not been tried on this layout.
