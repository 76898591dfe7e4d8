Runs
====

One row for each run that decided something.
Slack is at the slow corner (1.08 V, 125 C) in the func mode, with 5% OCV and
240 ps of setup uncertainty, and hold at the same corner unless the row says
otherwise.
Clocks are ideal until the clock tree is built.
Area is the standard-cell area without the macros (1.355 mm2).
Each record named in the last column gives the paths, the diagnosis and the
fix.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 8 8 8 12 6 8 14

   * - run
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - first synthesis
     - 2d90c3d
     - synthesis
     - -1.26
     - -357
     -
     -
     -
     - 1.33
     - ``synthesis.rst``
   * - first placement
     - 2d90c3d
     - detailed placement
     - -3.35
     - -127.2
     - -0.57
     - 5% of the die, 25,784 edges
     -
     - 1.44
     - ``placement.rst``
   * - second netlist, unit resets and split combiner
     - 0b74ac0
     - detailed route
     - +0.175
     - 0
     - +0.054 (fast)
     - 98 tracks on 82 edges, reserve only
     - 0
     - 1.65 (routed, no fill)
     - ``layout.rst``
   * - 62% outline, port buffers and ECO
     - 0b74ac0
     - ECO on the routed layout
     - +0.064 (sign-off +0.105)
     - 0
     - +0.093 (sign-off +0.090)
     - 550 tracks on 421 edges, reserve only
     - 0
     - 1.65
     - ``outline.rst``, ``eco.rst``
   * - first whole sign-off
     - 0b74ac0
     - sign-off, FAIL on DRC
     - +0.105
     - 0
     - +0.090
     -
     - 2 (M1.e, sign-off DRC)
     - 1.65
     - ``eco.rst``, ``signoff.rst``
   * - Metal1 kept off the macros, whole sign-off
     - 0b74ac0
     - sign-off, PASS
     - +0.367
     - 0
     - +0.092
     - reserve only
     - 0
     - 1.65
     - ``signoff.rst`` (earlier version, in the history)
   * - DAC registers placed at their pins, ECO setup margin 0.02
     - de6dd1d
     - ECO on the routed layout
     - +0.022 (flow)
     - 0
     - +0.091 (fast)
     - 515 tracks on 415 edges, reserve only
     - 0
     - 1.64
     - ``dac.rst``
   * - the same netlist without the DAC register step, margin 0.10
     - de6dd1d
     - ECO on the routed layout
     - +0.106 (flow)
     - 0
     - +0.092 (fast)
     - 259 tracks on 205 edges, reserve only
     - 0
     - 1.64
     - ``dac.rst``
   * - DAC registers at their pins, margin 0.10, 8 threads
     - de6dd1d
     - sign-off, PASS (30 checks, faults applicable)
     - +0.120 (flow), +0.177 (sign-off)
     - 0
     - +0.091 (flow), +0.088 (sign-off)
     - 515 tracks on 415 edges, reserve only
     - 0
     - 1.64
     - ``dac.rst``, ``signoff.rst``
   * - the kit's extra DRC rules on that layout
     - de6dd1d
     - DRC, PASS
     -
     -
     -
     -
     - 0 (862 rules)
     -
     - ``extra_drc.rst``
   * - release 1.0: ``make signoff`` in a fresh clone, 8 threads
     - de6dd1d
     - sign-off with the release bars, PASS (31 checks, faults 9 of 9,
       record 17 of 17)
     - +0.120 (flow), +0.177 (sign-off)
     - 0
     - +0.091 (flow), +0.088 (sign-off)
     - 515 tracks on 415 edges, reserve only
     - 0, and 0 with the extra rules
     - 1.64
     - ``signoff.rst``, ``extra_drc.rst``
   * - spare groups and decap cells, first layout
     - de6dd1d
     - ECO on the routed layout; spare report and clock report FAIL
     - +0.122 (flow)
     - 0
     - +0.092 (fast)
     -
     - 0
     -
     - ``spares.rst``
   * - macro clock buffers moved to other tree nets by the ECO
     - de6dd1d
     - ECO; clock report FAIL (lead 0.406 to 0.566 ns)
     - +0.145 (flow)
     - 0
     - +0.094 (fast)
     -
     - 0
     -
     - ``spares.rst``
   * - macro clock buffers sized by the ECO
     - de6dd1d
     - ECO; spare report FAIL (7 registers up to 191 um)
     - +0.123 (flow)
     - 0
     - +0.087 (fast)
     -
     - 0
     -
     - ``spares.rst``
   * - spare groups added after legalization
     - de6dd1d
     - ECO; clock report FAIL (lead up to 0.516 ns)
     - +0.071 (flow)
     - 0
     - +0.089 (fast)
     -
     - 0
     -
     - ``spares.rst``
   * - delay cell among the macro clock choices, 8 threads
     - de6dd1d
     - sign-off, PASS (30 checks, faults applicable)
     - +0.071 (flow), +0.131 (sign-off)
     - 0
     - +0.089 (flow), +0.086 (sign-off)
     - 485 tracks on 389 edges, reserve only
     - 0
     - 1.67
     - ``spares.rst``, ``signoff.rst``
   * - the kit's extra DRC rules on the 1.1 layout
     - de6dd1d
     - DRC, PASS
     -
     -
     -
     -
     - 0
     -
     - ``extra_drc.rst``
   * - release 1.1: fresh clone, ``make ci clock-report gds views``, then
       the release sign-off
     - de6dd1d
     - sign-off with the release bars, PASS (31 checks, faults 10 of 10,
       record 17 of 17)
     - +0.071 (flow), +0.131 (sign-off)
     - 0
     - +0.089 (flow), +0.086 (sign-off)
     - 485 tracks on 389 edges, reserve only
     - 0, and 0 with the extra rules
     - 1.67
     - ``signoff.rst``, ``extra_drc.rst``
   * - layout report in the flow gate, in place of the sign-off's layout
       checks in CI, on the 1.1 layout and six damaged copies
     - de6dd1d
     - flow gate, PASS; FAIL on each damaged copy
     - +0.071 (flow)
     - 0
     - +0.089 (fast)
     -
     - 0
     -
     - ``ci.rst``
   * - clock gates on the loader, the lanes and the register file (power
       rows P1 to P4), tree settings of release 1.1 (tree A)
     - 910c4a7
     - ECO; power check 113.23 mW
     - +0.130 (flow)
     - 0
     - +0.091 (fast)
     -
     - 0
     - 1.64
     - ``power.rst``
   * - tree B: clusters within 100 um
     - 910c4a7
     - ECO; power check 112.15 mW
     - +0.090 (flow)
     - 0
     - +0.084 (fast)
     - 330 tracks on 278 edges, reserve only
     - 0
     - 1.62
     - ``power.rst``
   * - tree C: B and a 0.25 ns clock slew limit
     - 910c4a7
     - ECO; power check 111.68 mW
     - +0.098 (flow)
     - 0
     - +0.063 (fast)
     - 433 tracks on 359 edges, reserve only
     - 0
     - 1.63
     - ``power.rst``
   * - tree D: C and drive-2 buffers
     - 910c4a7
     - ECO; power check 109.16 mW
     - +0.051 (flow)
     - 0
     - +0.091 (fast)
     - 327 tracks on 283 edges, reserve only
     - 0
     - 1.61
     - ``power.rst``
   * - tree E: D with clusters within 150 um, kept
     - 910c4a7
     - ECO; power check 109.02 mW
     - +0.086 (flow)
     - 0
     - +0.084 (fast)
     - 319 tracks on 266 edges, reserve only
     - 0
     - 1.61
     - ``power.rst``
   * - release 1.2 layout, whole sign-off with ``--record``, 8 threads
     - 910c4a7
     - sign-off, PASS (30 checks, faults applicable); power 109.02 mW
     - +0.086 (flow), +0.141 (sign-off)
     - 0
     - +0.084 (flow), +0.083 (sign-off)
     - 319 tracks on 266 edges, reserve only
     - 0
     - 1.61
     - ``power.rst``
   * - release 1.2: ``make signoff`` in a fresh clone, then ``make handoff``
     - 910c4a7
     - sign-off with the release bars, PASS (31 checks, goals 6 of 6,
       faults 10 of 10, record 17 of 17)
     - +0.086 (flow), +0.141 (sign-off)
     - 0
     - +0.084 (flow), +0.083 (sign-off)
     - 319 tracks on 266 edges, reserve only
     - 0
     - 1.61
     - ``signoff.rst``, ``ci.rst``
   * - the kit's extra DRC rules on the 1.2 layout
     - 910c4a7
     - DRC, PASS
     -
     -
     -
     -
     - 0
     -
     - ``extra_drc.rst``
   * - release 1.2 layout with the shift constraints of release 1.3
     - 910c4a7
     - ``make scan-enable-report``; ``scan_en`` hold fails
     - +0.141 (sign-off)
     - 0
     - -0.268 (slow), -0.203 (fast), ``scan_en``
     - 319 tracks on 266 edges, reserve only
     - 0
     - 1.61
     - ``scan_enable.rst``
   * - scan enable tree, cells left to repair (trial, not kept)
     - f9584e6
     - ECO; repair took the tree apart
     - +0.100 (flow)
     - 0
     - +0.062 (flow, fast); ``scan_en`` +0.164 (fast)
     - not kept
     - 0
     -
     - ``scan_enable.rst``
   * - scan enable tree kept from repair
     - f9584e6
     - ECO; partial sign-off, electrical FAIL (three clock nets at fanout 9)
     - +0.148 (flow), +0.221 (sign-off)
     - 0
     - +0.092 (flow), +0.080 (sign-off)
     - not kept
     - 0
     - 1.61
     - ``signoff.rst``, ``scan_enable.rst``
   * - macro clock buffers below the fanout limit
     - f9584e6
     - ECO; sign-off crossings FAIL (reset pins in the shift mode), then
       stopped when the tree changed
     - +0.175 (flow)
     - 0
     - +0.094 (flow, fast)
     - not kept
     - 0
     - 1.61
     - ``signoff.rst``
   * - release 1.3 layout, seven loads to a scan enable leaf, whole
       sign-off with ``--record``, 8 threads
     - f9584e6
     - sign-off, PASS (30 checks); power 109.36 mW
     - +0.157 (flow), +0.207 (sign-off)
     - 0
     - +0.062 (flow), +0.060 (sign-off); ``scan_en`` +0.387 (fast)
     - 180 tracks on 150 edges, reserve only
     - 0
     - 1.62
     - ``signoff.rst``, ``scan_enable.rst``, ``views.rst``
   * - release 1.3: ``make signoff`` in a fresh clone, then ``make handoff``
     - f9584e6
     - sign-off with the release bars, PASS (31 checks, goals 6 of 6,
       faults 10 of 10, record 17 of 17)
     - +0.157 (flow), +0.207 (sign-off)
     - 0
     - +0.062 (flow), +0.060 (sign-off)
     - 180 tracks on 150 edges, reserve only
     - 0
     - 1.62
     - ``signoff.rst``, ``ci.rst``
   * - the kit's extra DRC rules on the 1.3 layout
     - f9584e6
     - DRC, PASS
     -
     -
     -
     -
     - 0
     -
     - ``extra_drc.rst``
   * - ring node unit bench against the rewritten Register ring rules,
       and its two faults
     - f9584e6
     - unit bench, RING PASS (1,421 bytes); both faults fail it
     -
     -
     -
     -
     -
     -
     - ``ring_bench.rst``
   * - release 1.3.1: ``make signoff`` in a fresh clone, then ``make
       handoff``
     - f9584e6
     - sign-off with the release bars, PASS (31 checks, goals 6 of 6,
       faults 12 of 12, record 17 of 17)
     - +0.157 (flow), +0.207 (sign-off)
     - 0
     - +0.062 (flow), +0.060 (sign-off)
     - 180 tracks on 150 edges, reserve only
     - 0
     - 1.62
     - ``signoff.rst``, ``ci.rst``
   * - abstract with pin cut-outs, routed in a test chip, and its two
       faults
     - f9584e6
     - chip-level route of the abstract, ABSTRACT ROUTE PASS (270 nets,
       64 straps); both faults fail it
     -
     -
     -
     -
     - 0
     -
     - ``abstract_route.rst``
   * - LVS netlist of the routed layout against the routed DEF, and its
       two faults
     - f9584e6
     - netlist check, LVS NETLIST PASS (167,820 instances, 689,000 pins);
       both faults fail it
     -
     -
     -
     -
     -
     -
     - ``lvs_netlist.rst``
   * - release 1.3.2: ``make signoff`` in a fresh clone, then ``make
       handoff``
     - f9584e6
     - sign-off with the release bars, PASS (31 checks, goals 6 of 6,
       faults 16 of 16, record 17 of 17)
     - +0.157 (flow), +0.207 (sign-off)
     - 0
     - +0.062 (flow), +0.060 (sign-off)
     - 180 tracks on 150 edges, reserve only
     - 0
     - 1.62
     - ``signoff.rst``, ``ci.rst``
   * - synchronizer first stages at chain ends: the fault on the 769a20e
       build before and after the fix, and the fixed stitcher on its
       global placement
     - f9584e6
     - faults check, 13 of 14 before and 14 of 14 after; chain list
       unchanged
     -
     -
     -
     -
     -
     -
     - ``scan_chain_ends.rst``
   * - release 1.3.3: ``make signoff`` in a fresh clone, then ``make
       handoff``
     - f9584e6
     - sign-off with the release bars, PASS (31 checks, goals 6 of 6,
       faults 17 of 17, record 17 of 17)
     - +0.157 (flow), +0.207 (sign-off)
     - 0
     - +0.062 (flow), +0.060 (sign-off)
     - 180 tracks on 150 edges, reserve only
     - 0
     - 1.62
     - ``signoff.rst``, ``ci.rst``
