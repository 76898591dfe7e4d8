Layout checks in CI (release 1.1 layout)
========================================

Until release 1.1, ``make ci`` ran the target ``layout-checks``, which calls
the sign-off command's macros, grid and routing checks on the routed,
decap-filled layout.
The last CI run of release 1.1 took 3,202 s, and the routing check alone took
about 38 minutes of it.
CI now leaves ``layout-checks`` out; the target stays for use by hand, and
``make signoff`` still runs the whole sign-off, these three checks included.
In their place the flow gate (``make flow-gate``) reads a layout report that
the router's own commands write on the final database
(``build/uacr/pnr/5_3_eco.odb``) in a session of its own
(``flow/layout_report.tcl``, log in
``build/uacr/pnr/reports/5_3_eco_layout.log``).

The report prints one result line for each of these:

- placement legality, from ``check_placement``,
- the connectivity of each supply net, from ``check_power_grid -net``,
- the instance supply pins that are not on a supply net of their own kind,
- the signal nets with two or more terminals and no wire (unrouted),
- the routed signal nets whose wire does not join all their terminals (open).

A net is taken as joined when shapes of one layer touch, a via joins its
layers, and each terminal touches the wire on a layer of its pin.
The gate fails on a missing, repeated or unparsed result line, on a supply
net of ``SUPPLY_NETS`` (VDD, VSS) without its grid line, and on a report with
no supply pins or no signal nets.
A miss fails unless ``signoff/pending`` lists its key, as for slack and
router violations.

.. list-table::
   :header-rows: 1

   * - miss
     - before: ``make ci``
     - after: ``make ci``
     - pending key
   * - negative slack
     - flow gate, ECO summary line
     - unchanged
     - ``flow-setup``, ``flow-hold``
   * - router violation
     - flow gate, router's last report
     - unchanged
     - ``flow-drc``
   * - illegal macro or cell placement
     - sign-off macros check
     - flow gate, ``check_placement``
     - ``flow-placement``
   * - unconnected supply
     - sign-off grid check
     - flow gate, ``check_power_grid`` for VDD and VSS, and every instance
       supply pin on its net
     - ``flow-grid``
   * - unrouted or open signal net
     - sign-off routing check
     - flow gate, nets without wire and wires that leave a terminal apart
     - ``flow-unrouted``

Failures seen
-------------

Each new check was seen to fail once on a damaged copy of the 1.1 routed
database (RTL de6dd1d, built at 8 threads), made by a few lines of
OpenROAD Tcl in a scratch folder outside the repository and then run through
``flow/layout_report.tcl`` and ``scripts/flow_gate.py``.
Every run exited with 1 at the gate, and the intact database passed.

.. list-table::
   :header-rows: 1

   * - damaged copy
     - line of the gate
   * - SRAM ``gen_lane[0].u_lane.u_history.u_macro`` moved onto
       ``u_gain.u_macro`` of the same lane
     - ``fail: placement illegal, 1 fault (Macro_overlap_failures; DPL-0033)``,
       and ``fail: 337 of 107343 signal nets open``, since the moved pins left
       their wires
   * - flop ``gen_lane[0].u_lane.farrow_data_l[0]$_DFF_P_`` moved 70 nm east,
       off the site grid
     - ``fail: placement illegal, 1 fault (Site_alignment_failures; DPL-0033)``
   * - the same flop's VDD pin taken off VDD
     - ``fail: 1 of 419295 supply pins off their net, such as
       gen_lane\[0\].u_lane.farrow_data_l\[0\]$_DFF_P_/VDD``
   * - the 21 Metal1 vias of the VDD rail at y = 313.74 um removed
     - ``fail: grid VDD unconnected (3 unconnected shape, 875 unconnected
       instance; PSM-0069)``
   * - wire of net ``_003383_`` destroyed (``odb::dbWire_destroy``)
     - ``fail: 1 of 107343 signal nets unrouted, such as _003383_``
   * - wire of net ``_005928_`` replaced by 0.48 um of Metal1 at one of its
       two pins
     - ``fail: 1 of 107343 signal nets open, such as _005928_``
   * - router report with one violation
     - ``fail: 1 router violations``

The gate also stopped on a report without its open line (``no open line``),
without the VSS grid line (``no grid line of supply net VSS``), with an
unrouted count that was not a number (``unparsed line``) and on a missing
report, and it failed on a ``flow-grid`` row in the pending list while the
grid was met.
A ``flow-unrouted`` row let the destroyed wire pass as ``open``.
On the intact database the report printed:

.. code-block:: text

   layout: placement legal
   layout: supply nets VDD VSS
   layout: grid VDD connected
   layout: grid VSS connected
   layout: supply pins off their net 0 of 419295
   layout: unrouted nets 0 of 107343
   layout: open nets 0 of 107343

The damaged copies are not planted by the sign-off's faults check, whose
fault list belongs to the sign-off configuration.

Time
----

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - whole ``make ci``
     - 3,202 s (last CI run of release 1.1)
     - 951 s, the ``make ci`` part of ``make signoff`` in a fresh clone of
       commit 6f3e874 (release 1.2), 8 threads
   * - layout checks in CI
     - about 38 minutes for the routing check alone
     - 9 to 13 s for the layout report, one session at 4 threads
   * - ``make flow-gate`` with the report up to date
     -
     - 1.9 s, mostly the content stamp's sums of the DEF and database

The 951 s ran from 03:55:41 to 04:11:32 by the machine's clock, read
from the time stamps of the ``make signoff`` log, with the kit's extra DRC
rules running beside it on the same machine.
It also holds the rest of release 1.2: a layout with 72 clock gates and a
smaller tree, so it is not a measure of the layout checks alone.
An earlier fresh clone of commit 94a61b0 ran ``.ci/run`` with an empty
``HOME`` while the record sign-off ran beside it, and failed after 1,682 s
on its last step, because the scan fault ``equiv_scan_enable_stuck`` ended
INCONCLUSIVE after 796 s on a lane register; with the fault on
``u_writer.tx_ready`` that step was judged NOT-EQUIVALENT, and the whole
``scan-faults`` target took 217 s (``signoff.rst``, Release 1.2).
A fresh clone of commit a22b077, which changes only documents, runs,
``make picture`` and ``tools/README.rst`` after 6f3e874, then ran
``.ci/run`` with an empty ``HOME``, alone on the machine: ``ci: passed`` in
991 s.
The sign-off's ``eco_without_hold_repair`` fault, which calls ``make
flow-gate`` and so the layout report, was caught in the faults check of the
release 1.2 record run.

Release 1.3
-----------

``make ci`` is unchanged in its targets: the scan enable report, the port
report and the model check run in ``make signoff`` and ``make views``, not in
CI.
In the release run, a fresh clone of commit b2a0875 with an empty
``build/``, the ``make ci`` part of ``make signoff`` ran from 09:59:19 to
10:15:28 by the file times of its clone (about 969 s, 16 minutes), at 8
threads, with the kit's extra DRC rules running beside it on the same
machine from 10:01.
Its routed DEF is the record build's, byte for byte.
A fresh clone of commit 3370b41, which changes only documents, runs and
``scripts/power_table.py`` after b2a0875, then ran ``.ci/run`` with an
empty ``HOME``: ``ci: passed`` after about 17 minutes (12:44 to 13:01).

Release 1.3.1
-------------

``make ci`` gained the ring node's unit bench (``make ring-bench``), which
takes under a second.
In the release run, a fresh clone of commit d141b70 with an empty
``build/``, the ``make ci`` part of ``make signoff`` ran from 16:05:42 to
16:21:15 by the file times of its clone (about 933 s, 16 minutes), at 8
threads, with no other build running on the machine.
``.ci/run`` from a fresh clone of commit 34b1cc3, with an empty ``HOME`` and
an empty ``build/``, printed ``ci: passed`` after 818 s (18:07 to 18:21).
A first attempt with the whole environment cleared stopped in the
floorplan, because the flow's ``FLOW_HOME`` was unset; the CI machine sets
it, as its earlier runs show.

Release 1.3.2
-------------

``make ci`` gained the chip-level route of the abstract (``make
abstract-route``, which writes the abstract first, about 5 s) and the LVS
netlist with its check (``make lvs-netlist``, about 10 s).
In the release run, a fresh clone of commit 9124b18 with an empty
``build/``, the ``make ci`` part of ``make signoff`` ran from 22:23:17 to
about 22:34:25 by the file times of its clone (about 670 s, 11 minutes), at
8 threads, with no other build running on the machine.
``.ci/run`` from a fresh clone of commit f273563, which changes only
documents and run records after 9124b18, with an empty ``HOME`` and an
empty ``build/``, printed ``ci: passed`` after 596 s (23:06:55 to
23:16:51).
The same targets took 818 to 933 s at release 1.3.1 on an earlier
session's machine.

Release 1.3.3
-------------

``make ci`` has the same targets; the stitch stage's first-stage test and
the chain check's count of named first stages add no measurable time.
In the release run, a fresh clone of commit 52d5acc with an empty
``build/``, the ``make ci`` part of ``make signoff`` ran from 10:42:04 to
about 10:53:51 by the file times of its clone (about 707 s), at 8 threads.
``.ci/run`` from a fresh clone of commit 05658b0, which changes only
documents and run records after 52d5acc, with an empty ``HOME`` and an
empty ``build/``, printed ``ci: passed`` after 395 s (14:26:26 to 14:33:01),
with no other build running on the machine.
