Integration notes
=================

This chapter is for the chip that instantiates ``uacr``.

Outline and notch
-----------------

The block is an L: a rectangular bounding box whose northeast quarter is left to
the DAC interface and its clock divider.
The LEF view describes the L, and the notch carries no cell, wire or via of
the block on any layer up to TopMetal1.
TopMetal2 is left to the chip over the whole block.
The DAC pins lie on the notch's two inner edges, in the order given in the
chapter Interface, so that the DAC interface placed in the notch reaches them
over short, straight wires.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.2 V nominal (1.08 V at the
slow corner).
Its supply pins are the vertical TopMetal1 straps, and the chip feeds them
from its TopMetal2 grid.
The static drop inside the block is held to 3% of the supply on each rail,
measured from the feed points that the specification gives; the chip's own
drop comes on top.

Clocks and resets
-----------------

``clk`` must be exactly 264 times the DAC sample rate, 126.72 MHz for
480 kS/s.
``ring_clk`` is independent of ``clk``.
The resets are asserted asynchronously and released inside the block, each
through its own synchronizer, so they need no timing relation to the clocks
in functional operation.
After ``rst_n`` rises, ``tx_ready`` and ``frame_ready`` rise at most 600
cycles later, and the host must load the paths and a frame again.

Register ring
-------------

The block is one node of the ring, with the node address ``RING_NODE``
(default 1).
The host waits for the response to each request before it sends the next
one to the block, leaves idle bytes between packets, and sends at least six
idle bytes after a ring reset.

Test
----

In the shift mode ``test_mode`` and ``scan_en`` are high and both clocks run
at 25 MHz.
Chains 0 to 7 are on ``clk`` and chain 8 on ``ring_clk``; their order is
written by the layout flow into ``scan_chains.tsv`` beside the placed
database.
``test_mode`` bypasses both reset synchronizers and the units' reset stages,
so the reset pins act directly.
