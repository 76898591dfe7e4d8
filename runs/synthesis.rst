First synthesis and the lane count
==================================

The first synthesis of the full RTL, at LANES = 4, gave 88,952 cells and
12,403 registers (2.68 mm2 with the macros, 1.33 mm2 of cells), with the
layout estimate of the synthesis meeting 7.891 ns.
With scan flops and the repair buffers of placement, the first placement held
93,027 instances, against a plan of about 95,000 placed instances.
Three lanes would take about a quarter of the lane logic away and leave the
block at about 80,000, and five lanes need more tracker words and update
cycles than the plan's memory and period give (see the specification,
Sizes).
LANES therefore stays at 4, with 13 macros.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - lanes, four together
     - 45,177
     - 5,292
   * - Farrow
     - 17,191
     - 1,336
   * - combiner
     - 7,189
     - 1,690
   * - loader
     - 5,535
     - 1,431
   * - tracker and its memory wrapper
     - 2,904
     - 560
   * - register file and ring node
     - 2,682
     - 667
   * - memory wrappers, gain, history and banks
     - 4,300
     - 1,204

The figures per unit come from a synthesis that kept the hierarchy
(85,942 cells in all); the flat synthesis of the flow merges a little across
units.
The worst slack before any repair was -1.26 ns, in the Farrow's 1/6 scaling
stage, which the second RTL version rebalanced inside its two stages.
