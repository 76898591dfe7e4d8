Floorplan
=========

The outline is an L: a square bounding box of side W whose northeast quarter
(the notch) is held by the DAC interface and its clock divider.
The notch is blocked for placement and for every layer that the block uses,
Metal1 to TopMetal1.
TopMetal2 is left to the chip.

Size
----

Utilization is the standard-cell area plus the macro area over the area of
the L, 3/4 x W^2, and is 62% at the synthesis that fixes the outline.
The 13 macros take 1.355 mm2:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (mm2)
   * - gain, RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 4
     - 0.600
   * - history, RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 4
     - 0.385
   * - delay-line bank, RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 4
     - 0.319
   * - tracker, RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 1
     - 0.050

With A_c of standard cells, W = 2 x sqrt((A_c + 1.355 mm2) / 0.62 / 3).
Half of W is rounded to a multiple of 30.24 um, so that the rows (3.78 um)
and the routing tracks (0.48 um across, 0.42 um up) all meet the inner
corner.
``flow/die_size.tcl`` computes W from the netlist until the outline is frozen,
and ``DIE_SIZE`` fixes it after that.

Placement of the units
----------------------

The floorplan follows the data flow: samples enter on the west edge, pass
through the front end in the southwest quarter, and fan out to the lanes in
the two arms, whose results meet at the inner corner beside the DAC pins.

* Southwest quarter, the front end.
  The four delay-line banks form a 2 x 2 cluster, the lower pair mirrored
  (pins up) and the upper pair in R0 (pins down), facing a shared band in
  which the bank addressing, the capture registers and the Farrow sit.
  The tracker memory lies above the upper pair against the west edge, pins
  down, with its update logic in the strip between.
  The writer and the frame loader sit at the west edge beside their ports,
  and the ring node at the south edge.
* Northwest arm, lanes 2 and 3, and southeast arm, lanes 0 and 1.
  Each lane is a sandwich of its gain memory (R0, pins down), its
  multiply-accumulate band and its history memory (mirrored, pins up).
  The two lanes of an arm stack so that the facing macro edges carry no pins.
  The macros sit against the arm's outer edge, west in the northwest arm and
  east in the southeast arm, and the strip beside them, towards the front end
  and the inner corner, has no macro under it, so vertical routes cross it on
  Metal2 and Metal4.
  Each lane has a placement region over its own height that takes its
  registers and the logic in front of them, so its six multipliers stay next
  to its two macros.
* Inner corner: the combiner and the DAC registers, next to the DAC pins on
  the notch's two edges.

Macros are placed by ``flow/floorplan.tcl``, which finds each one by its
instance path, in R0 or MX only, on the manufacturing grid.
A keep-out of 30 um on the pin edge and 10 um on the other edges holds cells
away from the macro, as placement blockages with the rows cut.

Pins
----

The transmit and frame ports, ``clk`` and ``rst_n`` are on the west edge; the
ring, ``ring_clk``, ``ring_rst_n`` and the test pins on the south edge.
The DAC pins follow the order of the chapter Interface on the notch's two
inner edges.

Power grid
----------

Metal1 rails run along the rows.
Vertical TopMetal1 straps (2.2 um wide, 75.6 um pitch) carry VDD and VSS over
the whole L and hold the block's supply pins.
Metal5 straps (1.8 um wide, 16.8 um pitch) cross every macro and reach its
Metal4 supply pins (VDD!, VDDARRAY! to VDD, and VSS!).

Feed points
~~~~~~~~~~~

The chip's TopMetal2 grid crosses the block with horizontal straps, VDD at
y = 50.4 + 201.6 k um and VSS at y = 151.2 + 201.6 k um from the block's
origin, and feeds every TopMetal1 strap of the same net where they cross.
These crossings are the feed points from which the static drop is measured;
``scripts/feed_points.py`` reads them off the grid of the layout and writes
them into ``signoff/feed_points.toml`` for the sign-off command.
The specification's limit is 3% of the supply on each rail.
