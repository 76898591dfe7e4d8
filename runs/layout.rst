Layout of the second netlist
============================

The netlist with a reset stage in every unit and the combiner in two parts
(91,049 cells, 12,127 registers, 1.333 mm2 of cells) was taken from the
floorplan to a detailed route through the stages of ``flow/``.
The die is 2,479.68 um square, each quarter 1,239.84 um, at 58.3%
utilization of the synthesized netlist on the L.
The picture ``uacr_routed.png`` shows the routed block with the supply wires
hidden.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS, slow (ns)
     - TNS, slow (ns)
     - hold, fast (ns)
     - global route overflow
     - router DRC
     - wall time (s)
   * - detailed placement, ideal clocks
     - -0.159
     - -0.24
     - -0.65 (not repaired)
     - 62 tracks on 51 edges
     -
     - 46
   * - clock tree and repair
     - 0.120
     - 0
     - 0.100
     -
     -
     - 29
   * - global route and repair
     - 0.315
     - 0
     - 0.100
     - 98 tracks on 82 edges
     -
     - 14
   * - detailed route, extracted
     - 0.175
     - 0
     - 0.054
     -
     - 0
     - 23

Slack is in the func mode with 5% OCV and 240 ps of setup uncertainty.
The overflow is against the global router's reserve (0.65 on Metal2, 0.5 on
Metal3, 0.15 above over the core, 0.1 in the die margins), and every edge
still has free tracks.
Utilization on the L is 63.5% placed and 65.2% routed, without fillers.

Causes and fixes
----------------

The reset recovery paths of the first placement are gone with the unit reset
stages.
The worst recovery slack at placement is 0.69 ns, into the writer's stage.
The history reads missed because their capture registers sat far from the
macros.
Every wrapper register is now placed in the rows in front of its macro's pin
edge before global placement, and the worst macro read at the routed stage
is 0.175 ns.

Global routing overflowed in the northwest arm.
The strip beside the arm's macros is the only vertical path from the front
end into the arm, and the combiner part at its foot and lane 2's share of
lane 3's strip filled it.
Timing-driven global placement packed the lane logic further.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ns)
     - overflow (tracks)
   * - combiner regions in the arms, timing-driven, die 2,419.2 um
     - 0.315
     - 11,490
   * - northwest part reaching into the southwest quarter
     - 0.105
     - 5,240
   * - die 2,479.68 um, 30 um die margins, channel between the banks
     - 0.341
     - 1,543
   * - without timing drive, combiner regions at 55%, 60 um between the banks
     - -0.159
     - 62

The first two rows had the reserve over the whole die, the others 0.1 in the
die margins, which hold no cells.

The clock tree first came out with 1.5 ns of skew and 1 ns of slew at some
registers, because the legalizer pushed the tree buffers out of the lane
regions, far from their loads.
The regions are now removed before the tree is built, which gave 98 ps of
skew at the tree and 82 ps of slew.
On extracted wires the register clock pins arrive between 1.549 and
1.759 ns at the slow corner.

The macro clock pins join the tree after it is built, through one buffer per
macro fed from a tree net chosen for the lead.
The lead over the mean arrival of the wrapper's registers is 0.370 to
0.423 ns after the tree and 0.361 to 0.504 ns on extracted wires.

Not yet checked
---------------

Sign-off was not run on this layout.
The shift mode was timed once on the routed block: its worst hold slack is
-6 ps, a removal check at the ring reset synchronizer, and was not repaired.
The macro pins have antenna diodes beside them, but the stricter antenna deck
was not run on a GDS.
Power and voltage drop were not analysed.
