Integration
===========

``uacr`` is delivered to the chip as a hard block: an L-shaped layout on IHP
SG13G2 with its own power grid up to TopMetal1, 13 SRAM macros of the kit
inside, and two clocks, ``clk`` and ``ring_clk``.
``make handoff`` builds the package that the chip works from in
``build/handoff``.
It holds the views of the routed layout, the sky130 reference netlist with
its workload result, the DAC pin order, the scan chain order, the supply feed
points and a manifest.
The timing models and constraints of each mode lie in a folder of that
mode, ``func/`` and ``shift/``, and every other file lies at the top of the
package.
The manifest gives each file's sha256 and size, the commit and state of the
checkout, and the verdict and figures of the whole sign-off run that the
files come from.
The target fails if a file is missing or empty, if a file is there that the
manifest does not list, if a timing model differs from the block (section
Model check), if the LVS netlist differs from the routed DEF (section
Netlists), if the abstract's blockage or cut-outs are wrong (section
Placement), if the DAC pins of the routed DEF differ from the chapter
Interface, if the feed points or the reference match were made from other
files, or if the sign-off report is missing or was made on other files than
the package's.

Figures below name the file they were read from.
"Routed layout" means ``build/uacr/pnr/5_3_eco.def`` and its stage log
``5_3_eco.log``, "views" the files of ``build/uacr/views`` made from it, and
"sign-off run" the whole sign-off run on that layout, whose report is
``build/signoff/uacr/report.json``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - file
     - made from
     - leaves out
   * - ``uacr.gds``
     - the routed DEF, with every cell and SRAM taken from the kit's GDS,
       and the boundary shape (189/4) drawn as the L
     - metal fill
   * - ``uacr.lef``
     - abstract of the routed layout, cut back to the L, with an OVERLAP
       outline of the L and Metal1 to TopMetal1 blocked over all of it but
       the pins' cut-outs (section Placement); ``clk`` and ``ring_clk``
       are ``USE CLOCK``
     - everything inside the block except the pins, the supply straps and
       the block's wires that lie in the cut-outs
   * - ``uacr.v``
     - the routed netlist, for timing and gate-level simulation
     - the supplies, and the fill and decap cells (``sg13g2_fill_1``,
       ``_2``, ``_4`` and ``_8``, ``sg13g2_decap_4`` and ``_8``)
   * - ``uacr.cdl``
     - the LVS netlist of the routed layout (section Netlists)
     - the fill cells, which hold no devices, and the kit's subcircuits,
       which the chip's LVS deck reads from the kit
   * - ``func/uacr_func_<corner>.lib``
     - the timing model of the func mode at one corner, written from the
       routed netlist with that corner's SPEF, the kit's cell and SRAM
       Liberty of that corner, propagated clocks and the func constraints
       without the port driver
     - the arcs of ``scan_en``, ``test_mode`` and ``scan_out``, which the
       mode holds constant, and path exceptions with ``-through`` or
       ``-to`` (the reset pins' bounds), so that those arcs may be too tight
   * - ``shift/uacr_shift_<corner>.lib``
     - the timing model of the shift mode at one corner, written in the
       same way from the shift constraints
     - the arcs of ``test_mode``, which the mode holds high
   * - ``uacr_<corner>.spef``
     - one nominal extraction with the platform's rules, its capacitance
       scaled by 1.12 (slow), 1.0 (typical) and 0.88 (fast); these are not
       extractions at RC corners, because the platform's rules hold one
       nominal model only
     - any change of resistance between corners
   * - ``func/uacr_func.sdc``, ``shift/uacr_shift.sdc``
     - the constraints of each mode as applied to the routed layout, read
       back with the same slack
     - the Liberty model as a target, because the port delays refer to a
       register's clock pin inside the block, so they time only the block's
       netlist and SPEF

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - capacitance
   * - ``slow_1p08V_125C``
     - slow, 1.08 V, 125 C
     - slow, 1.08 V, 125 C
     - x 1.12
   * - ``typ_1p20V_25C``
     - typical, 1.2 V, 25 C
     - typical, 1.2 V, 25 C
     - x 1.0
   * - ``fast_1p32V_m40C``
     - fast, 1.32 V, -40 C
     - fast, 1.32 V, -55 C
     - x 0.88

The kit has no SRAM view at -40 C, so the fast models take the SRAMs at
-55 C.

The SRAMs' own views (LEF, Liberty, GDS and functional model) are the kit's
and are not in the package.
The chip reads them from the kit when it runs DRC, LVS or a flat simulation.

The sky130 netlist (``uacr_sky130.v``) is the same RTL with the sky130
technology layer, synthesized and never placed.
``dac_match.tsv`` compares ``dac_data`` of the two netlists, set by set, on
the sustained workload run of the testbench, against the routed IHP netlist
of the package, and ``dac_match.txt`` holds the count of sets and of sets that
are not zero.
On the routed layout all 290 output sets are equal, and 222 of them are not
zero (``dac_match.txt`` of the package).

Netlists
~~~~~~~~

The package holds two netlists of the routed block.
``uacr.v`` is for timing and gate-level simulation.
It has no supply connections and leaves out every cell without a signal
pin.
``uacr.cdl`` is for the chip's LVS.
It holds every cell that contains devices with its VDD and VSS pins,
including the 65,592 decap cells, the 1,338 antenna diodes and the 13 SRAMs,
whose ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are on VDD, VDD and VSS.
Only the fill cells (``sg13g2_fill_*``) are left out, because they hold no
devices.
Its subcircuit ``uacr`` has the 270 signal ports in byte order of their
names, followed by VDD and VSS.
Escaped names lose their backslashes and every ``$`` becomes ``_``, and an
open pin is on a net of its own named ``_unconnected_<n>``.
The cell and SRAM subcircuits are not in the file.
Its header names the kit's CDL files under ``PDK_ROOT`` that the chip's LVS
deck must read, and the deck must keep one copy of the helper subcircuits
that every SRAM file repeats.

``make lvs-netlist`` holds ``uacr.cdl`` to the routed DEF instance for
instance and pin for pin, supplies included, and fails on any difference
(``runs/lvs_netlist.rst``).
The sign-off's ``lvs`` check holds the GDS to the same routed database.

Where the chip treats the block as a black box in LVS, its pins are the
labels of the GDS, on the pin (2) and text (25) datatypes of their layer.
The signal pins are on Metal2 (layer 10, 103 pins on the south edge and the
notch's south edge) and Metal3 (layer 30, 167 pins on the west edge and the
notch's west edge).
VDD and VSS are labelled once each on a TopMetal1 strap (layer 126), and
their 64 straps are the abstract's supply pins.

Timing models
~~~~~~~~~~~~~

Each mode has a model of its own at each corner, and each mode's models
lie in that mode's folder beside its constraints.
A chip session in functional operation links ``func/uacr_func_<corner>.lib``
with ``func/uacr_func.sdc``, and a session of scan shift links
``shift/uacr_shift_<corner>.lib`` with ``shift/uacr_shift.sdc``.
No file name of one folder matches a pattern of corner alone in the other.
Every model describes the cell ``uacr``, and the library inside a func model
keeps the name of its view in ``build/uacr/views``
(``uacr_<corner>``, as in release 1.3.1), which the chip does not need to
link by.
The cell's area is that of the L, 4,334,382 um2: the die area of
5,779,176 um2 less the notch.
The model writer puts one mode at one corner into a library.
Liberty can hold both modes in one cell, under a ``mode_definition`` whose
values select timing groups by a condition on ``test_mode``, but the writer
does not make such a cell.
A merged cell would also time the arcs of both modes together in any chip
session that does not hold ``test_mode`` constant.

A chip session times one mode.
When the func and shift models of one corner are read into one session, the
router's timer links ``uacr`` from the first library and takes only delays
from the second, so the arcs that only the shift model has (those of
``scan_en`` and ``scan_out``) are lost.

The models hold timing only, with no power or leakage groups and no supply
pins.
A chip's power analysis takes the block's figures of the sign-off run
instead (``power`` check of ``report.json``): 109.4 mW on the sustained
workload at the typical corner, of which 10.4 mW is in the clock network and
0.069 mW is leakage, drawn from VDD and returned on VSS.

The setup and hold checks of a model hold the block's derates of 5%.
Its clock-to-output, input-to-output and clock tree arcs are nominal, as a
cell's are, and the chip's session must apply its own derates to them.
Timed without derates, the late clock-to-output times of
``uacr_shift_fast_1p32V_m40C.lib`` come out 18.3 to 91.0 ps shorter than the
block's and the early ones 18.1 to 84.4 ps longer
(``build/uacr/views/model_check/faults/no_derates.tsv``).

Model check
~~~~~~~~~~~

``make views`` checks each model against the block that it was written
from, in two sessions of the router at the model's corner.
One times the routed netlist with that corner's SPEF and propagated clocks,
the other a netlist with one instance of the model.
Both take from the mode's ``uacr_<mode>.sdc`` its clocks, case analysis,
10 fF loads and derates, and nothing else, so there is no clock uncertainty
and no port driver.
Every input has an input delay of 0 and every output an output delay of 0
against one clock at a time, and the clocks are asynchronous to each other,
so that a port is timed against the clock of the registers that it reaches.

The worst slack of each port is taken for each clock and check: setup and
hold at an input, late and early clock-to-output at an output, and the
late and early paths from an input to any output.
Each figure is taken twice, once with ideal edges at the ports, which fall
on the first index of every table, and once with 0.25 ns edges, which fall
between two indexes.
The check fails if a figure of the model differs from the block's by more
than 10 ps, or if one of the two has a figure that the other lacks.
The tolerance is about twice the largest difference found on these models
(4.3 ps, below), and smaller than the least that the derates change any
clock-to-output time (18.1 ps, above).
Ports named in a path exception with ``-to`` or ``-through`` are left out of
the check, and each is printed with its reason, because the writer leaves
such exceptions out.
In the func mode these are ``rst_n`` and ``ring_rst_n``.

.. list-table::
   :header-rows: 1

   * - model
     - figures compared
     - ports left out
     - largest difference
   * - ``uacr_slow_1p08V_125C``
     - 1,020
     - ``rst_n``, ``ring_rst_n``
     - 0.9 ps (``dac_data[99]``, late clock-to-output)
   * - ``uacr_typ_1p20V_25C``
     - 1,020
     - ``rst_n``, ``ring_rst_n``
     - 0.7 ps (``ring_out[1]``, late clock-to-output)
   * - ``uacr_fast_1p32V_m40C``
     - 1,020
     - ``rst_n``, ``ring_rst_n``
     - 0.6 ps (``dac_data[16]``, late clock-to-output)
   * - ``uacr_shift_slow_1p08V_125C``
     - 1,080
     - none
     - 4.3 ps (``scan_en`` to an output, late)
   * - ``uacr_shift_typ_1p20V_25C``
     - 1,080
     - none
     - 1.4 ps (``scan_out[7]``, late clock-to-output)
   * - ``uacr_shift_fast_1p32V_m40C``
     - 1,080
     - none
     - 1.2 ps (``scan_out[7]``, late clock-to-output)

The figures come from ``build/uacr/views/model_check/<model>.txt``, and each
figure with its block and model slack from ``<model>.tsv`` beside it.
``make model-faults`` shows that the check fails on three faults: the slow
shift model without the hold group of ``scan_en`` on ``ring_clk``, the same
model with every table of ``scan_out[0]`` 1% slower (46.2 ps at most), and
the fast shift model timed without the derates.

Placement
---------

The outline is the bounding box of the DEF's die area, 2,473.92 x 2,336.04
um, without its northeast quarter.
The inner corner of the notch lies at (1,236.96, 1,168.02) um.
The notch is held by the chip's DAC interface and its clock divider.
The block has no cell, wire or via in the notch on any layer (measured on
``build/uacr/views/uacr.gds``), and the LEF has no obstruction there.
The block's DAC pins end on the notch's two edges, so the interface in the
notch reaches them over short, straight wires.

TopMetal2 is left to the chip over the whole block.
The block has no shape on it.

The LEF abstract blocks every layer from Metal1 to TopMetal1 over the L,
except around the pins.
Each pin is cut out of the blockage on its own layer only, grown by the
larger of one track pitch and the widest spacing of that layer in the
technology LEF, which gives 0.60 um on Metal2 and Metal3 and 2.28 um on
TopMetal1.
An edge pin's cut-out runs from the outline to 0.60 um beyond the pin's
inner end, so the chip reaches the pin with a wire on the pin's own layer
from outside the outline.
No via onto a pin from the layer above is offered, since the other layers
stay blocked over it.
Each supply strap is free on TopMetal1 with 2.28 um around it, so a TopVia2
from the chip's TopMetal2 can land anywhere along it.
Where the block's own wiring lies inside a cut-out, as it does at 58 pins
on Metal3 and 9 on Metal2 where a wire runs on the track between two pins,
the shapes are given as a second port of the pin whose net they carry, and
the chip keeps its spacing to them as to any pin.
The chip's wires and vias must keep the layer's spacing from the remaining
blockage.
``make abstract-route`` places the abstract in a test chip, routes every
signal pin from a chip pin or, for the DAC pins, from a buffer in the
notch, lands a TopVia2 on every strap, and fails on any router violation,
unrouted net, or wire within spacing of the blockage (``runs/abstract_route.rst``).

The chip must keep a halo of 0.5 um around the outline on every layer from
Metal1 to TopMetal1, except for the wires that meet the block's pins.
The halo covers the widest spacing that the block's nearest shapes can ask
for.
The TopMetal1 straps stop 1.43 um short of the notch's south edge, 0.21 um
less than the TopMetal1 spacing, and a Metal4 shape lies 0.275 um inside the
outline, 0.325 um less than the spacing to a metal line over 10 um wide.
The nearest shapes, measured on ``build/uacr/views/uacr.gds`` with KLayout,
are listed below with the kit's rules (the platform's technology LEF, and the
kit's DRC deck for NWell).

.. list-table::
   :header-rows: 1

   * - layers
     - nearest shape of the block, not a pin, from the outline
     - spacing rule of the kit
   * - Metal1
     - 0.335 um
     - 0.18 um, 0.60 um along a line over 10 um wide
   * - Metal2 to Metal5
     - 0.275 um (Metal4)
     - 0.21 um, 0.60 um along a line over 10 um wide
   * - Via1 to Via4
     - 0.325 um
     - 0.22 um
   * - TopVia1
     - over 3 um
     - 0.42 um
   * - TopMetal1
     - 1.43 um (straps at the notch's south edge), 6.66 um elsewhere
     - 1.64 um
   * - Activ, GatPoly, NWell
     - 6.00 um (NWell)
     - 1.80 um (NWell of another net)

Supplies
--------

The block has one supply pair, VDD and VSS.
Its supply pins are vertical TopMetal1 straps, 2.2 um wide at a pitch of
75.6 um, 32 of each net, alternating over the whole L (supply pins of the
routed DEF).
Below them the grid runs on Metal5 and Metal4 straps and the Metal1 rails
(chapter Floorplan, Power grid).

The chip feeds the straps from horizontal TopMetal2 straps, VDD at
y = 50.4 + 201.6k um and VSS at y = 151.2 + 201.6k um, through a via at every
crossing with a TopMetal1 strap of the same net.
These crossings are the feed points of ``feed_points.toml``: 288 for VDD and
272 for VSS.
The package step makes them again from the routed DEF and fails if they
differ from the committed file.
The block was signed off against the specification's limit of 3% static
IR drop on each rail, counted from ideal supplies at the feed points.
The sign-off run measured 0.186% (2.23 mV) on VDD and 0.217% (2.60 mV) on
VSS (``ir`` check of ``report.json``), with 109.4 mW on the sustained
workload at the typical corner (``power`` check), which is about 91 mA at
1.2 V.
The chip's drop from its bumps to the feed points adds to these figures, so
the chip's budget for its own grid is its limit less the block's measured
drop.
The chip's grid must carry that current, and its TopMetal2 straps over the
block must keep their positions, because the block's drop was computed for
those points.

Clocks
------

The Liberty views model each clock from its pin to the block's sinks as a
clock tree path, whose earliest and latest values are given below with
``clk`` and ``ring_clk`` driven by an ``sg13g2_buf_4``.
They are the ``clk`` and ``ring_clk`` tables of each func model,
rise and fall, read at the larger transition that the static timing analyzer
computes for that driver (``build/uacr/views/figures.txt``, which ``make
views`` writes).
Like a cell's arcs they are nominal, without derate.
The mean arrival at the registers is that of the sign-off run (``clocks``
check of ``report.json``), from which the port budgets count.
It is a late arrival that includes the block's 5% derate and the port
driver's delay.
At the typical and fast corners it therefore exceeds the latest arrival of
the Liberty table.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, earliest to latest
     - ``clk`` spread
     - ``clk``, mean at the registers
     - ``ring_clk``, earliest to latest
     - ``ring_clk``, mean at the registers
   * - slow
     - 1.327 to 1.900 ns
     - 0.573 ns
     - 1.899 ns
     - 0.409 to 0.424 ns
     - 0.459 ns
   * - typical
     - 0.850 to 1.195 ns
     - 0.345 ns
     - 1.230 ns
     - 0.257 to 0.270 ns
     - 0.292 ns
   * - fast
     - 0.565 to 0.791 ns
     - 0.226 ns
     - 0.845 ns
     - 0.172 to 0.180 ns
     - 0.200 ns

The earliest ``clk`` sinks are the SRAM clock pins, which lead the registers
around them on purpose, by 0.375 to 0.460 ns (``make clock-report`` on the
routed layout).
The registers alone see ``clk`` at 1.794 to 2.024 ns at the slow corner, a
skew of 0.230 ns (the same report, from the routed layout's stage log, late
arrival with the constraints' 5% derate and the port driver).

The chip's clock tree must deliver ``clk`` to the block's pin earlier than to
its own registers by the block's register arrival, so that its registers at
the transmit, frame and DAC ports see the same edge as the block's
registers.
The chip balances against the Liberty views' clock tree paths, with the
derates that its own timing applies to them, because those are the arrivals
that its timer reads.
The sign-off means of the table are the reference of the block's port
budgets, and are given so that a chip budget can be related to them.
The DAC interface's divided clock must be balanced in the same way, because
its registers take ``dac_data`` from the block's registers.
``ring_clk`` is balanced likewise against the ring's neighbouring nodes.

The port budgets count from the mean clock arrival at the block's registers,
so the clock insertion delay does not eat into them.
Every input is taken as driven by an ``sg13g2_buf_4`` and every output as
loading 10 fF, both in every mode.
The chip must meet these assumptions or time the ports again with its own
driver and load on the Liberty views.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay, min to max
     - output delay, min to max
   * - ``tx_*``
     - func, shift
     - 0 to 3.9 ns
     - 0 to 3.9 ns
   * - ``frame_*``
     - func, shift
     - 0 to 3.5 ns
     - 0 to 3.5 ns
   * - ``dac_*``
     - func, shift
     -
     - 0 to 2.8 ns
   * - ``ring_in``, ``ring_out``
     - func, shift
     - 0 to 20 ns
     - 0 to 20 ns
   * - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - func
     - 0 to 3.9 ns on ``clk``
     - 0 to 3.9 ns on ``clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - func
     - 0 to 20 ns on ``ring_clk``
     - 0 to 20 ns on ``ring_clk``
   * - ``scan_*``
     - shift
     - 0 to 10 ns
     - 0 to 10 ns
   * - ``rst_n``, ``ring_rst_n``
     - shift
     - 0 to 10 ns
     -

In the func mode ``rst_n`` and ``ring_rst_n`` enter only their reset
synchronizers, with a bound of one ``clk`` period and no removal check
(chapter Clocks, resets and timing).

DAC interface
-------------

The pin order is that of the chapter Interface, section DAC output.
``dac_pins.tsv`` lists every DAC pin with its edge, layer, offset from the
inner corner and position, as read from the routed DEF.
The package step checks the DEF against the chapter's table and fails on any
difference, so the two cannot drift apart.

``dac_strobe`` and ``dac_data`` leave registers on ``clk`` at the same edge,
edge 7 of the period, and change together.
``dac_strobe`` is high for that cycle only, and ``dac_data`` then holds the
output set for 264 cycles, up to edge 7 of the next period.
A receiver on ``clk`` takes the set at edge 8, the edge that sees the strobe
high.
A receiver on the divided clock can take it at any edge from edge 8 to edge
7 of the next period, and must be placed in that window by the divider's
phase.

The clock-to-output times below run from the rising edge at the ``clk`` pin
and come from the Liberty views, read with the static timing analyzer with
``clk`` driven by an ``sg13g2_buf_4``, 10 fF on each output and no derate
(``build/uacr/views/figures.txt``).

.. list-table::
   :header-rows: 1

   * - corner
     - ``dac_data`` and ``dac_strobe``
   * - slow
     - 2.336 to 2.766 ns
   * - typical
     - 1.454 to 1.696 ns
   * - fast
     - 0.952 to 1.089 ns

These figures include the block's clock insertion delay.

Resets and the ring
-------------------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain, so in functional operation they
need no timing relation to the clocks.
A reset of one domain alone leaves the other working.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - reset
     - what it does
     - first access after it
   * - ``rst_n``
     - Every core register takes its reset value, and ``tx_ready``,
       ``frame_ready``, ``dac_strobe`` and ``dac_data`` are low.
       After the release a fill pass clears the memories and sets every
       path to its reset state, which ends at most 600 cycles after
       ``rst_n`` rises.
       Paths, frames, status and configuration are lost and must be loaded
       again.
       The ring keeps forwarding, and answers requests for the block with
       status 0x01 until the fill has ended.
     - A transmit sample or frame word in period 0, the first cycle with
       ``tx_ready`` and ``frame_ready`` high after the fill.
       A ring request is carried out once the fill has ended.
       The first strobe carries output set 0, at phase 7 of period 1.
   * - ``ring_rst_n``
     - ``ring_out`` is zero, and no packet is forwarded or answered.
       A packet that is leaving ``ring_out`` is cut, and its remaining
       bytes leave as zero bytes.
       A pending request for the block is lost, but a write that the core
       had already taken is completed.
       The core keeps running, and the output sets are not disturbed.
     - After the release the node decodes nothing and sends idle bytes
       until it has seen five consecutive bytes of 0x00 on ``ring_in``.
       The first request that it serves has its header in the sixth byte
       that it samples, counted from the third ``ring_clk`` rising edge
       after ``ring_rst_n`` rises (the first, in ``test_mode``).

The ring's host must keep three conditions.
It leaves idle bytes between packets, since only idle bytes and requests for
the block take back the delay that an inserted response adds to the bytes
behind it, and a response waits until that delay is gone.
It waits for the response to each request before it sends the next request
for the block, because a request that arrives while one is pending is
dropped without a response.
After a response time-out it sends at least five bytes of 0x00 before its
next packet, because the time-out may come from a ring reset of the block
alone, after which the node decodes nothing until it has seen five
consecutive bytes of 0x00.
A packet that arrives before that is lost.

Test
----

In the shift mode ``test_mode`` is high and both clocks run at 25 MHz
(40 ns).
``test_mode`` bypasses both reset synchronizers and the units' reset stages,
so the reset pins act directly.
``scan_en`` is a timed input in this mode.
``scan_out`` is low while ``scan_en`` is low.
In functional operation ``test_mode`` and ``scan_en`` must be held low.

The tester drives ``scan_en`` with the chains' budget on each clock that it
reaches, 0 to 10 ns after the mean clock arrival at the registers of
``clk`` and again of ``ring_clk`` (``constraints/uacr_shift.sdc``).
Every path from it to a scan select or to the test enable of a clock gate is
therefore timed against both budgets.
A change at the ``ring_clk`` registers' mean arrival, which comes earlier,
must reach the ``clk`` registers no sooner than their clock edge.
The block's own buffer tree for ``scan_en`` holds it back for that (chapter
Clocks, resets and timing, section Scan enable), and every path from
``scan_en`` meets setup and hold at every corner (``slack`` check of the
sign-off run).

The ports have these arcs in the models, at every corner.
The reset pins' recovery and removal checks appear as setup and hold.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - ports
     - ``func/uacr_func_<corner>.lib``
     - ``shift/uacr_shift_<corner>.lib``
   * - ``tx_valid``, ``tx_data``, ``frame_valid``, ``frame_data``,
       ``frame_last``, ``scan_in[0]`` to ``scan_in[7]``, ``rst_n``
     - setup and hold on ``clk``
     - setup and hold on ``clk``
   * - ``ring_in``, ``scan_in[8]``, ``ring_rst_n``
     - setup and hold on ``ring_clk``
     - setup and hold on ``ring_clk``
   * - ``scan_en``
     - none
     - setup and hold on ``clk`` and on ``ring_clk``
   * - ``test_mode``
     - none
     - none
   * - ``tx_ready``, ``frame_ready``, ``dac_strobe``, ``dac_data``
     - clock-to-output from ``clk``
     - clock-to-output from ``clk``
   * - ``ring_out``
     - clock-to-output from ``ring_clk``
     - clock-to-output from ``ring_clk``
   * - ``scan_out[0]`` to ``scan_out[7]``
     - none
     - clock-to-output from ``clk``, and a delay from ``scan_en``
   * - ``scan_out[8]``
     - none
     - clock-to-output from ``ring_clk``, and a delay from ``scan_en``

The setup and hold times of ``scan_en`` at the clock pins are given below
for ideal edges at the pins, the larger of rise and fall (the first entry
of each table of ``shift/uacr_shift_<corner>.lib``).
They count from the clock pin, so they include the block's clock insertion
delay, and the negative hold times are the delay of the ``scan_en`` tree
beyond the clock's.

.. list-table::
   :header-rows: 1

   * - corner
     - setup to ``clk``
     - hold to ``clk``
     - setup to ``ring_clk``
     - hold to ``ring_clk``
   * - slow
     - 3.198 ns
     - -0.765 ns
     - 1.371 ns
     - -0.844 ns
   * - typical
     - 1.925 ns
     - -0.439 ns
     - 0.799 ns
     - -0.478 ns
   * - fast
     - 1.184 ns
     - -0.275 ns
     - 0.477 ns
     - -0.279 ns

There are nine chains, from ``scan_in[n]`` to ``scan_out[n]``.
``scan_chains.tsv`` gives every flop of each chain by its position, where
position 0 takes ``scan_in`` and the last position drives ``scan_out``
(the routed layout's ``build/uacr/pnr/scan_chains.tsv``).
Its instance names are written as in the DEF, where a bracket that belongs
to the name is escaped with a backslash.
In the netlist the same instance is an escaped identifier without those
backslashes, so ``u_regfile.mb_rdata\[12\]$_DFF_P_`` of the table is
``\u_regfile.mb_rdata[12]$_DFF_P_`` (followed by a space) in ``uacr.v``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0, 2, 5
     - ``clk``
     - 1,493
   * - 1, 3, 4, 6, 7
     - ``clk``
     - 1,494
   * - 8
     - ``ring_clk``
     - 182

The SRAMs' BIST pins are tied off in the memory wrappers.
The 13 memories therefore have no test access of their own.
They are reached only by functional reads and writes, through the register
ring, the transmit and frame ports and the datapath, and their content is
seen only in ``dac_data``.
The scan chains hold the wrappers' registers around each SRAM but not the
SRAMs.

Metal-only changes
------------------

Once the chip's base layers are made, a fix in the block may change only
Metal1 to Metal5 and Via1 to Via4.
Everything up to the contacts stays, and so do TopVia1 and TopMetal1, which
hold the power grid and the block's supply pins.
TopMetal2 belongs to the chip.
The rows hold 128 groups of spare cells for such a fix (chapter Floorplan,
section Spare cells), every register within 150 um of a complete group.

The spares are found by name in the routed database, for example
``get_cells spare_g*_lane_2_*`` for the groups of lane 2.
An instance is named ``spare_g<group>_<region>_<kind>``, where the region is
``front_end``, ``lane_0`` to ``lane_3``, ``combiner_se`` or ``combiner_nw``,
and the kind is one of ``inv_0``, ``inv_1``, ``nand2_0``, ``nand2_1``,
``nor2_0``, ``nor2_1``, ``aoi21``, ``mux2``, ``xor2``, ``buf``, ``flop`` or a
tie cell (``tielo_<n>``, ``tiehi_0``).
``spares.tsv`` of the package lists every one with its cell, region and
place.
The gates and tie cells are dont_touch in the database, and each input is on
a tie net of its own group (``spare_g<group>_low_<n>`` or
``spare_g<group>_high_0``).
A fix takes the group nearest the logic that it changes, moves the inputs
that it uses from the tie nets to the design's nets, connects the outputs,
and routes again only the nets that it touched.
A spare flop is already on the free-running ``clk`` tree, and its SCD and SCE
pins let the fix splice it into the nearest scan chain.
Its SCE then goes on the nearest leaf net of the scan enable tree's ``clk``
branch (``scan_enable_clk_0_<n>_net``), each of which drives at most seven
loads, one below the fanout limit.
It stays off the clock gates of release 1.2.
Behind a gate whose enable a metal fix ties high, the 128 spare flops would
save about 0.7 mW, but each would then need two changes before use, and a
register that the fix adds to a gated group would still need its own gate.

Such a change is an ECO on the release's routed database, with its own
sign-off configuration that includes the same limits and has a ``[frozen]``
table whose start is that database.
The table keeps ``base_layers`` (the same cells in the same places, fill and
decap cells too), ``ports``, ``pins``, ``pin_order`` and ``outline``, and
lists Metal1 to Metal5 and their vias as the layers that may change.

What the sign-off did not check
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - note
   * - density rules
     - The GDS holds no fill, so the density rules can only be checked after
       the chip's fill, which must cover the block's area too.
   * - the kit's SRAM macros
     - black boxes in DRC and LVS, their insides are the kit's
   * - the kit's extra DRC rules
     - not run by the sign-off, as at a release, for a design of over 10,000
       cells; run once apart on a GDS of the same layout, equal to the
       package's GDS record by record but for its dates, with no marker
       (``runs/extra_drc.rst``)
   * - glitch power
     - the power figures come from an activity without cell delays
   * - dynamic IR drop
     - the IR check is static, with ideal supplies at the feed points
   * - the shift mode's function
     - the equivalence checks hold ``scan_en`` at 0, so the shift mode rests
       on the scan shift simulation; its clock-domain crossings are searched
       with ``scan_en`` at 0 (capture), and the reset pins' entry for that
       mode is taken on its reason
   * - proof of the RTL
     - 1,703 of 39,802 compare points of the routed netlist against the RTL, in
       the lanes' gain interpolation, rest on 20,000 random cycles instead
       of a proof
   * - surviving mutants
     - 2 of 30 mutants survive the sign-off run (``mutants`` check of
       ``report.json``), the gain memory wrapper's read register without
       reset and one bit of the gains' saturation compare, neither of which
       changes the ports in a run that the bench can afford
