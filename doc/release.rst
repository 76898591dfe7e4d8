Releases
========

Each release of ``uacr`` is a signed-off layout of the block on IHP SG13G2 at
126.72 MHz, with the sky130 reference netlist that gives the same output set
by set, and the package that chip integration receives from it
(``make handoff``, chapter Integration).

Release 1.3.3
-------------

Release 1.3.3 is release 1.3.2 with the scan chain rule held as the
clocking chapter states it, and with the interface chapter's rules stated
in full.
The stitcher and ``make check-floorplan`` looked for synchronizer first
stages under names that no instance has, and their structural test stopped
at the cell that drives D, so the first stages of the mailbox
synchronizers, which take their data through an inverter, could have ended
a chain unseen.
Both now find every first stage by its name and by a data input traced
through buffers and inverters (``runs/scan_chain_ends.rst``).
The released chains ended on none of them, so the chain list, the routed
DEF and the GDS are release 1.3.2's.
Nothing seen at a port changed.
Release 1.3.2 is what commit 769a20e rebuilds.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason and result
   * - first stages in the stitcher and the chain check
     - the name patterns match the ``first_q`` of all 19 synchronizer
       wrappers, D is traced back through buffers, inverters and delay
       cells to a port, a constant or a register of the other clock, and
       both scripts fail if the patterns match no flop; 132 flops are kept
       off the chain ends, and none ended one in release 1.3.2
   * - faults check
     - one more fault, so it now plants seventeen: the request
       synchronizer's first stage at the end of its chain, which the
       earlier check passed and the new one fails
   * - chapter Interface
     - ``PATH_COMMIT`` arms a load only with one of bits 0 to 2 set,
       resynchronization counts bytes of 0x00 in every chapter,
       ``UNDERRUN_COUNT`` is read-only and cleared by any write, and the
       rules that were not written: the ring clock's range, offers that
       change before a transfer, bits outside a field, the cycle at which
       each hardware event reaches its register, the sampling of a
       register, the edges of the core-reset status seen by the ring,
       ``frame_ready`` as a register, the words of a dropped frame, the
       requests that wait, and the shortest reset pulse (5 ns)

What it holds
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - source
   * - RTL
     - commit f9584e6, release 1.3's RTL, unchanged
   * - layout
     - the flow of ``flow/``, ``constraints/`` and ``tools/`` as of commit
       52d5acc, built from a clean checkout at 8 threads; its routed DEF
       equals release 1.3.2's byte for byte
   * - sign-off run
     - ``make signoff`` as one command in a fresh clone of commit 52d5acc
       with an empty ``build/``: ``signoff run signoff/uacr.toml
       --release`` gave SIGNOFF PASS, 31 checks passed, goals 6 of 6,
       faults 17 of 17 and record 17 of 17, in 41 minutes in all
       (``runs/signoff.rst``)
   * - hand-off package
     - ``make handoff`` in the same clone: 22 files and ``MANIFEST.tsv``,
       599 MB, the manifest naming commit 52d5acc (clean checkout) and the
       sign-off verdict PASS; its scan chain list is release 1.3.2's

Later commits change only documents and run records.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure of release 1.3.2 stands, from this release run: the record
check found its figures equal to the record.

What stays open
~~~~~~~~~~~~~~~

The open items of release 1.3.2 stand.
No script or patch of an ECO or metal change was made unneeded by this
release, since its layout is release 1.3.2's.

Release 1.3.2
-------------

Release 1.3.2 is release 1.3.1 with a hand-off package that a chip can
route to, run LVS with and link by mode.
The package of release 1.3.1 was read as a chip integrator reads it, and
its three faults are the design review's rows H1 to H3.
The RTL, constraints and flow up to the routed database are release 1.3's,
so the layout is too: the routed DEF of the release run below equals, byte
for byte, the one of a rebuild of release 1.3.1 (commit 757488a) in a clean
folder on the same machine, whose sign-off figures equal release 1.3's to
the last digit.
The GDS differs from that rebuild's only in its boundary shape (``strmcmp``
of the two files).
Nothing seen at a port changed.
Release 1.3.1 is what commit 757488a rebuilds.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason and result
   * - LEF abstract (finding H1)
     - every pin lay inside the blockage of its own layer, so a router
       that honours a macro's blockage could reach none; each pin and
       supply strap is now cut out on its own layer, grown by a track pitch
       or the layer's widest spacing, the block's wires inside a cut-out
       are second ports, and ``clk`` and ``ring_clk`` are ``USE CLOCK``;
       the view check holds the blockage and the cut-outs
   * - chip-level routing test (``make abstract-route``, in ``make ci``)
     - the abstract in a test chip, every signal pin routed and a TopVia2
       on every strap, with no router violation and no wire within spacing
       of the blockage: ABSTRACT ROUTE PASS; release 1.3.1's abstract
       fails it only on that clearance rule, since the router crosses its
       blockage, and two faults make it fail (``runs/abstract_route.rst``)
   * - LVS netlist (finding H2)
     - ``uacr.cdl``, written from the routed database with every cell that
       holds devices and every supply pin, decaps and antenna diodes
       included, and held to the routed DEF by ``make lvs-netlist`` (in
       ``make ci``), with two faults that make it fail
       (``runs/lvs_netlist.rst``)
   * - models by mode (finding H3)
     - the func and shift models and SDC in folders of their own, with
       names that give mode and corner, so that no corner pattern links
       the other mode's model; the manifest lists them by folder and fails
       on a file that it does not list
   * - Liberty area
     - the L's 4,334,382 um2 in place of the cells' area that the writer
       gave (3,826,771 um2)
   * - GDS boundary
     - drawn as the L, not the bounding box; the sign-off's DRC and LVS
       pass on it
   * - chapter Integration
     - the abstract's cut-out rule, the two netlists and the black box's
       labels, which folder to link in which mode, the models' lack of
       power data with the figures to use, the SPEF corners as scaled
       nominal extractions, both scan budgets of the func mode, the basis
       of each clock figure, the scan table's names, and the IR drop as
       the block's own figure to which the chip's drop adds
   * - design review rows H1 to H3
     - the failing case, severity, fix and test of each
   * - faults check
     - four more faults, so it now plants sixteen

What it holds
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - source
   * - RTL
     - commit f9584e6, release 1.3's RTL, unchanged
   * - layout
     - the flow of ``flow/``, ``constraints/`` and ``tools/`` as of commit
       9124b18, built from a clean checkout at 8 threads; up to the routed
       database it is release 1.3's flow, and its last change that moves
       the layout is still commit 4726865; the GDS merge draws the
       boundary as the L
   * - sign-off run
     - ``make signoff`` as one command in a fresh clone of commit 9124b18
       with an empty ``build/``: it rebuilt everything, ran ``make ci`` in
       about 670 s, and ``signoff run signoff/uacr.toml --release`` gave
       SIGNOFF PASS, 31 checks passed, goals 6 of 6, faults 16 of 16 and
       record 17 of 17, in 39 minutes in all; its routed DEF equals that of
       a rebuild of release 1.3.1 byte for byte (``runs/signoff.rst``)
   * - hand-off package
     - ``make handoff`` in the same clone: 22 files and ``MANIFEST.tsv``,
       599 MB, the models and SDC in ``func/`` and ``shift/`` and the LVS
       netlist ``uacr.cdl`` among them, the manifest naming commit 9124b18
       (clean checkout) and the sign-off verdict PASS

Later commits change only documents and run records.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure of release 1.3.1's table stands, from this release run: the
record check found its figures equal to those of the record run of release
1.3 (``runs/signoff.csv``).
The kit's extra DRC rules were run apart on release 1.3's GDS
(``runs/extra_drc.rst``), which differs from this one only in the boundary
shape on layer 189/4, and no deck of the kit reads that layer (they read
the boundary on 189/0).
The package adds these:

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - target
     - requirement
     - release 1.3.2
     - run
   * - abstract that a chip can route to
     - every signal pin and supply strap reachable
     - 270 nets routed in a test chip, a TopVia2 on each of 64 straps, no
       router violation, no wire within spacing of the blockage
     - ``make abstract-route`` in the release run
   * - LVS netlist
     - the routed layout with its supplies
     - 167,820 instances, 689,000 pins (335,653 supply pins) equal to the
       routed DEF
     - ``make lvs-netlist`` in the release run
   * - timing models by mode
     - no corner pattern links the other mode
     - ``func/`` and ``shift/``, three corners each, every model within
       4.3 ps of the block (10 ps allowed)
     - ``make views`` in the release run
   * - Liberty area
     - the area of the L
     - 4,334,382.058 um2 in all six models
     - ``make views`` in the release run

What stays open
~~~~~~~~~~~~~~~

The open items of release 1.3.1 stand, with these changes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state in release 1.3.2
   * - the abstract's pins, an LVS netlist, the models' folders and area,
       the GDS boundary
     - closed (findings H1 to H3 and the smaller points of the same
       reading)
   * - the slow and fast SPEF
     - the nominal extraction with its capacitance scaled by 1.12 and 0.88
       and its resistance unchanged, not extractions at RC corners, because
       the platform's extraction rules hold one nominal model only
   * - the chip-level routing test
     - the router crosses the blockage of release 1.3.1's abstract, so the
       test fails that abstract only on its own clearance rule; the
       abstract offers no via onto a pin from the layer above, and the
       test chip's wires are not checked for minimum area or antennas at
       the pins
   * - the LVS netlist against the layout
     - held to the routed database, to which the sign-off holds the GDS;
       the kit's LVS deck was not run on the GDS against the netlist, and
       reading the kit's SRAM subcircuits is left to the chip's deck
   * - the func models' library name
     - the files in ``func/`` keep the library name of their view
       (``uacr_<corner>``)

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 with the interface chapter's rules for the
ring node's forwarding written exactly from the RTL, and a unit bench of the
node that checks them byte for byte.
The RTL, constraints and flow are those of release 1.3, so the layout is
release 1.3's: the routed DEF of the release run below equals, byte for
byte, the one of release 1.3's release run (``cmp`` of the two
``5_3_eco.def`` files), and ``strmcmp`` finds the two GDS files equal.
Nothing seen at a port changed, and the sky130 reference netlist still
matches the routed IHP netlist set for set.
Release 1.3 is what commit c1a24d5 rebuilds.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason and result
   * - forwarding rules (chapter Interface, section Register ring,
       commits d5ec50d, 46f24c4 and 1ab0529)
     - the text said that bytes arriving during an inserted response wait
       in the buffer, but the node drops idle and taken-off bytes then, so
       a packet behind a response was predicted later than it leaves
       (finding S5); the section now gives, for every kind of byte in each
       of the node's states, where it leaves and the added delay that
       results, the pending rule to the edge, when a response is ready and
       when the request to the core rises and falls
   * - ring reset and host conditions (chapters Interface and Integration)
     - the reset empties the buffer and drops the request to the core at
       once; resynchronization needs five bytes of 0x00, which the text
       had called idle bytes, a name that now covers every byte between
       packets with bit 7 clear
   * - ring node unit bench (``make ring-bench``, in ``make ci``)
     - the node, its reset synchronizer and a core model, with ``ring_out``,
       the request to the core and its bundle predicted every cycle from
       the chapter in twelve cases: 1,421 bytes compared, RING PASS
       (``runs/ring_bench.rst``)
   * - two faults for the bench (sign-off configuration)
     - a node that buffers idle bytes during a response, as the old text
       read, and one whose pending time ends a cycle early; the bench fails
       on both, and the faults check now plants twelve faults
   * - design review row S5
     - the failing case, its severity (documentation, seen at
       ``ring_out``), the fix and the bench that covers it

What it holds
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - source
   * - RTL
     - commit f9584e6, release 1.3's RTL, unchanged
   * - layout
     - the flow of ``flow/``, ``constraints/`` and ``tools/`` as of commit
       d141b70, built from a clean checkout at 8 threads; it is release
       1.3's flow, and its last change that moves the layout is still
       commit 4726865
   * - sign-off run
     - ``make signoff`` as one command in a fresh clone of commit d141b70
       with an empty ``build/``: it rebuilt everything, ran ``make ci`` in about 933 s, and ``signoff run
       signoff/uacr.toml --release`` gave SIGNOFF PASS, 31 checks passed,
       goals 6 of 6, faults 12 of 12 and record 17 of 17, in 63 minutes in
       all; its routed DEF is release 1.3's, byte for byte
       (``runs/signoff.rst``)
   * - hand-off package
     - ``make handoff`` in the same clone: 21 files and ``MANIFEST.tsv``,
       588 MB, with the six timing models, the manifest naming commit
       d141b70 (clean checkout) and the sign-off verdict PASS

Later commits change only documents and run records.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures come from the release run, whose record check found its
figures within 2% of the record run of release 1.3 (``runs/signoff.csv``),
unless the last column names another run.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - target
     - specification
     - release 1.3.1
     - run
   * - output rate
     - 264 cycles per output set
     - 264
     - bench ``workload`` in the release run
   * - latency, transmit handshake to strobe
     - at most 552 cycles
     - 524 worst
     - bench ``latency`` in the release run
   * - sky130 and IHP netlists bit-identical
     - every output set of the sustained workload
     - 290 of 290 sets equal (222 not zero)
     - ``make match`` in the release run
   * - core clock, slow corner, 5% OCV, 240 ps
     - 126.72 MHz (7.891 ns)
     - setup slack +0.207 ns
     - release run
   * - hold at every corner, 50 ps
     - not negative
     - +0.060 ns (removal of ``ring_rst_n`` in the shift mode, fast
       corner); +0.083 ns in the func mode
     - release run
   * - ring 20 MHz, scan shift 25 MHz
     - as stated
     - met; shift setup +6.863 ns, ``scan_en`` setup +13.994 ns and hold
       +0.387 ns
     - release run, ``make scan-enable-report``
   * - port budgets (tx 3.9 ns, frame 3.5 ns, dac 2.8 ns, ring 20 ns)
     - from the mean clock arrival
     - met
     - release run
   * - power on the sustained workload, typical corner
     - goal: at most 124.0 mW
     - 109.36 mW
     - release run
   * - DAC output registers at their pins
     - at the inner corner, beside the notch pins
     - median 24.4 um, at most 35.9 um
     - ``make dac-registers``
   * - outline
     - ``die_area_um2`` 5,779,170 to 5,779,180
     - 5,779,176
     - release run
   * - static IR drop per rail
     - 3% from the chip's feed points
     - 0.186% (2.23 mV) on VDD, 0.217% (2.60 mV) on VSS
     - release run
   * - DRC and LVS, no waiver
     - clean
     - clean with the main deck; the kit's extra rules clean when run
       apart on release 1.3's GDS, which ``strmcmp`` finds equal to this
       one; density rules not run
     - release run, ``runs/extra_drc.rst``
   * - spare cells
     - every register within 150 um of a complete group
     - 128 groups, 136.4 um at most
     - ``make spare-report``
   * - cells
     - at most 190,000 synthesized
     - 84,614
     - release run
   * - ring forwarding as the chapter states
     - ``ring_out`` predicted byte for byte
     - 1,421 bytes of 1,421 equal, in twelve cases
     - ``make ring-bench`` in the release run

What stays open
~~~~~~~~~~~~~~~

The open items of release 1.3 stand, with these changes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state in release 1.3.1
   * - the ring's forwarding rules
     - closed: stated exactly and checked by the unit bench
   * - the ring bench's core model
     - acknowledges in step with ``ring_clk``, so the asynchronous
       acknowledge is not exercised there; the chapter's statement that in
       the block the acknowledge is normally first sampled at edge L+3
       rests on the core's cycle count; the bench runs the RTL only
   * - the ring's host conditions
     - unchanged: idle bytes between packets, one request for the block at
       a time, five bytes of 0x00 after a response time-out

Release 1.3
-----------

Release 1.3 is the block of release 1.2 with ``scan_en`` timed in the shift
mode, timing views of the shift mode beside those of the func mode, and two
findings of a reading of the release 1.2 RTL against the specification
closed.
It keeps release 1.2's outline, pins, spare reach, decap cells and clock
tree plan.
Nothing seen at a port in functional operation changed: every output set,
the 264-cycle rate and the latency are those of release 1.2, and the sky130
reference netlist, synthesized from the same RTL, matches the routed IHP
netlist set for set.
Release 1.2 is what commit 6ed92ea rebuilds.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason and result
   * - ``scan_en`` timed in the shift mode (constraints, commit e0ce4c4)
     - it was a case constant in both modes, so no path from it was timed;
       it now has the scan pins' 0 to 10 ns budget on ``clk`` and on
       ``ring_clk``, and the func mode keeps it at 0 (finding G4)
   * - scan enable tree (flow, commits 8c92ca7 and 4726865)
     - on the release 1.2 layout the new constraints showed hold misses of
       up to 0.268 ns where ``scan_en`` changes at the ``ring_clk`` budget
       and reaches ``clk`` registers; a tree by place with a branch for each
       clock and a delay cell ahead of the ``clk`` branch now meets every
       ``scan_en`` hold by 0.387 ns at the fast corner, and leaves one pin
       free on each leaf for a spare flop (``runs/scan_enable.rst``)
   * - macro clock buffers below the fanout limit (flow, commit 9a31104)
     - the first layout with the tree hung three macro clock buffers on
       tree nets that already drove eight loads, which the sign-off's
       electrical check failed
   * - reset pins' crossing in the shift mode (sign-off configuration)
     - with ``scan_en`` free the crossings check searches the shift mode in
       capture, where ``test_mode`` passes the reset pins straight to the
       clears; a ``[[crossing]]`` entry for that mode lists them with the
       reason
   * - timing models of the shift mode (views, commit 37ab111)
     - ``uacr_shift_<corner>.lib`` at each corner beside the func models,
       each written in a session of its own; ``scan_en`` and ``scan_out``
       have arcs in them (``runs/views.rst``)
   * - model check (views)
     - every timing model is timed against the block on the routed netlist
       and SPEF with the same port constraints, and each port's figure must
       agree within 10 ps; the release 1.3 models agree within 4.3 ps, and
       ``make model-faults`` shows the check failing on three damaged
       models; before, the models were only checked for their pin names
   * - ``SET_COUNT`` (RTL, commit f9584e6)
     - the term that skipped a set start in the first cycle after a fill
       never acted in the twelve bench runs, checked by an assertion over
       124 fills and 3,110 set starts, and was removed (finding S4,
       ``runs/set_count.rst``)
   * - logic at the ports (chapter Interface)
     - the chapter said that every input enters a register at the block
       edge; ``make port-report`` now gives each port's logic before its
       first register from the routed netlist, and the chapter's table is
       its result (finding S3, ``runs/ports.rst``)

What it holds
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - source
   * - RTL
     - commit f9584e6, release 1.2's RTL without the first-period term of
       ``SET_COUNT``
   * - layout
     - the flow of ``flow/``, ``constraints/`` and ``tools/`` as of commit
       b2a0875, built from a clean checkout at 8 threads; the flow's last
       change that moves the layout is commit 4726865 (seven loads to a
       scan enable leaf)
   * - sign-off run
     - ``make signoff`` as one command in a fresh clone of commit b2a0875
       with an empty ``build/``: it rebuilt everything, ran ``make ci`` in
       about 969 s, and ``signoff run signoff/uacr.toml --release`` gave
       SIGNOFF PASS, 31 checks passed, goals 6 of 6, faults 10 of 10 and
       record 17 of 17, in 66 minutes in all; its routed DEF is the record
       build's, byte for byte (``runs/signoff.rst``)
   * - hand-off package
     - ``make handoff`` in the same clone: 21 files and ``MANIFEST.tsv``,
       588 MB, with the six timing models, the manifest naming commit
       b2a0875 (clean checkout) and the sign-off verdict PASS

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures come from the record run (``signoff run signoff/uacr.toml
--record`` on the build of commit 4ff13fa, ``runs/signoff.rst``), which the
release run repeated figure for figure, unless the last column names another
run.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - target
     - specification
     - release 1.3
     - run
   * - output rate
     - 264 cycles per output set
     - 264
     - bench ``workload``
   * - latency, transmit handshake to strobe
     - at most 552 cycles
     - 524 worst, 261 best
     - bench ``latency``
   * - sky130 and IHP netlists bit-identical
     - every output set of the sustained workload
     - 290 of 290 sets equal (222 not zero)
     - ``make match``
   * - core clock, slow corner, 5% OCV, 240 ps
     - 126.72 MHz (7.891 ns)
     - setup slack +0.207 ns
     - record run
   * - hold at every corner, 50 ps
     - not negative
     - +0.060 ns (removal of ``ring_rst_n`` in the shift mode, fast
       corner); +0.083 ns in the func mode
     - record run
   * - ring 20 MHz, scan shift 25 MHz
     - as stated
     - met; shift setup +6.863 ns, ``scan_en`` setup +13.994 ns and hold
       +0.387 ns
     - record run, ``make scan-enable-report``
   * - port budgets (tx 3.9 ns, frame 3.5 ns, dac 2.8 ns, ring 20 ns)
     - from the mean clock arrival
     - met
     - record run
   * - power on the sustained workload, typical corner
     - goal: at most 124.0 mW
     - 109.36 mW
     - record run
   * - DAC output registers at their pins
     - at the inner corner, beside the notch pins
     - median 24.4 um, at most 35.9 um
     - ``make dac-registers``
   * - outline
     - ``die_area_um2`` 5,779,170 to 5,779,180
     - 5,779,176
     - record run
   * - static IR drop per rail
     - 3% from the chip's feed points
     - 0.186% (2.23 mV) on VDD, 0.217% (2.60 mV) on VSS
     - record run
   * - DRC and LVS, no waiver
     - clean
     - clean with the main deck; the kit's extra rules clean when run
       apart on the same layout; density rules not run
     - record run, ``runs/extra_drc.rst``
   * - spare cells
     - every register within 150 um of a complete group
     - 128 groups, 136.4 um at most
     - ``make spare-report``
   * - cells
     - at most 190,000 synthesized
     - 84,614
     - record run

Release 1.2 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - worst ``scan_en`` setup slack, slow corner
     - untimed
     - +13.994 ns
   * - worst ``scan_en`` hold slack, fast corner
     - untimed (-0.203 ns on the 1.2 layout with the 1.3 constraints)
     - +0.387 ns
   * - timing models
     - func mode, three corners, pin names checked
     - func and shift modes, three corners each, every port's figures
       checked against the block within 10 ps (worst 4.3 ps)
   * - timed endpoints
     - 52,365
     - 64,568
   * - setup slack, slow corner
     - +0.141 ns
     - +0.207 ns
   * - hold slack, any corner and mode
     - +0.083 ns
     - +0.060 ns (+0.083 ns in the func mode)
   * - power on the sustained workload
     - 109.02 mW
     - 109.36 mW
   * - synthesized cells, placed cells
     - 84,665, about 101,500
     - 84,614, 102,215
   * - standard-cell area
     - 1.612 mm2
     - 1.616 mm2
   * - clock insertion at the registers, slow corner
     - 1.70 to 1.97 ns
     - 1.79 to 2.02 ns
   * - global route over the router's reserve
     - 319 tracks on 266 edges
     - 180 tracks on 150 edges
   * - ``make ci`` in the release run's fresh clone
     - 951 s
     - about 969 s

What stays open
~~~~~~~~~~~~~~~

The open items of release 1.2 stand, with these changes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state in release 1.3
   * - ``scan_en`` timing
     - closed: timed in the shift mode at every corner, both edges, against
       both clocks' budgets
   * - setup slack
     - closed: +0.207 ns, above release 1.0's +0.177 ns; what took release
       1.2 to +0.141 ns was still not traced
   * - global-route reserve
     - 180 tracks over the router's reserve on 150 edges, none over the
       physical capacity; detailed routing is clean
   * - proof of the RTL
     - 1,703 of 39,802 compare points rest on 20,000 random cycles
   * - clock insertion delay
     - 1.79 to 2.02 ns at the registers, against 1.70 to 1.97 ns in
       release 1.2; the tree builder met the scan enable tree's cells in
       the rows, and the change was not traced further
   * - the kit's extra DRC rules
     - not run by the sign-off; run apart on the record build's GDS, which
       holds the package's layout (``strmcmp``): PASS
       (``runs/extra_drc.rst``)
   * - the shift mode's crossings
     - searched in capture; the reset pins' entry for that mode is taken
       on its reason and not verified by the check
   * - ``SET_COUNT``'s term
     - shown dead by an assertion over the bench's runs, not proved

Release 1.2
-----------

Release 1.2 is the block of release 1.1 with its power on the sustained
workload taken down from 134.25 mW to 109.02 mW, below the goal of 124.0
mW, on the same outline, pins, spare reach and decap cells.
Nothing seen at a port changed: every output set, the 264-cycle rate and the
latency are those of release 1.1, and the sky130 reference netlist,
synthesized from the same RTL, matches the routed IHP netlist set for set.
Release 1.1 is what commit 0050c44 rebuilds.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason and result
   * - clock gates on the loader, the lanes and the register file (RTL,
       commit 910c4a7)
     - release 1.1's registers took 48.07 mW, most of it on the free-running
       clock in registers that load in few cycles (``runs/power.rst``, rows
       P1 to P4); 40 gates were added on the enables that select their
       loads, so 7,876 of the 12,261 registers are behind a gate (4,203
       before), and the loader fell from 6.16 to 0.51 mW, the register file
       from 2.46 to 0.07 mW and the lanes' accumulators and results from
       9.85 to 4.49 mW
   * - clock tree for the gated design (flow and constraints, commit
       d593307)
     - clusters of eight within 150 um, drive-2 buffers for light leaves and
       a 0.25 ns clock slew limit (row P5, chapter Clocks, resets and
       timing): 2,531 tree buffers in place of 2,755, and the tree's power
       from 19.80 to 10.41 mW
   * - design review of the gating plan
     - four findings, G1 to G4 (chapter Design review), each fixed in the
       plan or stated for integration; the register-file unit bench now
       checks that registers under a shared gate keep their own select
   * - layout checks in ``make ci``
     - the sign-off's macro, grid and routing checks, which took most of
       CI's hour on the decap-filled layout, run in ``make signoff`` only;
       the flow gate now fails on an illegal placement, an unconnected
       supply, an unrouted or open net and a router violation from the
       flow's own report of the routed database (``runs/ci.rst``)
   * - ``make gate-report``
     - each clock gate's registers, tree, place and enable slack at the slow
       corner (worst enable slack +1.350 ns)
   * - ``scripts/power_table.py``
     - the sign-off's power by unit, class and register group, with each
       group's load duty (``runs/power_1.1.rst``, ``runs/power_1.2.rst``)

What it holds
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - source
   * - RTL
     - commit 910c4a7, the clock gates of rows P1 to P4
   * - layout
     - the flow of ``flow/``, ``constraints/`` and ``tools/`` as of commit
       6f3e874, built from a clean checkout at 8 threads; the flow's last
       change that moves the layout is commit d593307 (the clock tree)
   * - sign-off run
     - ``make signoff`` as one command in a fresh clone of commit 6f3e874
       with an empty ``build/``: it rebuilt everything, ran ``make ci`` in
       951 s, and ``signoff run signoff/uacr.toml --release`` gave SIGNOFF
       PASS, 31 checks passed, the goals check with the power goal met, the
       faults check with all ten planted faults caught and the record check
       17 of 17, in 69 minutes in all (``runs/signoff.rst``, section Release
       1.2 run from a fresh clone)
   * - hand-off package
     - ``make handoff`` in the same clone: 18 files and ``MANIFEST.tsv``,
       601 MB, the manifest naming commit 6f3e874 (clean checkout) and the
       sign-off verdict PASS

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures come from the record run (``signoff run signoff/uacr.toml
--record`` on the build of commit 94a61b0, ``runs/power.rst``), which the
release run at commit 6f3e874 repeated figure for figure, unless the last
column names another run.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - target
     - specification
     - release 1.2
     - run
   * - output rate
     - 264 cycles per output set
     - 264
     - bench ``workload``
   * - latency, transmit handshake to strobe
     - at most 552 cycles
     - 524 worst, 261 best
     - bench ``latency``
   * - sky130 and IHP netlists bit-identical
     - every output set of the sustained workload
     - 290 of 290 sets equal (222 not zero)
     - ``make match``
   * - core clock, slow corner, 5% OCV, 240 ps
     - 126.72 MHz (7.891 ns)
     - setup slack +0.141 ns
     - record run
   * - hold at every corner, 50 ps
     - not negative
     - +0.083 ns (fast corner)
     - record run
   * - ring 20 MHz, scan shift 25 MHz
     - as stated
     - met; shift setup +6.874 ns
     - record run
   * - port budgets (tx 3.9 ns, frame 3.5 ns, dac 2.8 ns, ring 20 ns)
     - from the mean clock arrival
     - met
     - record run
   * - power on the sustained workload, typical corner
     - goal: at most 124.0 mW
     - 109.02 mW
     - record run
   * - DAC output registers at their pins
     - at the inner corner, beside the notch pins
     - median 23.4 um, at most 36.7 um
     - ``make dac-registers``
   * - outline
     - ``die_area_um2`` 5,779,170 to 5,779,180
     - 5,779,176
     - record run
   * - static IR drop per rail
     - 3% from the chip's feed points
     - 0.187% (2.24 mV) on VDD, 0.226% (2.71 mV) on VSS
     - record run
   * - DRC and LVS, no waiver
     - clean
     - clean with the main deck; the kit's extra rules clean when run
       apart on the same layout; density rules not run
     - record run, ``runs/extra_drc.rst``
   * - spare cells
     - every register within 150 um of a complete group
     - 130 groups, 138.2 um at most
     - ``make spare-report``
   * - cells
     - at most 190,000 synthesized
     - 84,665
     - record run

What stays open
~~~~~~~~~~~~~~~

The open items of release 1.1 stand, with these changes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state in release 1.2
   * - global-route reserve
     - 319 tracks over the router's reserve on 266 edges, none over the
       physical capacity; detailed routing is clean
   * - proof of the RTL
     - 1,697 of 39,802 compare points rest on 20,000 random cycles
   * - setup slack
     - +0.141 ns, below release 1.0's +0.177 ns; not traced
   * - clock insertion delay
     - 1.70 to 1.97 ns at the registers, against 1.57 to 1.83 ns in
       release 1.1, because the gated branches carry the gate's own delay
       and the tree balances the rest to them
   * - ``scan_en`` timing
     - not timed in either mode (finding G4); the chapter Integration
       states the settling that the tester must allow
   * - spare flops
     - on the free-running clock (row P7), 0.70 mW
   * - sign-off time
     - the decap cells keep the sign-off's DRC and routing checks slow
       (54 minutes for the whole record run); ``make ci`` no longer runs
       them and took 951 s in the release run (``runs/ci.rst``)

Release 1.1
-----------

Release 1.1 is the block of release 1.0, with the same RTL (commit de6dd1d)
and the same outline, made ready for metal-only changes.
Once the chip's base masks are made, a late logic fix can only rewire metal,
and chip integration expects decoupling under a block's switching logic.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason and result
   * - spare cell groups
     - 123 groups of two inverters, two NAND2, two NOR2, an and-or-invert,
       a 2:1 mux, an XOR, a buffer and a reset scan flop, with their own tie
       cells (1,845 cells, 1.35% of the cell area), so that every register
       lies within 150 um of a complete group (139.9 um at most; chapter
       Floorplan, section Spare cells)
   * - decap cells
     - 60,882 decap cells in 86.7% of the free row area, placed before
       routing so that the router keeps clear of their Metal1; the main DRC
       deck finds no marker (chapter Floorplan, section Decoupling cells)
   * - macro clock buffers sized on the routed wires
     - the spare flops changed the clock tree, and the routed SRAM clock lead
       left its 0.3 to 0.5 ns window; the ECO stage now picks each
       macro clock buffer, or a delay cell, from the extracted lead
       (0.408 to 0.447 ns, ``runs/spares.rst``)
   * - ``make spare-report`` in ``make ci``
     - reports the groups and decap cells and fails on an incomplete or used
       group or a register out of reach; a planted fault shows it failing
   * - ``spares.tsv`` in the package
     - every spare instance with its cell, region and place, for the
       metal-only changes of the chapter Integration

Nothing of the RTL, the constraints or the targets changed.

What it holds
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - source
   * - RTL
     - commit de6dd1d, as in release 1.0
   * - layout
     - the flow of ``flow/``, ``constraints/`` and ``tools/`` as of commit
       1cac3b8, built from a clean checkout at 8 threads; the flow's last
       change that moves the layout is commit b547229
   * - sign-off run
     - a fresh clone of commit b68f4b7 with an empty ``build/``: ``make ci
       clock-report gds views`` rebuilt everything at 8 threads (59
       minutes); the clone was then brought to commit 1cac3b8, which adds
       only the recorded figures and run records, and ``signoff run
       signoff/uacr.toml --release``, the command of ``make signoff``, gave
       SIGNOFF PASS, 31 checks passed, the faults check with all ten planted
       faults caught and the record check 17 of 17, in 51 minutes
       (``runs/signoff.rst``, section Release 1.1 run from a fresh clone)
   * - hand-off package
     - ``make handoff`` in the same clone: 18 files and ``MANIFEST.tsv``,
       627 MB, the manifest naming commit 1cac3b8 (clean checkout) and the
       sign-off verdict PASS, with ``spares.tsv`` among the files

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures come from the release run unless the last column names another run.
Release 1.0's figures are in its own section below.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - target
     - specification
     - release 1.1
     - run
   * - output rate
     - 264 cycles per output set
     - 264
     - bench ``workload``
   * - latency, transmit handshake to strobe
     - at most 552 cycles
     - 524 worst, 261 best
     - bench ``latency``
   * - sky130 and IHP netlists bit-identical
     - every output set of the sustained workload
     - 290 of 290 sets equal (222 not zero)
     - ``make match`` in the release run
   * - core clock, slow corner, 5% OCV, 240 ps
     - 126.72 MHz (7.891 ns)
     - setup slack +0.131 ns
     - release run
   * - hold at every corner, 50 ps
     - not negative
     - +0.086 ns (fast corner)
     - release run
   * - ring 20 MHz, scan shift 25 MHz
     - as stated
     - met; shift setup +6.405 ns
     - release run
   * - port budgets (tx 3.9 ns, frame 3.5 ns, dac 2.8 ns, ring 20 ns)
     - from the mean clock arrival
     - met
     - release run
   * - DAC output registers at their pins
     - at the inner corner, beside the notch pins
     - median 23.7 um, at most 37.8 um
     - ``make dac-registers`` in the release run
   * - outline
     - ``die_area_um2`` 5,779,170 to 5,779,180
     - 5,779,176
     - release run
   * - signals Metal1 to Metal5, grid on Metal5 and TopMetal1
     - TopMetal2 left to the chip
     - as stated
     - release run
   * - static IR drop per rail
     - 3% from the chip's feed points
     - 0.270% (3.24 mV) on VDD, 0.180% (2.16 mV) on VSS
     - release run
   * - DRC and LVS, no waiver
     - clean
     - clean with the main deck; the kit's extra rules clean when run
       apart on the same layout; density rules not run
     - release run, ``runs/extra_drc.rst``
   * - cells
     - at most 190,000 synthesized
     - 91,031
     - release run

What stays open
~~~~~~~~~~~~~~~

The open items of release 1.0 below stand, with these changes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state in release 1.1
   * - global-route reserve
     - 485 tracks over the router's reserve on 389 edges, none over the
       physical capacity; detailed routing is clean
   * - proof of the RTL
     - 1,688 of 39,802 compare points rest on 20,000 random cycles
   * - setup slack
     - +0.131 ns, below release 1.0's +0.177 ns; which of the layout's
       changes took the difference was not traced
   * - spare cells in use
     - no metal fix has been made with the spares, so their use is
       described (chapter Integration, section Metal-only changes) but not
       tried on this layout
   * - sign-off time
     - the decap cells make the DRC and routing checks about three times
       slower (``runs/spares.rst``), so ``make ci`` and ``make signoff``
       take about an hour each

Release 1.0
-----------

Release 1.0 of ``uacr`` is the block signed off on IHP SG13G2 at
126.72 MHz, with the sky130 reference netlist that gives the same output set
by set.
Commit 3497205 rebuilds it; later commits build releases 1.1 and 1.2.
It is what chip integration receives: the views, the reference netlist and
its workload result, the DAC pin order, the scan chain order, the supply
feed points and a manifest, built by ``make handoff`` (chapter
Integration).

What it holds
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - source
   * - RTL
     - commit de6dd1d, the last change of ``rtl/`` (the ring node's
       resynchronization after its own reset).
       The RTL was frozen at commit 0b74ac0 and changed once since, for a
       review case, keeping the outline.
   * - layout
     - the flow of ``flow/``, ``constraints/`` and ``tools/`` as of commit
       627ce55, built from a clean checkout at the pinned count of
       8 threads (``THREADS`` in the Makefile).
       The flow's last change that moves the layout is commit b7b12b6 (the
       DAC registers at their pins).
       The outline is 2,473.92 x 2,336.04 um less its northeast quarter,
       ``die_area_um2`` 5,779,176.
   * - sign-off run
     - ``make signoff`` in a fresh clone of commit 627ce55, which
       rebuilt everything and ran ``signoff run signoff/uacr.toml
       --release``: SIGNOFF PASS, 31 checks passed, the faults check with all nine planted faults caught and the record check within its bounds, in 27 minutes (``runs/signoff.rst``, section Release run
       from a fresh clone).
   * - hand-off package
     - ``make handoff`` in the same clone, after the sign-off run:
       17 files and ``MANIFEST.tsv``, 618 MB, the manifest naming commit 627ce55 (clean checkout) and the sign-off verdict PASS.

Hand-off package
~~~~~~~~~~~~~~~~

``make handoff`` writes ``build/handoff``.
The package is built, not kept in the repository; the manifest ties it to
the commit and the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``uacr.gds``
     - the layout without fill, the very file that the sign-off run read
   * - ``uacr.lef``
     - the L-shaped abstract: pins, supply straps, and Metal1 to TopMetal1
       blocked over the L
   * - ``uacr.v``
     - the routed netlist without fill cells, the one that the reference
       match ran
   * - ``uacr_slow_1p08V_125C.lib``, ``uacr_typ_1p20V_25C.lib``,
       ``uacr_fast_1p32V_m40C.lib``
     - timing models, each written in a session with only its own corner
       loaded
   * - ``uacr_<corner>.spef``
     - parasitics of the routed layout at each corner
   * - ``uacr_func.sdc``, ``uacr_shift.sdc``
     - the constraints of each mode, as applied to the routed layout
   * - ``uacr_sky130.v``
     - the sky130 reference netlist of the same RTL
   * - ``dac_match.tsv``, ``dac_match.txt``
     - ``dac_data`` of the two netlists set by set on the sustained
       workload, and the count of sets and of non-zero sets
   * - ``dac_pins.tsv``
     - the notch pin order (pin, edge, layer, offset from the inner corner,
       x, y), written from the routed DEF and checked against the chapter
       Interface
   * - ``scan_chains.tsv``
     - every flop of the nine scan chains by position
   * - ``feed_points.toml``
     - the 288 VDD and 272 VSS feed points on the TopMetal1 straps
   * - ``MANIFEST.tsv``
     - each file's sha256 and size, the commit, and the verdict and figures
       of the sign-off run that the files come from

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures come from the release run unless the last column names another run.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - target
     - specification
     - release 1.0
     - run
   * - output rate
     - 264 cycles per output set
     - 264
     - bench ``workload``
   * - latency, transmit handshake to strobe
     - at most 552 cycles
     - 524 worst, 261 best
     - bench ``latency``
   * - sky130 and IHP netlists bit-identical
     - every output set of the sustained workload
     - 290 of 290 sets equal (222 not zero)
     - ``make match`` in the release run
   * - core clock, slow corner, 5% OCV, 240 ps
     - 126.72 MHz (7.891 ns)
     - setup slack +0.177 ns
     - release run
   * - hold at every corner, 50 ps
     - not negative
     - +0.088 ns (fast corner)
     - release run
   * - ring 20 MHz, scan shift 25 MHz
     - as stated
     - met; shift setup +6.417 ns
     - release run
   * - port budgets (tx 3.9 ns, frame 3.5 ns, dac 2.8 ns, ring 20 ns)
     - from the mean clock arrival
     - met
     - release run
   * - DAC output registers at their pins
     - at the inner corner, beside the notch pins
     - median 23.4 um, at most 36.7 um
     - ``make dac-registers`` (``runs/dac.rst``)
   * - outline
     - ``die_area_um2`` 5,779,170 to 5,779,180
     - 5,779,176
     - release run
   * - signals Metal1 to Metal5, grid on Metal5 and TopMetal1
     - TopMetal2 left to the chip
     - as stated
     - release run
   * - static IR drop per rail
     - 3% from the chip's feed points
     - 0.207% (2.49 mV) on VDD, 0.180% on VSS
     - release run
   * - DRC and LVS, no waiver
     - clean
     - clean with the main deck; the kit's extra rules clean when run
       apart; density rules not run
     - release run, ``runs/extra_drc.rst``
   * - cells
     - at most 190,000 synthesized
     - 91,031
     - release run

What stays open
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - reason
   * - density rules
     - The GDS holds no fill; the density rules can only run after the
       chip's fill.
   * - global-route reserve at the inner corner
     - 515 tracks over the router's reserve on 415 edges, none over the
       physical capacity, mostly where the DAC registers meet the notch
       (``runs/dac.rst``); detailed routing is clean.
   * - proof of the RTL
     - 1,697 of 39,802 compare points, in the lanes' gain interpolation,
       rest on 20,000 random cycles instead of a proof.
   * - surviving mutants
     - 2 of 30: the gain memory wrapper's read register without reset, and
       one bit of the gains' saturation compare; neither changes the ports
       in a run that the bench can afford.
   * - mailbox payload under a reset
     - the skew of its unreset bits is not simulated; RTL simulation clears
       them all at once.
   * - ring conditions on the host
     - idle bytes between packets; one request at a time; at least five
       idle bytes after a response time-out.
       Packets that arrive while the node resynchronizes are lost, and a
       packet leaving ``ring_out`` when the ring reset is asserted is cut
       (chapter Interface, section Resets).
   * - bench margins
     - The register-file bench times every address with one write cycle
       and requests synchronous to ``clk``; the bench's ring host sends
       exactly seven idle bytes after a ring reset, with no margin over the
       five that the node needs plus its two synchronizer cycles.
   * - clock report
     - ``make clock-report`` bounds only the SRAM clocks' lead on the
       registers; the skew is judged by the sign-off's clocks check.
   * - setup slack
     - +0.177 ns, below the +0.367 ns of the layout before the closure work,
       from the changed netlist's placement (``runs/dac.rst``).
