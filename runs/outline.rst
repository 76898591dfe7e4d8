Outline at 62% utilization
==========================

The routed layout of ``layout.rst`` used a 2,479.68 um square box, one step
of 30.24 um larger than a 62% box, because the strip beside the northwest
arm's macros had overflowed global routing.
That left the utilization at 58.3% on the L, below the specification's
starting utilization of 62%.

Once the combiner sat in two parts and the memory registers in front of their
macros, the congestion was no longer caused by the box's size alone.
Three boxes at 62.0% on the L were taken from the floorplan to a detailed
route with the same netlist (commit 0b74ac0) and the same flow, differing only
in the ratio of width to height:

.. list-table::
   :header-rows: 1

   * - box (um)
     - width / height
     - overflow after repair (edges / tracks)
     - routed WNS (ns)
     - routed hold (ns)
     - router DRC
   * - 2,403.84 x 2,404.08
     - 1.00
     - 1,006 / 1,344
     - +0.092
     - +0.044
     - 0
   * - 2,473.92 x 2,336.04
     - 1.06
     - 383 / 501
     - +0.415
     - +0.062
     - 0
   * - 2,522.88 x 2,290.68
     - 1.10
     - 490 / 611
     - +0.117
     - +0.025
     - 0

The overflow is against the global router's reserve; every edge keeps free
tracks.
The macros take a fixed part of each arm's width, so a wider box widens the
strips that carry the vertical routes; at 1.10 the southwest quarter becomes
too short, and the channel between the upper delay-line banks is the hot
spot.
The 1.06 box was taken: 62.003% on the L, with half the width a multiple of
the 0.48 um tracks and half the height a multiple of the 3.78 um rows.

The remaining hot spots, in tracks over the reserve per 100 um, are beside
lane 2's gain macro in the northwest strip (146), at the inner corner by the
DAC pins (140) and between the upper banks (84).
If cells grow, the northwest strip is the first to fill; each lane's 328
result bits, held from phase 2 to phases 266 to 268, could then cross it over
several cycles on fewer wires.
