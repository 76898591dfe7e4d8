Port buffers and the ECO stage
==============================

The first sign-off run of the layout and timing groups, on the enlarged
square layout of ``layout.rst``, failed two items:

.. code-block:: text

   FAIL  electrical   port_buffers: 62 ports meet logic with no buffer or pad between:
                      frame_data[61], frame_last, frame_ready, frame_valid, ring_in[0] and 57 more
   FAIL  slack        removal/shift/fast_1p32V_m40C: -0.008749 ns, ring_rst_n to
                      u_ring_reset.first_q/RESET_B; 2 of 956 endpoints miss

Synthesis had buffered some ports and not others, and the repair steps had
removed or bypassed more.
Every switching port now gets an sg13g2_buf_4 before placement repair, held
with dont_touch (256 by buffer_ports, and test_mode, scan_en, rst_n and the
nine scan outputs by insert_buffer, since buffer_ports skips ports under case
analysis).
A buffer within 20 um of a placement region moves into it, which keeps the
129 DAC buffers within 23 um of their pins.

The flow had repaired hold only with the func constraints.
``flow/eco.tcl`` is a stage on the routed database that loads both modes at
the slow and fast corners, with the extracted capacitance scaled as the
sign-off scales it (1.12 and 0.88), repairs setup and then hold and removal,
legalizes only the new and resized cells, destroys the wires of the touched
nets and routes them again.
It also found the router refilling the gaps beside its antenna diodes with
decap cells, which break the kit's rule M1.b; decaps are now barred.

The flow was run from the floorplan at the 62% outline of ``outline.rst``
(2,473.92 x 2,336.04 um) with commit 394b873's scripts:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ns)
     - hold, fast (ns)
     - overflow over the reserve
     - router DRC
   * - detailed placement, ideal clocks
     - +0.055 / 0
     - not repaired
     - 386 tracks on 279 edges
     -
   * - clock tree, repaired
     - +0.416 / 0
     - +0.100
     -
     -
   * - global route, repaired
     - +0.522 / 0
     - +0.100
     - 550 tracks on 421 edges
     -
   * - detailed route, nominal RC
     - +0.166 / 0
     - +0.039
     -
     - 0
   * - detailed route, sign-off RC scaling, func
     - -0.069 / -0.204
     - +0.022
     -
     -
   * - ECO, func
     - +0.064 / 0
     - +0.093
     -
     - 0
   * - ECO, shift
     - +6.637 / 0
     - +0.093
     -
     - 0

The ECO resized one cell and added 199 hold buffers; the router started from
53 violations and ended with none.
The overflow is against the global router's reserve only; no edge is over
its physical capacity.

The same sign-off groups then passed, 13 of 13:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.10491 hold_slack_ns=0.089925 router_violations=0

The shift mode's removal at ``ring_rst_n`` is +0.154 ns.

Left open: the DAC registers are not at their pins.
Their buffers are, but global placement put the registers themselves a
median of 265 um and at most 587 um away inside the combiner regions, which
the 2.8 ns output budget allows.
The ECO adds hold buffers on func paths as well, because it repairs all
four scenes at once.

Metal1 beside the macros
------------------------

The first whole sign-off run on this layout failed only the DRC:

.. code-block:: text

   FAIL  drc  rule/M1.e: 2 of 'M1.e Min. space of Metal1 lines if, at least one line is wider
              than 0.15 um and the parallel run is more than 1.0 um is 0.22 um'
              at (812.67, 1554.60), (1667.49, 386.58)

Both markers lay under the pin edge of a gain macro (lanes 2 and 0), where
the router had run the macro's own input wire (``A_DIN[63]`` of lane 2) on
Metal1 0.19 um below the macro.
The macro's Metal1 obstruction counts as wide metal, which needs 0.22 um,
while the router kept the 0.18 um of narrow lines.
The floorplan now puts a Metal1 blockage 0.3 um larger than each macro around
it; the pins are on Metal2 and are reached from below as before.
The rerouted block met setup by 0.330 ns and hold by 0.083 ns in the flow,
with no router violation, and the next whole sign-off run passed the DRC.
