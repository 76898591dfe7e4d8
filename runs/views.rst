Timing views of the shift mode
==============================

Up to release 1.2 the views held one timing model per corner, written from
the func constraints, so ``scan_in``, ``scan_out``, ``scan_en`` and the reset
pins in test had no usable arcs: ``scan_out[0]`` had no timing group, and
``scan_en`` none.
The models were only checked for their pin names.

Models
------

The model writer puts one mode at one corner into a library, so release 1.3
writes a model per mode and corner.
The func models keep their names (``uacr_<corner>.lib``) and the shift
models are ``uacr_shift_<corner>.lib``, each in a session with only its
corner's libraries.
A trial with a small two-mode cell showed that Liberty's ``mode_definition``
is honoured by the timer when ``test_mode`` is a case constant, but the
writer does not make such a cell, and a chip session that leaves
``test_mode`` free would time both modes' arcs at once.
A second trial read the func and shift models of one corner into one
session: the timer linked ``uacr`` from the first library and took only
delays from the second, so ``scan_out[0]`` had no path in the shift scene.
The integration chapter therefore says that a chip session times one mode.

``make views`` on the release 1.3 layout (``build/uacr/views/check.log``)::

    views: uacr_slow_1p08V_125C model, 270 pins, 11 without an arc (scan_en, scan_out[0], ..., scan_out[8], test_mode)
    views: uacr_shift_slow_1p08V_125C model, 270 pins, 1 without an arc (test_mode)

Model check
-----------

Each model is now compared with the block that it was written from
(``flow/check_model.tcl``, ``scripts/compare_model.py``).
The routed netlist with the corner's SPEF, and a wrapper holding one
instance of the model, are timed in two sessions with the same port
constraints: the mode's clocks, case analysis, loads and derates, an input
or output delay of 0 on every port against one clock at a time, and ideal
and 0.25 ns edges at the ports.
Every port's worst setup, hold, clock-to-output and input-to-output slack
must agree within 10 ps, and a figure that only one side has fails.

The first trial, on the release 1.2 layout, left the derates out of the
model's session, on the expectation that the model holds them.
Every output then differed by 42 to 147 ps at the slow func corner while the
inputs agreed within 1 ps: the writer folds the derates into the setup and
hold checks only, and its delay arcs are nominal.
With the derates in both sessions the release 1.3 models agree within
4.3 ps (``build/uacr/views/model_check/<model>.txt``)::

    uacr_slow_1p08V_125C: PASS, 1020 figures of 255 ports, 0 failing, worst -0.9 ps (dac_data[39] max_out on clk at 0.000 ns), tolerance 10.0 ps, 2 ports left out
    uacr_shift_slow_1p08V_125C: PASS, 1080 figures of 267 ports, 0 failing, worst -4.3 ps (scan_en max_through on clk at 0.000 ns), tolerance 10.0 ps, 0 ports left out
    uacr_shift_fast_1p32V_m40C: PASS, 1080 figures of 267 ports, 0 failing, worst -1.5 ps (scan_out[4] max_out on clk at 0.000 ns), tolerance 10.0 ps, 0 ports left out

The ports left out in the func models are ``rst_n`` and ``ring_rst_n``,
whose bounds are ``set_max_delay -to`` exceptions that the writer leaves out.

``make model-faults`` shows the check failing on three damaged models::

    caught: scan_en_hold
    scan_en_hold: scan_en hold on ring_clk at 0.000 ns: no arc in the model
    caught: scan_out_slower
    scan_out_slower: FAIL, 1080 figures of 267 ports, 8 failing, worst -60.9 ps (scan_en max_through on clk at 0.250 ns), tolerance 10.0 ps, 0 ports left out
    caught: no_derates
    no_derates: FAIL, 1080 figures of 267 ports, 600 failing, worst +102.9 ps (scan_en max_through on clk at 0.250 ns), tolerance 10.0 ps, 0 ports left out

These are the slow shift model without the hold group of ``scan_en`` on
``ring_clk``, the same with every table of ``scan_out[0]`` 1% slower, and
the fast shift model timed without the derates, which move clock-to-output
by 17.9 ps at least.

Figures for the chapter
-----------------------

``make views`` also writes ``build/uacr/views/figures.txt``: each func
model's clock insertion (its clock tree path tables at the transition that a
port-driven clock gives) and the DAC clock-to-output from the rising clock
edge.
On the release 1.2 models it gives the figures of the release 1.2 chapter
(``clk`` 1.299 to 1.834 ns and DAC 2.517 to 2.893 ns at the slow corner),
and it fails on a model without a clock pin or its tables.

Not checked
-----------

The check compares each port's worst figure over rise and fall at a load of
10 fF, so an error on the less critical edge, or at another load, would not
show.
``make handoff`` with the new models ran in the release run only.
