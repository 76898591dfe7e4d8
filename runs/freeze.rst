RTL freeze and outline
======================

The RTL is frozen at commit 0b74ac0, the version with a reset stage in every
unit and the combiner in two parts.
The layout and timing groups of the sign-off pass on it at the 62% outline
(``eco.rst``), and none of the reports since called for an RTL change: the
congestion of the northwest strip and the missed ports and removal were
mended in the floorplan and the flow.
From now on an RTL change needs a reason from a report, a review or a
failing test, recorded here.

The frozen synthesis (commit 0b74ac0, 91,049 cells, 1,332,606 um2 of cells
and 1,354,845 um2 of macros) fixes the outline at 62.0% on the L:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bounding box width
     - 2,473.92 um
   * - bounding box height
     - 2,336.04 um
   * - die_area_um2 (the bounding box, as the sign-off counts it)
     - 5,779,176
   * - area of the L
     - 4,334,382 um2
   * - utilization on the L, frozen synthesis
     - 62.0%

``flow/settings.tcl`` now holds the outline as a fixed width and height, and
no longer derives it from the netlist.
The sign-off's own utilization figure divides by the whole core box,
notch included, and reads 53.7%; the project's floorplan check measures the
L.
