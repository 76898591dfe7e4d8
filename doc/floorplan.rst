Floorplan
=========

The outline is an L: a bounding box of width W and height H whose northeast
quarter (the notch) is held by the DAC interface and its clock divider.
The notch is blocked for placement and for every layer that the block uses,
Metal1 to TopMetal1.
TopMetal2 is left to the chip.

Size
----

Utilization is the standard-cell area plus the macro area over the area of
the L, 3/4 x W x H, and is 62% at the synthesis that fixes the outline.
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

With A_c of standard cells, the box has W x H = (A_c + 1.355 mm2) / 0.62 /
0.75, and it is 1.06 times as wide as it is tall.
The strips beside the arms' macros carry the vertical routes, and the macros
take a fixed part of each arm's width, so a wider box widens the strips; at
1.10 the southwest quarter became too short for the channel between the upper
banks, and a square box routed with 0.09 ns of setup slack against 0.42 ns
and three times the global-route overflow.
Half of H is a multiple of the rows (3.78 um, nine 0.42 um tracks) and half of
W a multiple of the 0.48 um tracks, so that rows and tracks meet the inner
corner, and W is rounded down, so the utilization is never below 62%.
With the netlist of commit 0b74ac0 (1.333 mm2 of cells) the box is
2,473.92 x 2,336.04 um and the utilization 62.0%.
``flow/die_size.tcl`` computes W and H from the netlist until the outline is
frozen, and ``DIE_SIZE`` (width and height) fixes it after that.

Placement of the units
----------------------

The floorplan follows the data flow: samples enter on the west edge, pass
through the front end in the southwest quarter, and fan out to the lanes in
the two arms, whose results meet at the inner corner beside the DAC pins.

* Southwest quarter, the front end.
  The four delay-line banks form a 2 x 2 cluster, the lower pair mirrored
  (pins up) and the upper pair in R0 (pins down), facing a shared band in
  which the bank addressing, the capture registers and the Farrow sit.
  The banks of a pair stand 60 um apart beyond their keep-outs, a channel for
  the logic under the lower pair.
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
  Each lane has a placement region over its own half of the arm that takes
  its registers and the logic in front of them, so its six multipliers stay
  next to its two macros.
  Lane 1 gives the corner of its half to the combiner and takes the top of
  lane 0's strip instead, so that both lanes of the southeast arm have the
  same density.
  Lane 2 keeps its strip whole, because that strip is the only way up past
  the macros on the west edge for the routes from the front end and from
  lane 3.
* Inner corner: the two combiner parts, each with its DAC registers, in
  regions beside their DAC pins.
  ``u_combiner_se`` lies along the notch's south edge at the top of the
  southeast arm's strip.
  ``u_combiner_nw`` lies along the notch's west edge at the foot of the
  northwest arm's strip and reaches down into the southwest quarter, beside
  the bank cluster, for the rest of its area.
  The pair sums therefore cross the corner between two neighbouring regions.
* DAC registers: the 129 registers that drive ``dac_data`` and
  ``dac_strobe`` are placed before global placement in the rows of their
  combiner region within 36 um of their notch edge, each at the free place
  nearest its pin, with 4.32 um left beside it for the port buffer.
  They end a median 23 um and at most 37 um from their pins
  (``runs/dac.rst``), so that the
  clock-to-output seen by the DAC interface does not depend on the block's
  internal routes.
* Memory wrappers: the input and capture registers of every wrapper are
  placed, before global placement, in the six rows in front of their
  macro's pin edge, each at the pin that it drives or reads.

The regions guide global placement only.
From the clock tree on, the buffers of the tree and of the repairs belong to
no unit, so the regions are removed before the tree is built.

Macros are placed by ``flow/floorplan.tcl``, which finds each one by its
instance path, in R0 or MX only, on the manufacturing grid.
A keep-out of 30 um on the pin edge and 10 um on the other edges holds cells
away from the macro, as placement blockages with the rows cut.
The core stops 30.24 um short of the west and east die edges, so the macros
against the outer edges leave a routing channel there.
Towards the notch the rows stop 10.08 um and 7.56 um short.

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
Horizontal Metal5 straps (1.8 um wide, 30.24 um pitch) cross the core, and
Metal5 straps (1.8 um wide, 16.8 um pitch) cross every macro and reach its
Metal4 supply pins (VDD!, VDDARRAY! to VDD, and VSS!).
Because the rails run parallel to Metal5, they reach it through Metal4 straps
1 um wide under the TopMetal1 straps, where the rails' via stacks stand.

Spare cells
-----------

Once the chip's base layers are made, a logic fix can only rewire metal, so
the rows hold groups of spare gates that such a fix can connect.
The mix follows what a late fix needs in each unit:

.. list-table::
   :header-rows: 1

   * - unit
     - typical late fix
     - cells it takes
   * - lanes and combiner
     - an operand or sign select, a rounding or saturation bit
     - XOR, 2:1 mux, and-or-invert, inverter
   * - Farrow, delay line and tracker
     - a bank-rotation or limit condition, an address qualifier
     - NAND, NOR, and-or-invert, inverter
   * - sequencer, loader, writer, register file, ring node
     - a qualified enable, a sticky status bit, one more register stage
     - NAND, NOR, reset flop, buffer

Every group therefore holds the same cells, so that any fix finds all of them
at one place:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
   * - inverter
     - sg13g2_inv_1
     - 2
   * - two-input NAND
     - sg13g2_nand2_1
     - 2
   * - two-input NOR
     - sg13g2_nor2_1
     - 2
   * - and-or-invert
     - sg13g2_a21oi_1
     - 1
   * - 2:1 mux
     - sg13g2_mux2_1
     - 1
   * - XOR
     - sg13g2_xor2_1
     - 1
   * - buffer
     - sg13g2_buf_2
     - 1
   * - reset flop
     - sg13g2_sdfrbpq_1
     - 1
   * - tie cells
     - sg13g2_tielo, sg13g2_tiehi
     - 3, 1

With its tie cells a group takes 183.3 um2.
The inputs are tied low, and the flop's RESET_B high, through the group's own
tie cells (at most eight pins each, the kit's fanout limit), and the outputs
are left open.
The gates and tie cells are marked dont_touch, so that no repair or ECO step
sizes, removes or reuses them.

Each register should lie within 150 um of a complete group, which keeps the
wires of a metal fix as short as an ordinary local route.
``flow/spare_cells.tcl`` plans the groups after global placement.
A region's base count is 1% of its cell area divided by the group's area.
Its groups start spread out over the region's registers and move to the
centres of the registers nearest to them, and each group is put on the
register nearest its centre, which never lies on a macro.
Groups are then added at the registers still further than 140 um from every
group, and after legalization once more wherever a register is out of reach,
because the legalizer moved some groups by up to 185 um from their points.

.. list-table::
   :header-rows: 1

   * - region
     - share of cell area
     - base groups
     - for reach, planned
     - for reach, after legalization
     - groups
   * - front end
     - 34.3%
     - 27
     - 26
     - 1
     - 54
   * - lane 0
     - 13.5%
     - 11
     - 2
     - 0
     - 13
   * - lane 1
     - 13.4%
     - 11
     - 3
     - 2
     - 16
   * - lane 2
     - 13.4%
     - 11
     - 2
     - 3
     - 16
   * - lane 3
     - 13.4%
     - 11
     - 4
     - 3
     - 18
   * - combiner, southeast
     - 6.1%
     - 5
     - 0
     - 0
     - 5
   * - combiner, northwest
     - 6.1%
     - 5
     - 1
     - 0
     - 6
   * - total
     -
     - 81
     - 38
     - 9
     - 128

The 128 groups of the release 1.3 layout hold 1,920 cells and 23,462 um2,
1.45% of the standard-cell area, which the reach sets more than the base
count.
Every register lies within 136.4 um of a complete group (median 68.0 um).
Release 1.2 had 130 groups (81 base, 49 for reach) and release 1.1 had 123
(83 base, 40 for reach); each new placement moves the registers and so the
groups that reach needs.
The front end needs the most groups for reach, because its registers are
spread from the west ports to the ring node at the south edge and around the
bank cluster.
``make spare-report`` reads the routed DEF, reports the groups by region and
cell, and fails on an incomplete or used group, a tie net over eight pins or a
register beyond 150 um.

The spare flop is the design's own scan flop, clocked from ``clk`` like any
other register: it is connected to the clock before the tree is built, so the
tree builder takes it as an ordinary sink.
It joins no scan chain.
A spare holds a constant and drives nothing, so in a chain it would only add
a shift cycle, and the chains are stitched before the spares exist.
A fix that puts a spare flop to use connects its SCD and SCE into the nearest
chain in the same metal change.
A fix in the ring node moves the flop's CLK to a leaf net of the ``ring_clk``
tree.

Decoupling cells
----------------

The kit's decap cells (sg13g2_decap_8 and sg13g2_decap_4) fill the free row
area after the last placement step, ahead of routing, so that the router
keeps its wires clear of their Metal1.
sg13g2_fill_2 and sg13g2_fill_1 close the gaps too narrow for a decap cell.
A decap cell put in after routing breaks the Metal1 spacing (M1.b) next to
the wires that run over its site, so every later step uses fill cells only.
The ECO stage takes the decap cells out with the fill and puts them back on
the sites that its repair did not take, and the router's antenna repair
refills its own gaps with fill cells.

``make spare-report`` gives the decap cells of the routed layout by region
(the placement regions' boxes, the rest counted as front end).
Free row area is the area of the decap and fill cells; antenna diodes are left
out.

.. list-table::
   :header-rows: 1

   * - region
     - decap cells
     - decap area (um2)
     - share of the free row area
   * - front end
     - 21,763
     - 248,680
     - 88.1%
   * - lane 0
     - 7,209
     - 80,407
     - 85.4%
   * - lane 1
     - 7,236
     - 81,360
     - 85.8%
   * - lane 2
     - 6,288
     - 69,923
     - 84.2%
   * - lane 3
     - 13,055
     - 151,227
     - 89.9%
   * - combiner, southeast
     - 5,127
     - 58,912
     - 89.3%
   * - combiner, northwest
     - 4,914
     - 56,114
     - 88.0%
   * - total
     - 65,592
     - 746,622
     - 87.6%

The rest of the free row area is in gaps narrower than a decap cell.
Of the 65,736 decap cells placed before routing, the ECO stage put back
65,592 and left 144 sites to its new and resized cells.
The figures are those of the release 1.3 layout; release 1.2 had 65,652
decap cells and release 1.1 60,882, in 87.5% and 86.7% of the free row area.
