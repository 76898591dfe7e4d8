Abstract pin cut-outs and chip-level route
==========================================

The abstract of release 1.3.1 blocks every layer from Metal1 to TopMetal1
over both rectangles of the L.
Each of the 270 signal pins (Metal2 on the south edge and the notch's south
edge, Metal3 on the west edge and the notch's west edge) and each of the 64
TopMetal1 supply straps lies under the obstruction of its own layer, and
the view check required exactly that blockage.
A chip router that honours the obstruction cannot reach these pins, and
one that does not honours nothing around them.

Fix
---

Each pin is now cut out of the obstruction on its own layer.
The cut-out is the pin grown by one track pitch or by the widest spacing of
the layer's rules, whichever is larger, and clipped to the die: 0.60 um on
Metal2 and Metal3, 2.28 um on TopMetal1, both read from the technology LEF.
A signal pin touches the outline, so its cut-out runs from the outline to
0.60 um beyond the pin's inner end, and a strap gets a free ring of
2.28 um, in which a TopVia2 from the chip's TopMetal2 can land anywhere
along it.
The other layers stay blocked over the pins, because the chip reaches an
edge pin with a wire on the pin's own layer from outside the outline
(Metal2 is vertical and Metal3 horizontal, as the pins' edges need), and
the block's own Metal4 runs along the west edge over its pins.
The clock ports ``clk`` and ``ring_clk`` are now written with ``USE CLOCK``,
taken from their nets.

The block's router jogs the wire of an edge pin onto the middle track
between two pins 0.84 um apart (west edge) or 0.96 um apart (south edge),
so that on the west edge it runs 0.22 um from the next pin.
A cut-out of one pitch therefore holds another pin's wire at 58 Metal3 and
9 Metal2 pins.
The abstract does not hide that metal: every shape of the block inside the
cut-outs (395 rectangles of 249 pins) is written as a second ``PORT`` of the
pin whose net it carries, and metal of any other net or of an instance
stops the view.

The view check now requires every layer to be blocked over the L except
the cut-outs of the pins' first ports, fails on any obstruction within the
widest spacing of a pin shape on its layer, and fails on a shape of a
further port outside the cut-outs.

Chip-level route
----------------

``make abstract-route`` places the abstract in a die 20 um larger on each
side.
Pins on the west and south edges go to chip pins on the die edge in line
with them, and the 129 DAC pins to ``sg13g2_buf_1`` cells 10 um inside the
notch.
TopMetal2 straps cross the die and a macro grid puts a TopVia2 on each
crossing with the block's straps.
The router's global and detailed routing follow, and the judge fails on a
session that stops, a missing line or report, a router violation, an
unrouted net, a wiring fault, a message other than the expected ones, a
strap without a TopVia2, and on any chip wire or via within the layer's
least spacing of the block's obstruction.
The route took 0.7 s at 4 threads, and 4.7 s with the abstract built
first.

.. code-block:: text

   abstract: 334 pin cut-outs, margins Metal2 0.6 um, Metal3 0.6 um, TopMetal1 2.28 um
   abstract route: 270 nets, west 103 south 38 east 0 north 0 notch_north 65 notch_east 64
   abstract route: every net routed, 64 supply straps with a TopVia2, no router violation, no wire within spacing of the obstruction
   ABSTRACT ROUTE PASS

The router reaches every pin of the released abstract through the
blockage, with no violation and no unreached pin.
OpenROAD's own detailed router, run by hand on the same chip, did the same
after ``global_route -allow_congestion`` (its global router stops with
GRT-0116 on both abstracts without it, which was not followed further).
The released abstract fails only on the judge's clearance rule:

.. code-block:: text

   abstract route: 272 nets within spacing of the block's obstruction (clk, dac_data[0], dac_data[100], ...)
   [WARNING GRT-9016] 65 gcell edges exceed the adjusted capacity by 65 tracks, ...
   ABSTRACT ROUTE FAIL

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - result
     - release 1.3.1 abstract
     - new abstract
   * - obstruction rectangles on Metal2, Metal3, TopMetal1
     - 2, 2, 2
     - 176, 99, 194
   * - view check
     - fails, 366 obstruction and pin pairs within spacing
     - passes
   * - nets routed, router violations, wiring faults
     - 270, 0, 0
     - 270, 0, 0
   * - nets within spacing of the obstruction
     - 272 (every signal net, VDD and VSS)
     - 0
   * - wire off the tracks
     - 13.8 %
     - 0.6 %
   * - ``make abstract-route``
     - FAIL
     - PASS

Faults
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - abstract
     - first lines of the failure
   * - ``tests/faults/abstract_pins_blocked.patch``: the cut-outs are
       taken out of the overlap outline only
     - ``272 nets within spacing of the block's obstruction``;
       ABSTRACT ROUTE FAIL (passes without the patch)
   * - ``tests/faults/abstract_notch_blocked.patch``: the blockage of
       every layer, Metal1 to TopMetal1, is left over the notch
     - ``[ERROR GRT-0116] Global routing finished with congestion``,
       ``the router's session ended with status 1``; ABSTRACT ROUTE FAIL
       (passes without the patch)
   * - a blockage on every layer in the notch in front of ``dac_data[0]``
     - ``3 router violations``, ``violation type: Short``,
       ``DRT-9910``; ABSTRACT ROUTE FAIL
   * - TopMetal1 blocked over the straps
     - ``2 nets within spacing of the block's obstruction (VDD, VSS)``;
       ABSTRACT ROUTE FAIL
   * - one Metal2 obstruction rectangle left out
     - view check: ``Metal2 is open outside the pin cut-outs``

The first two are faults of the sign-off configuration, which plants each
in a copy of the project; the last three abstracts were edited by hand and
not kept.
The router itself fails only on the second fault and on the blockage in
front of ``dac_data[0]``: on an abstract that blocks its pins, as release
1.3.1's did, it routes every pin, and the test fails on the judge's
clearance rule alone.

Not checked
-----------

The view check was run by hand in OpenROAD on the new abstract with the
release build's netlist and timing models, and ``make views`` was not run
again.
A via onto a pin from the layer above is not offered, and the chip's
wires were not checked for minimum area or antenna at the pins.
The margin reads the layer's plain and parallel-run spacing only, which is
all the kit's technology LEF gives.
A second port's shapes end on the obstruction where the block's wire runs
on under it, so a chip wire that lands on such a shape next to the
obstruction rests on the router's spacing to it.
