LVS netlist
===========

Release 1.3.1 handed over ``uacr.v`` as the block's only netlist.
It is the timing and simulation netlist: it has no supply connections and
leaves out every cell without a signal pin, while the routed layout holds
65,592 decap cells, 39,298 fill cells and 1,338 antenna diodes beside its
logic and 13 SRAMs.
An LVS of the chip against it would find every decap cell and diode of the
block's layout missing and every supply pin open.
The package now also holds ``uacr.cdl``, written from the routed database,
and ``make lvs-netlist`` compares it with the routed DEF before the package
is made.

Netlist
-------

``build/uacr/views/uacr.cdl`` is written by the router's CDL writer in
``flow/write_lvs_netlist.tcl``, which takes the pin order of every master
from the kit's CDL and the net of every pin, supplies included, from the
database.
The LEF classes the decap cells as spacers together with the fill, so the
writer is run with its filler option, and the fill cells, which hold no
devices in the kit's CDL, are removed from the session's copy of the
database first.
The subcircuit's ports are the 270 signal ports in byte order of their
names, then VDD and VSS.
Escaped names lose their backslashes and every ``$`` becomes ``_`` (27,775
names), and an open pin is on a net of its own named ``_unconnected_N``.
Each SRAM's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are on VDD, VDD and VSS.

The cell and SRAM subcircuits are not included, and the file's header names
the kit files under ``PDK_ROOT`` that the LVS deck must read.
Every SRAM file repeats the same 42 helper subcircuits, and KLayout's SPICE
reader stopped at the second copy when two of them were included
(``Redefinition of circuit RSC_IHPSG13_CBUFX4``), so the deck must keep one
copy of each.
With one subcircuit for each master that has the kit's pin list, KLayout
read the netlist as a circuit ``UACR`` of 272 pins, 167,820 subcircuits and
101,705 nets.

.. code-block:: text

   lvs netlist: build/uacr/views/uacr.cdl, 167820 instances, 39298 fill cells left out, 27775 names made legal

Check
-----

``scripts/check_lvs_netlist.py`` reads the DEF as text, not the database
that the writer read.
A wildcard connection of a special net, such as ``( * VDDARRAY! )``, stands
for every component whose master has that pin in the LEF.
For every master it holds the kit's CDL pins against the LEF's, and a
master left out (``sg13g2_fill_*``) must hold no devices.
Every component with devices must appear once in the netlist under its
SPICE name with the same master, and every pin must be on the net of the
DEF, where an open pin of the DEF must be on a net with no other
connection.
Every power and ground pin of the LEF must be on VDD and VSS in the DEF.
The ports must be those of the DEF in the order above, names must be plain
SPICE names and stay distinct when case is folded, and a line that the
check cannot read fails it.

.. code-block:: text

   lvs netlist: build/uacr/views/uacr.cdl against build/uacr/pnr/5_3_eco.def
   lvs netlist: 207118 components in the DEF, 39298 of them left out (sg13g2_fill_*), 167820 instances in the netlist
   lvs netlist: 13 SRAM, 1338 antenna diode, 65592 decap, 84188 logic and clock, 12259 register, 4430 tie
   lvs netlist: 689000 pins compared, 335653 of them supply pins; 272 ports (270 signal ports, then VDD and VSS)
   LVS NETLIST PASS

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step, 4 threads
     - wall time
     - memory
   * - the netlist (``make build/uacr/views/uacr.cdl``)
     - 1.0 s
     - 480 MB
   * - the check (``make lvs-netlist``)
     - 7.7 to 12.5 s
     - 470 MB
   * - the six timing models with their checks, the views check, the
       figures, the netlist and its check
     - 52 s
     -
   * - ``make handoff`` on a built layout, the above included
     - 63 to 78 s
     -

Faults
------

Two faults are planted by the sign-off's faults check, and the check fails
on each.
Neither rebuilds the layout: each build damages the built files in place.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - fault
     - report
   * - ``tests/faults/lvs_decap_left_out.patch``: the writer runs without
       its filler option and drops the decap cells; the build removes one
       (``DECAP_0_0``) from the netlist
     - ``DECAP_0_0 (sg13g2_decap_8) is missing from the netlist``;
       LVS NETLIST FAIL: 1 errors
   * - ``tests/faults/sram_array_supply_open.patch``: the supply grid
       leaves ``VDDARRAY!`` unconnected; the build takes its wildcard off
       VDD in the DEF and gives the pin a net of its own on each of the 13
       SRAMs in the netlist
     - ``gen_lane[0].u_lane.u_gain.u_macro power pin VDDARRAY! is on no net
       in the DEF, not on VDD``, then seven more and ``13 instance and pin
       differences in all``; LVS NETLIST FAIL: 9 errors

The second fault leaves the netlist and the DEF in agreement, so only the
supply rule catches it.
Damage to the netlist alone was caught as a difference: the same 13 SRAM
pins opened (``pin VDDARRAY! is on _unconnected_1408 in the netlist, on VDD
in the DEF``), one decap's VSS moved to VDD, a port removed, two pins of a
buffer swapped, a fill cell added, a resistor card, an escaped name put
back, and two components whose names differ only in case.
These were not kept as faults.

Not checked
-----------

The check compares names and connections with the routed database, not
with the drawn layout.
The sign-off's ``lvs`` check holds the GDS to that same database, pin for
pin of each instance, from its own extraction, so the layout reaches this
netlist through the database.
The netlist itself was not matched with the layout by an extraction: the
kit's KLayout LVS deck was not run on the block's GDS against it.
KLayout's plain SPICE reader also stopped inside the kit's SRAM files, at a
subcircuit call whose master follows a ``/`` on a continuation line
(``Pin count mismatch ... 4 expected, got 5``), so reading them is left to
the chip's deck and was not tried here.
