Scan enable
===========

Up to release 1.2, ``scan_en`` was a case constant in both modes (1 in the
shift constraints, 0 in the func constraints), so no path from it was timed.
Release 1.3 gives it an input delay of 0 to 10 ns on ``clk`` and, with
``-add_delay``, on ``ring_clk`` in the shift mode (commit e0ce4c4), and keeps
it at 0 in the func mode.
``make scan-enable-report`` (``flow/scan_enable_report.tcl``) times it in
the shift mode on a routed layout, one corner to a session: the worst setup
and hold slack from each clock's budget to each clock's loads for a rising
and a falling ``scan_en``, then its buffer tree.
It stops with an error when ``scan_en`` has no timed path.

Before
------

On the release 1.2 layout with the release 1.2 constraints the report
stops, because the case constant leaves nothing to time::

    Error: scan_enable_report.tcl, 56 scan enable: no timed path from scan_en at the slow corner

The same layout with the new shift constraints fails hold wherever
``scan_en`` changes at the ``ring_clk`` budget and reaches ``clk``
registers.
The ``ring_clk`` registers see their edge about 0.45 ns after the pin at the
slow corner and the ``clk`` registers about 1.8 to 2.0 ns after it, so the
launch for the ``ring_clk`` budget lies well before the capture edge at the
``clk`` registers::

    slow    hold   ring_clk  clk       fall  -0.268    u_farrow.gen_part[1].b0_8[3]$_DFFE_PP_/SCE
    fast    hold   ring_clk  clk       fall  -0.203    u_farrow.gen_part[1].b0_8[3]$_DFFE_PP_/SCE

Repair had buffered ``scan_en`` in the func mode, where it is constant, as
chains of ``max_cap`` buffers, and later repair stages had put inverter
pairs into it: 2,276 buffers and inverters that tap the 12,212 loads along
their length, up to 8.94 ns from the pin at the slow corner, with the first
loads 0.40 ns after the pin at the fast corner and a slew of up to 1.297 ns
at the slow corner.

Fix
---

``flow/scan_enable_tree.tcl`` builds a tree after the port buffers, in the
detailed placement stage (commit 8c92ca7).
Its loads are split by the clock of their register: 12,029 on ``clk``
(11,949 scan selects, 72 clock gates and eight ``scan_out`` gates) and 183
on ``ring_clk``.
Each branch groups its loads by eight across the longer side of their box,
drives each group from a buffer at its centre, and groups the buffers the
same way up to one top buffer (seven loads to a leaf in release 1.3, below).
An ``sg13g2_dlygate4sd3_1`` sits between the port buffer and the ``clk``
branch.
The cells are dont_touch, because in a first trial without it the repair
after the clock tree, in the func mode, took the tree apart and rebuilt
``scan_en`` from a rebuffer and two inverters.
The nets stay open to repair.
The layout of commit 8c92ca7 met every ``scan_en`` hold, by 0.406 ns at the
fast corner.
The release 1.3 layout gives each leaf seven loads instead of eight (commit
4726865), so that a metal fix can hang a spare flop's scan enable on any
leaf.
The chapter Clocks, resets and timing, section Scan enable, gives the
derivation.

After
-----

On the release 1.3 layout (``build/uacr/scan_enable/slow.log`` and
``fast.log``)::

    scan enable: slow hold from ring_clk to clk, fall: 1.093 ns at u_combiner_se.gen_channel[0].gen_part[1].arrival[33]$_DFF_P_/SCE
    scan enable: fast hold from ring_clk to clk, fall: 0.387 ns at u_combiner_nw.gen_pair[1].gen_part[0].departure[23]$_DFF_P_/SCE
    scan enable: fast hold from ring_clk to ring_clk, fall: 0.387 ns at u_ring_node.mb_wdata[6]$_DFFE_PP_/SCE
    scan enable: slow insertion at the 12029 loads of the clk branch from 2.523 to 4.143 ns
    scan enable: fast insertion at the 12029 loads of the clk branch from 1.002 to 1.615 ns

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - 1.2 layout, new constraints
     - release 1.3
   * - worst ``scan_en`` setup slack, slow
     - untimed
     - +9.973 ns
     - +13.994 ns
   * - worst ``scan_en`` setup slack, fast
     - untimed
     - +15.696 ns
     - +17.600 ns
   * - worst ``scan_en`` hold slack, slow
     - untimed
     - -0.268 ns
     - +1.093 ns
   * - worst ``scan_en`` hold slack, fast
     - untimed
     - -0.203 ns
     - +0.387 ns
   * - buffers, inverters and delay cells on ``scan_en``
     - 
     - 2,276
     - 2,003
   * - insertion at the loads, slow
     - 
     - 1.06 to 8.94 ns
     - 1.13 to 4.14 ns
   * - largest slew at a load, slow
     - 
     - 1.297 ns
     - 0.939 ns

The setup slack is worst at ``scan_out``, whose output delay of 10 ns sits
after the gate with ``scan_en``.
The largest slew lies well under the kit's limit of 2.51 ns.

Also seen
---------

The first layout with the tree left three clock tree nets at a fanout of
nine, which the sign-off's electrical check failed: the step that hangs
each macro's clock buffer on a tree net did not count that net's loads.
It now takes only a net below the fanout limit (commit 9a31104).

Not checked
-----------

The report times ``scan_en`` at the slow and fast corners only; the
sign-off's timing check covers the typical corner too.
The shift mode's clock-domain crossings were not searched with ``scan_en``
free.
