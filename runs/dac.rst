DAC registers at their pins
===========================

The plan puts the registers that drive ``dac_data`` and ``dac_strobe`` at
their pins on the notch's inner edges, so that the DAC interface sees a
clock-to-output that does not depend on the block's internal routes.
In the signed-off layout of commit 59d7977 they were members of the two
combiner regions and global placement put them anywhere in those regions:

.. code-block:: text

   dac registers: 129, distance to pin (Manhattan) median 278.5 um, max 571.5 um, limit 50.0 um
   clock-to-output slow: late 2.542 to 3.558 ns (spread 1.015), early 2.268 to 3.005 ns (spread 0.737)
   clock-to-output fast: late 1.050 to 1.379 ns (spread 0.329), early 0.940 to 1.172 ns (spread 0.231)
   dac registers: FAIL, 120 beyond 50.0 um

Their port buffers sat at the pins, so the 2.8 ns output budget was met, but
the longest output wire ran 570 um back into the region.

Fix
---

A floorplan step (``flow/dac_front.tcl``) finds each register as the driver
of its DAC port, takes the rows of its own combiner region that lie within
36 um of the notch edge, and puts the register at the free place nearest its
pin, nearest pin first, leaving 4.32 um beside each for its port buffer.
On the west edge the rows' last 4.32 um are kept for the buffers.
The registers stay FIRM through global placement, like the memory wrapper
registers, and are then legalized with the rest.
``make dac-registers`` measures the result: ``flow/dac_report.tcl`` writes
each register's place and its pin's, and the clock-to-output (the arrival at
the port, clock insertion included) at the slow and the fast corner, one
corner in each session with that corner's extracted wires, and
``scripts/dac_registers.py`` fails when a register lies more than 50 um from
its pin.
It runs in ``make ci``.

Result
------

Layout of the resynchronizing ring node at eight threads (the release
layout, built by ``make eco``):

.. code-block:: text

   dac registers: 129, distance to pin (Manhattan) median 23.4 um, max 36.7 um, limit 50.0 um
   clock-to-output slow: late 2.312 to 2.680 ns (spread 0.367), early 2.059 to 2.349 ns (spread 0.289)
   clock-to-output fast: late 0.958 to 1.070 ns (spread 0.112), early 0.854 to 0.940 ns (spread 0.086)
   dac registers: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - before (59d7977)
     - after
   * - distance to pin, median and max
     - 278.5 um, 571.5 um
     - 23.4 um, 36.7 um
   * - clock-to-output, slow corner, late
     - 2.542 to 3.558 ns
     - 2.312 to 2.680 ns
   * - clock-to-output spread, slow corner
     - 1.015 ns
     - 0.367 ns
   * - clock-to-output, fast corner, early
     - 0.940 to 1.172 ns
     - 0.854 to 0.940 ns
   * - clock-to-output spread, fast corner
     - 0.329 ns
     - 0.112 ns

What is left of the spread is the clock tree's arrival at the 129 registers
and the different lengths of the output wires.

Cost
----

The same netlist and settings were laid out once more without the step, in
a scratch folder, to separate its cost from that of the netlist change:

.. list-table::
   :header-rows: 1

   * - flow figure (slow corner, capacitance x 1.12)
     - without the step
     - with it
   * - setup WNS after the ECO stage
     - +0.106 ns
     - +0.120 ns
   * - hold, fast corner
     - +0.092 ns
     - +0.091 ns
   * - global route over the reserve
     - 259 tracks on 205 edges
     - 515 tracks on 415 edges
   * - detailed route violations
     - 0
     - 0

The core's slack is unchanged.
The step doubles the global route's use of the router's reserve, mostly in
the northwest combiner region beside the notch's west edge, where 64
registers now take the east end of one row each; no edge is over its
physical capacity and detailed routing is clean, so the layout with the
registers at their pins is kept.
