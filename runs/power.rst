Power recovery on the sustained workload (release 1.2)
======================================================

Release 1.1 draws 134.25 mW in the sign-off's power check: the routed
netlist with its extracted parasitics at the typical corner, switched by
the bench's ``workload`` run at the signed-off period.
The goal of release 1.2 is 124.0 mW on the same run, with nothing changed at
a port.

Analysis of release 1.1
-----------------------

``scripts/power_table.py`` groups the power check's per-instance rows by
unit and class and lists every register group with its load duty.
Synthesis flattens the logic, so a logic cell goes to the unit whose
registers and macros its forward cone reaches most.
The duty of a register is the share of cycles in which its D differs from
its Q, which is its Q toggles per clock cycle, taken from the check's own
activity.
Each tree buffer's power is shared evenly over the registers below it.
The whole breakdown of release 1.1 is in ``power_1.1.rst``; its parts add
up to 134.254 mW, the check's figure.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - internal mW
     - switching mW
     - total mW
   * - macros
     - 13
     - 47.92
     - 0.18
     - 48.11
   * - registers
     - 12,254
     - 45.29
     - 2.78
     - 48.07
   * - clock tree buffers
     - 2,755
     - 9.17
     - 10.62
     - 19.80
   * - other logic
     - 94,294
     - 5.81
     - 12.33
     - 18.15
   * - clock gates, decap and fill
     - 100,325
     - 0.08
     - 0.02
     - 0.14

The macros draw power only when their enables are high, so their share is
the accesses that the algorithm needs: the four gain memories take 33.45 mW
and the four history memories 12.34 mW.
The registers are where the clock costs power without work.
A register on the free-running clock takes 4.1 to 5.5 uW of internal power
even when its D never changes (a spare flop takes 5.4 uW), and about 2.1 uW
more of tree power, while a register of the same kind behind one of the 32
existing gates takes 1.3 to 2.7 uW.
4,203 of the 12,254 registers (34.3%) were behind a gate.

Register groups that load in few cycles and sit on the free-running clock
(merged over the copies in the four lanes and the four banks):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - duty
     - mW with tree share
   * - loader entries (``u_loader.entry_data``, ``entry_addr``, ``entry_last``)
     - 1,060
     - 0.0016
     - 6.64
   * - lane result registers (``gen_channel[*].result_i``, ``result_q``)
     - 1,312
     - 0.0012
     - 8.67
   * - loader write group (``write_data``, ``write_addr``, ``write_last``)
     - 265
     - 0.0066
     - 1.75
   * - loader input register (``input_data`` and its tags)
     - 77
     - 0.027
     - 0.52
   * - lane frame and fill registers (``frame_data_l``, ``frame_addr_l``, ``fill_addr_l``)
     - 324
     - 0.0066
     - 2.14
   * - lane Farrow registers (``farrow_data_l``, ``farrow_path_l``)
     - 140
     - 0.051
     - 0.98
   * - register file (every group but the mailbox state)
     - 495
     - below 0.004
     - 3.3
   * - gain and history write data in the wrappers (``wdata_q``, ``wr_data_q``)
     - 384
     - 0.0066 and 0.05
     - 2.3
   * - delay bank write data and capture (``wdata_q``, ``rdata``)
     - 256
     - 0.0005 and 0.048
     - 1.78
   * - spare flops
     - 123
     - 0
     - 1.08

The busiest groups (the lanes' products, gain read data and history
samples, duty 0.33 to 0.42) take 13 mW, but a gate on them would open in
every third cycle and save little.

Measures
--------

The saving expected for a gated group is its power now less the mean power
of registers already behind a gate at a similar duty (0.23 uW a register
below a duty of 0.005, 2.4 uW from 0.005 to 0.02), from the summary of
``power_1.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 36

   * - row
     - measure
     - expected
     - decision
   * - P1
     - Loader: a gate on the input register (enable: a transfer), one on
       each entry's address and last flag and one on each of its sixteen
       words (enable: the store into that entry and word), and one on the
       write group (enable: ``dispatch``).
     - 7.9 mW
     - taken
   * - P2
     - Lanes: one gate for the four channels' result registers (enable:
       ``run`` at phase 1).
     - 8.4 mW
     - taken
   * - P3
     - Lanes: a gate on the frame and fill registers (enable: the lane's
       ``frame_write`` or ``fill_write`` input) and one on the Farrow
       registers (enable: the lane's ``farrow_valid`` slot); these loaded
       every cycle and are read only behind their strobe.
     - 2.0 mW
     - taken
   * - P4
     - Register file: gates on the command copy, the response word, the
       configuration registers, the commit fields, the status and limit
       registers and the counters, each on the condition that selects their
       load.
     - 3.2 mW
     - taken
   * - P5
     - Clock tree for the gated design: clusters filled to the fanout limit
       of eight over a wider span, and a clock slew aim at the registers
       set in the constraints, so that fewer and larger leaf clusters need
       fewer buffers and levels.
     - from the tree stage
     - see Clock tree below
   * - P6
     - Memory wrappers: gates on the write data registers of the gain,
       history, bank and tracker memories and on the bank capture registers.
     - 3.3 mW
     - not taken: these registers sit at the macro pins, whose timing rests
       on the early macro clock, and a gate's tree would move their clock;
       P1 to P4 reach the goal without them
   * - P7
     - Spare flops behind a gate whose enable a metal fix ties high.
     - 0.7 mW
     - not taken: a gate in each of the 130 groups, or a shared gate with a
       long enable, and each spare flop would need a second metal change
       to be used; the integration chapter keeps the spare flop on the
       free-running clock
   * - P8
     - Holding operands on idle cycles (the lanes' products in the eight
       cycles without a tap, the delay line's fraction pipe).
     - below 0.5 mW
     - not taken: the lanes are busy in 256 of 264 cycles

Clock tree (P5)
---------------

The gated design first took the tree settings of release 1.1: clusters of
at most eight sinks within 60 um, buffers of drive 4 to 16, and the
library's clock slew at the registers (leaves aimed at 84 ps).
The tree then grew to 3,419 buffers in twelve levels, against 2,755 in
release 1.1, because the registers behind one gate are sparse: the gate
report showed each lane accumulator gate driving 82 registers over a span
of 500 to 870 um through 32 to 39 buffers.
A cluster within 60 um found three sinks of its group on average, and the
84 ps aim kept every leaf short.
Each step below was built from the same netlist through the whole flow,
and its power comes from the sign-off's power check.

.. list-table::
   :header-rows: 1

   * - tree
     - buffers (leaves)
     - levels
     - insertion at the tree stage
     - insertion, routed
     - setup, hold
     - tree mW
     - power mW
   * - A: 60 um, drive 4 to 16, 84 ps aim
     - 3,419 (2,800)
     - 12
     - 1.99 to 2.11 ns
     - 1.95 to 2.30 ns
     - +0.130, +0.091 ns
     - 14.32
     - 113.23
   * - B: clusters within 100 um
     - 2,591 (2,077)
     - 13
     - 1.88 to 2.01 ns
     - 1.85 to 2.16 ns
     - +0.090, +0.084 ns
     - 13.33
     - 112.15
   * - C: B and 0.25 ns clock slew limit (167 ps aim)
     - 2,550 (2,071)
     - 10
     - 1.83 to 1.96 ns
     - 1.78 to 2.08 ns
     - +0.098, +0.063 ns
     - 12.54
     - 111.68
   * - D: C and drive 2 for light leaves
     - 2,599 (2,136)
     - 10
     - 1.83 to 1.97 ns
     - 1.80 to 2.18 ns
     - +0.051, +0.091 ns
     - 10.54
     - 109.16
   * - E: D with clusters within 150 um
     - 2,488 (1,998)
     - 11
     - 1.81 to 1.91 ns
     - 1.70 to 1.97 ns
     - +0.086, +0.084 ns
     - 10.41
     - 109.02

The wider span fills the clusters of a gated group (eight of a lane's 328
result registers lie within about 130 um), and the slower edge lets one
leaf drive them.
In E, 2,009 of the tree buffers are of drive 2 and take 3.2 uW on average,
against 4.3 uW for the 2,031 drive-4 buffers of C, and most of the 2.0 mW
that the tree lost from C to D is this.
E is kept: the constraints set the 0.25 ns limit on the clock path, which
the sign-off's electrical check also holds the layout to, and the flow's
settings give the 150 um span and the buffer list.
The insertion delay stays about 0.1 ns above release 1.1's (1.57 to 1.83
ns), because a gated branch carries the gate's own 0.3 ns and the tree
balances the other branches to it.

Result
------

The whole sign-off of the release 1.2 layout (``signoff run
signoff/uacr.toml --record`` at 8 threads, 54 minutes, on the build of commit
94a61b0) gave SIGNOFF PASS with 30 checks passed and 109.02 mW on
the workload, 25.23 mW (18.8%) below release 1.1 and 14.98 mW below the goal
of 124.0 mW.
Its breakdown is in ``power_1.2.rst``.
The macros draw what they did, and the saving is in the registers (15.39 mW)
and the clock tree (9.39 mW).
Rows P1 to P4 were expected to save 21.5 mW and saved 21.02 mW, measured
on the layout with release 1.1's tree settings (tree A, 113.23 mW), and the
tree of row P5 saved 4.21 mW more.

``uacr_cells.png`` (``make picture`` on the routed DEF) shows where the gated
registers are: SRAM macros light grey, logic dark grey, the 7,876 registers
behind a clock gate green, the 4,385 other registers blue and the 72 clock
gates red.
The registers left on the free-running clock are mostly the lanes' product
and gain pipelines beside the gain memories, which load in every tap cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1 (mW)
     - release 1.2 (mW)
   * - loader
     - 6.16
     - 0.51
   * - register file
     - 2.46
     - 0.07
   * - lanes' accumulators and results (four lanes)
     - 9.85
     - 4.49
   * - lanes' frame, fill and Farrow registers and the rest (four lanes)
     - 4.14
     - 2.15
   * - lanes' multipliers (four lanes)
     - 28.28
     - 27.80
   * - lanes' gain and history wrappers (four lanes)
     - 6.23
     - 6.19
   * - Farrow, tracker, delay line, writer
     - 6.73
     - 6.66
   * - combiners, ring node, sequencer, fill, reset synchronizers
     - 1.71
     - 1.71
   * - clock tree of ``clk``
     - 19.70
     - 10.28
   * - clock tree of ``ring_clk``
     - 0.10
     - 0.13
   * - clock gates
     - 0.09
     - 0.17
   * - spare groups
     - 0.67
     - 0.70
   * - decap and fill
     - 0.04
     - 0.05
   * - macros (gain, history, delay banks, tracker)
     - 48.11
     - 48.11
   * - total
     - 134.25
     - 109.02

The register counts include the spare flops, 123 in release 1.1 and 130 in
release 1.2.
The VSS drop rose, with its worst point now at a tree buffer of the front
end, and stays below a tenth of its limit of 3%.
Synthesis gives 84,665 cells in place of 91,031, because a register behind
its own gate needs no feedback multiplexer, and the routed cell area fell by
62,506 um2 (3.7%), with the routing demand.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power, internal, switching, leakage
     - 134.25, 108.27, 25.92, 0.066 mW
     - 109.02, 87.63, 21.32, 0.069 mW
   * - registers, clock tree buffers, clock gates, macros, other logic
     - 48.07, 19.80, 0.09, 48.11, 18.15 mW
     - 32.68, 10.41, 0.17, 48.11, 17.60 mW
   * - registers behind a clock gate
     - 4,203 of 12,254 (34.3%)
     - 7,876 of 12,261 (64.2%)
   * - clock gates
     - 32
     - 72
   * - clock tree buffers (both clocks)
     - 2,755
     - 2,531
   * - ``clk`` at the registers, routed, slow corner
     - 1.57 to 1.83 ns
     - 1.70 to 1.97 ns
   * - setup slack, sign-off
     - +0.131 ns
     - +0.141 ns
   * - hold slack, sign-off
     - +0.086 ns
     - +0.083 ns
   * - static IR drop, VDD and VSS
     - 0.270% and 0.180%
     - 0.187% and 0.226%
   * - utilization on the L
     - 69.9%
     - 68.5%
   * - instances, with decap and fill
     - 209,641
     - 208,088
   * - cells that the sign-off counts as placed
     - 109,335
     - 102,898
   * - global route over the router's reserve
     - 485 tracks on 389 edges
     - 319 tracks on 266 edges
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - ``make ci``
     - 3,202 s (last CI run of release 1.1)
     - 951 s (``make signoff`` in a fresh clone, ``ci.rst``)
