Logic at the ports
==================

The interface chapter said that every input except the clocks and resets
enters a register at the block edge through no more than the handshake's
enable logic.
``frame_last`` contradicts it: in ``rtl/uacr_loader.sv`` it reaches the D
inputs of ``frame_ready``, ``pending``, ``word`` and ``write_ptr`` through
the frame checks, the entry pointer add and the occupancy compare.
The behaviour is that of the sky130 part and the 3.5 ns budget is met, so
the RTL stays, and the chapter is corrected from the routed netlist.

Report
------

``make port-report`` (``flow/port_report.tcl``) loads the routed database
with the func constraints, the slow corner's Liberty and its SPEF.
For each port it walks the netlist from the pin through combinational cells,
by their Liberty arcs, until it meets a register, a clock gate, a macro or a
port, and counts the longest chain of logic cells, with inverters and
buffers apart.
It then takes the port's worst setup path, whose endpoint must lie in the
walked cone.
Ports held by case analysis are walked through every arc and marked as not
timed.
It stops on a loop, a missing Liberty cell, an open or undriven net, a port
that reaches nothing, and an untimed port.

On the release 1.3 layout (``build/uacr/ports/groups.tsv``)::

    ports: frame_last   input  logic 10, inverters 1, buffers 1, 18 registers, slack 1.365 ns
    ports: frame_valid  input  logic 11, inverters 3, buffers 2, 20 registers, slack 0.621 ns
    ports: ring_in      input  logic 4, inverters 1, buffers 2, 52 registers, slack 26.887 ns
    ports: tx_valid     input  logic 3, inverters 3, buffers 5, 34 registers, slack 1.248 ns
    ports: tx_data      input  logic 1, inverters 1, buffers 2, 32 registers, slack 2.644 ns
    ports: frame_data   input  logic 0, inverters 0, buffers 2, 64 registers, slack 2.877 ns

The old statement was wrong for more than ``frame_last``.
``frame_valid`` passes more logic (eleven levels) and has the least slack of
any port, ``ring_in`` passes the idle-byte compare, and ``scan_out`` is the
last flop of its chain gated with ``scan_en``, not a register's output.
The chapter Interface, section Logic at the ports, now gives the table for
every port group, and the design review row S3 records the finding.

Faults
------

``make port-faults`` runs the report on damaged inputs (the release 1.3
layout, ``build/uacr/ports/faults``)::

    caught: bypass, frame_valid's row differs
    frame_valid  20  ...  11  0.621
    frame_valid  40  ...  11  -0.426
    caught: loop
    Error: port_report.tcl, 473 frame_last: loop through _123826_/Y (sg13g2_nor3_1)
    caught: open
    Error: port_report.tcl, 473 frame_last reaches no register, macro or port
    caught: liberty
    Error: port_report.tcl, 473 frame_last: _115583_ (sg13g2_xnor2_1) has no Liberty cell, so its arcs are unknown
    caught: untimed
    Error: port_report.tcl, 473 frame_last is not timed

With the loader's ``input_store`` bypassed, ``frame_valid`` reaches the
entry clock gates too, and its slack falls to -0.426 ns.

Not checked
-----------

The report covers the func mode, setup and the slow corner.
It does not walk the shift mode, in which the reset pins reach the clears
through the bypass multiplexers, and it reports no hold.
Some of its stops (a cell input with no arc, a held port with a timed path,
a worst path outside the walked cone) were never seen to fire.
Neither target is part of ``make ci``, so the chapter's figures are those of
the layout named there until the report is run again.
