Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and worked concrete cases through it.
A second review of the plan found the cases D1 to D6.
The change that D6 led to, the ring node's resynchronization after its own
reset, was reviewed by reading before it was made, and its findings are the
rows N1 to N4.
Each row below is a fault that the case showed, the change that followed and
the test or run that covers it.
Rows marked "found in the specification" came up while the schedule and the
mailbox were written down.
The clock gating of release 1.2 (chapter Clocks, resets and timing, Clock
gating) changed the clock structure and was reviewed in the same way, given
only the specification and the plan, with the cases of a late enable, a gate
in scan shift, a register that must load in the first cycle after a reset, a
gated register at a macro and a ring reset.
Its findings are the rows G1 to G4.
For release 1.3 the RTL of release 1.2 was read against the specification,
the interface and clocking chapters and the gating change, with the ordinary,
limit, error and reset cases worked through it.
It showed no functional fault, and its two findings are the rows S3 and S4.
For release 1.3.1 the RTL of release 1.3 was read at its limits, errors and
mode changes: each reset alone in mid-traffic and the first access after it,
the ring's error cases, the loader's frame errors and back-pressure, the
tracker at 2% either way and at the bank rotation's wrap, the writer's
underrun, the combiner's saturation, and ``test_mode`` and ``scan_en`` at 0.
It found no functional fault, and its one finding is the row S5.
For release 1.3.2 the hand-off package of release 1.3.1 was read as a chip
integrator reads it: the LEF, the six Liberty models, the netlist, the SPEF
headers, the SDC, the pin, feed point, scan chain and spare tables, and the
chapter Integration.
The files agree on ports, pins and budgets, and its three faults are the
rows H1 to H3.
That reading did not cover the SPEF beyond its headers, the antenna figures
against the layout, or the GDS beyond its layer extents, the notch, the
labels and the macro placement.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A sample taken one cycle before the write slot's bank edge waited 265
       cycles, and with 288 cycles from slot to strobe the worst case was 553,
       over the limit of 552.
     - medium
     - The writer's holding register is the only buffer, the write slot is
       followed at once by the Farrow pass, and the tap window starts before
       it. The worst case is 524 cycles (chapter Interface, Latency).
     - bench run ``latency``: arrival phase swept over all 264 cycles,
       ``FIGURE latency_cycles``
   * - R2
     - At mu = 0.5 the cubic weights sum to 1.25 in magnitude, so
       alternating full-scale input gives 40,959, which wrapped to -24,577 in
       a 16-bit history word.
     - medium
     - The Farrow rounds and saturates each component to 16 bits, in the RTL
       and the model alike.
     - bench run ``latency``, second part: full-scale pairs at mu = 0.5
   * - R3
     - A 20 ns core reset during a ring write was missed by the ring side's
       synchronizer about 28% of the time, and the core then wrote the
       register again after the reset.
     - high
     - The core-reset status is held until the fill ends (over 512 cycles);
       the core serves nothing after a reset until it has seen the request
       low; the ring side ends a pending request with status 0x01 when it
       sees the status.
     - bench run ``reset_ring``: 104 ``rst_n`` pulses of 10, 40, 80 and
       200 ns at 26 offsets across a ring write
   * - R4
     - No memory had a known state after power-up or after a core reset, so
       gate-level simulation gave X and the two kits' dies could differ; a
       core reset alone also left stale pointers.
     - high
     - A fill pass after every core reset zeroes the delay line, both gain
       halves and every history, and sets every path to delay 2.0, rate 1.0
       and step 0, before ``tx_ready`` and ``frame_ready`` rise.
     - bench run ``core_reset`` (mid-traffic, mid-frame-load, access in the
       first allowed cycle); gate-level simulation from random and all-ones
       starts
   * - R5
     - A path at rate 0.98 from delay 2 reached the end of the delay line
       after 0.213 s, and a non-zero step drove the rate past 2% without
       bound.
     - medium
     - The update pass keeps the distance within 2 to 2,046 by advancing the
       pointer by exactly one sample at a limit, saturates the rate at
       0.98 and 1.02, and sets sticky status bits.
     - bench run ``tracker``
   * - R6
     - Two stacked lane sandwiches in a 1,282 um quarter left bands of about
       232 um, too small for the lane's cells once routed.
     - high
     - Each lane's placement region covers its whole height across the full
       arm width, band and strip together.
     - placement at full size, lane densities 54.6% to 70.1% at 62%
       utilization, routed with no overflow past capacity
       (``runs/outline.rst``)
   * - R7
     - In the southeast arm a channel on the notch side was cut off from the
       lanes' bands by the macros, which block Metal1 to Metal4.
     - medium
     - The southeast arm's macros sit against its east edge, and the strip on
       its west side carries the traffic and the DAC registers of channels
       0 and 1.
     - global and detailed routing (``runs/outline.rst``);
       ``scripts/check_floorplan.py`` holds the macros' sides and pins
   * - R8
     - The 833 um bank cluster and the 784 um tracker memory did not fit side
       by side in a 1,282 um quarter.
     - medium
     - The tracker memory sits above the upper bank pair, and its pointer
       register reaches the bank address registers in one cycle.
     - routed timing at the slow corner: every register-to-register path,
       these included, has positive setup slack (``runs/outline.rst``);
       the paths were not reported apart
   * - D1
     - At the plan's minimum delay of 2.0 the newest sample had zero Farrow
       weight, so no output set contained it in its own period and the true
       latency was one period over the limit.
     - high
     - The tracker limits the integer distance to 2 to 2,046 with any
       fraction, so delays go down to 1 + 2^-21; an output set contains a
       sample when its weight is not zero.
     - bench run ``latency`` at delay 1.5
   * - D2
     - With a registered input stage and a separate one-entry buffer, a
       source that held ``tx_valid`` high had a second sample taken, which
       either waited a second period (811 cycles) or was lost.
     - medium
     - The holding register is the only buffer; ``tx_ready`` falls at the
       accepting edge and rises when the held sample leaves in the write
       slot.
     - bench run ``flow`` with ``tx_valid`` held high
   * - D3
     - The core's request synchronizer, cleared to 0 by a core reset, showed
       a false low request, so the core served a pending request again after
       the reset.
     - high
     - The core's request synchronizer starts at 1 after a reset.
     - bench run ``reset_ring``
   * - D4
     - A reset of one side cleared the mailbox payload bit by bit while the
       other side was reading it.
     - medium
     - The request bundle and response word have no reset, and the core
       copies the bundle when it first sees the request.
     - bench run ``flow`` (36 ring resets across a write);
       RTL simulation clears all bits at once, so the skew itself is not
       simulated
   * - S1
     - Found in the specification: after a ring reset, a ring-side
       acknowledge synchronizer cleared to 0 would let the ring start a new
       request while the core still held the old acknowledge, and take that
       acknowledge as the new response.
     - high
     - The ring's acknowledge and core-status synchronizers start at 1, and
       the ring starts no request until it has seen the acknowledge low.
     - bench run ``flow`` (requests right after a ring reset)
   * - S2
     - Found in the unit simulation of the ring node: a ring reset while the
       core was held by a commit let the ring raise a new request, and the
       core's late acknowledge of the old write was taken as its answer, with
       the wrong data and status done.
     - high
     - A core that sees the request fall before acknowledging completes the
       access and never acknowledges it.
     - bench run ``commit_reset``: 27 ring resets while a commit is held,
       each followed by a new request
   * - D5
     - A host write of a path's tracker fields could be overwritten by the
       update pass that reads and writes the same path, or by the fill after
       a core reset.
     - medium
     - The host writes the path fields only through ``PATH_COMMIT``, which
       the tracker applies inside its own update pass; a ring request that
       reaches the core during the fill is answered with status 0x01 and not
       carried out.
     - bench run ``commit_reset``: nine delay commits to one path landing
       at phases 200 to 222, in the cycles in which the update pass reads
       and writes back that path's step among them; bench run
       ``reset_ring``: a ``SCALE`` write and a ``PATH_COMMIT`` during the
       fill, answered with status 0x01 and not carried out
   * - D6
     - A ring reset of the block alone while a foreign packet passed left the
       parser between packets in mid-packet, so a payload byte equal to the
       block's request header (0x81 or 0xA1) was decoded and a register
       written.
       The first answer, six idle bytes from the upstream node after the
       reset, was a condition that node cannot know to keep.
     - high
     - After its ring reset the node decodes nothing until it has seen five
       consecutive bytes of 0x00 (chapter Interface, Ring resynchronization).
     - bench run ``commit_reset``, ring part
   * - N1
     - Forwarding a cut packet's tail during resynchronization moved the
       hazard downstream: the next node, between packets after seeing only
       zeros, took a payload byte with bit 7 set as its own header.
     - high
     - Until it is synchronized the node sends an idle byte in place of
       every byte that arrives, and the packets in that window are lost.
     - bench run ``commit_reset``, ring part: only idle bytes and whole packets on
       ``ring_out`` after every release
   * - N2
     - A request for the block in the first cycle after the release was
       forwarded and returned to the host as a request.
     - medium
     - Covered by N1's fix; the specification states that such a request is
       lost without a response.
     - bench run ``commit_reset``, ring part: a request in the first cycle after the
       release
   * - N3
     - Waiting for six idle bytes left a node blind under a host that polls
       with one idle byte between packets, and the stated host condition
       could not be kept; five zero bytes already fix the framing.
     - medium
     - The node synchronizes after five consecutive bytes of 0x00, and the
       host sends at least five bytes of 0x00 after a response time-out.
     - bench run ``commit_reset``, ring part: a request right after exactly five idle
       bytes, served in the first allowed cycle
   * - N4
     - A ring reset while a packet leaves ``ring_out`` completes it
       downstream with zero bytes, so the next node carries out a cut write,
       and a cut response reads as a shorter value with status done.
     - medium
     - None in the design, since ``ring_out`` is zero in reset; the
       specification states the outcome and no longer says that a pending
       request is dropped without a response.
     - chapter Interface, Ring reset; bench run ``commit_reset``, ring part checks the
       bytes that leave ``ring_out`` during and after each reset
   * - G1
     - The plan said that every gated register loses its feedback
       multiplexer. Under a gate shared by registers with narrower
       conditions, a write of ``SCALE`` would then also load ``FRAME_LEN``
       and the channel map, a set start would count ``FRAME_COUNT``, and any
       event would count ``UNDERRUN_COUNT``.
     - high
     - Only a register whose condition equals its gate's enable drops its
       select. The configuration, status, limit and counter registers and a
       lane's fill and frame registers keep their own select under a shared
       gate, as the plan now states.
     - unit bench ``make regfile-bench`` (every register read back after the
       writes, W1C against events, counter saturation); bench runs
       ``regmap`` and ``commit_reset``
   * - G2
     - The plan chose each macro's clock tap by arrival alone, so a tap behind
       a clock gate beside a lane's macros would clock the macro only in the
       gate's cycles and give stale read data.
     - medium
     - The flow takes only nets with no gate between them and the root, as it
       already did; the plan now states it.
     - sign-off ``gatesim`` (the bench on the routed netlist); the tree
       stage's log names each macro's clock net
   * - G3
     - Read as the strobe of the register's own stage, the enable of a lane's
       frame registers would pass the edge one cycle late, so the last group
       of a frame and the last fill word would not be written.
     - medium
     - The enable is the strobe that arrives with the register's input
       (``frame_write``, ``fill_write``, ``farrow_valid`` at the lane's
       input), as in the RTL; the plan now says so.
     - bench runs ``frames``, ``loader`` and ``flow``; sign-off ``gatesim``
   * - G4
     - ``scan_en`` is held constant in both timed modes, so its paths to the
       scan flops' selects and the gates' test enables are never timed.
     - low
     - From release 1.3, ``scan_en`` is a timed input of the shift mode on
       both clocks. Its own buffer tree has a branch for each clock and a
       delay cell ahead of the ``clk`` branch, which keeps hold at the
       ``clk`` registers when ``scan_en`` changes at the ``ring_clk``
       registers' arrival (chapter Clocks, resets and timing, Scan enable).
     - ``make scan-enable-report`` (worst setup and hold from each clock's
       budget to each clock's loads, both edges, slow and fast corners);
       sign-off ``slack`` in the shift mode; runs, Scan enable
   * - S3
     - Found in the routed netlist: the chapter Interface said that every
       input except the clocks and resets enters a register at the block
       edge through no more than the handshake's enable logic, but
       ``frame_last`` reaches ``frame_ready``, ``pending``, ``word`` and
       ``write_ptr`` through the loader's frame checks, the add of its entry
       pointer and the compare of its occupancy, ten logic cells at most.
       ``frame_valid`` and ``ring_in`` have such logic too, and ``scan_out``
       is gated with ``scan_en``.
     - medium
     - The chapter Interface, section Logic at the ports, gives each port's
       first registers, logic levels, cells and slack at the slow corner
       from the routed netlist, and names the inputs whose setup is that of
       a path. The RTL is unchanged, because the ports' cycle behaviour must
       stay that of the sky130 part.
     - ``make port-report``: the cone of every port walked on the routed
       netlist, with its worst setup path; ``make port-faults``: a bypassed
       register on ``frame_valid``'s path changes its row, and a loop, an
       open port, a cell without Liberty and an untimed port stop the report
   * - S4
     - The term that keeps ``SET_COUNT`` from counting a set start in the
       first cycle after a fill acts only if a set start meets that cycle.
       The first set start comes at least 263 cycles after the fill ends, so
       the term was read as dead logic.
     - low
     - A simulation assertion in the register file, run in all twelve bench
       runs, never saw both events together, over 124 fills and 3,110 set
       starts. The term was then removed, so ``SET_COUNT`` counts every set
       start.
     - bench run of every test with the assertion, and the same runs on a
       copy with the term always active, where the assertion fired in every
       run (runs, Set count)
   * - S5
     - The chapter Interface, section Register ring, said that bytes arriving
       during an inserted response wait in the buffer and that idle bytes are
       dropped only while the buffer holds bytes. The node drops idle and
       taken-off bytes during the response too. With a core that answers in
       one cycle, 8 idle bytes, the read request 0x81 0x10 00 00 00 00, 11
       idle bytes and a packet 0x82 5A 5B 5C 5D 5E for another node, the
       idle bytes that arrive while the response is sent are dropped and the
       packet keeps its delay of three cycles. A copy of the node built to
       the text delays it by two more cycles.
     - documentation; seen at ``ring_out``
     - The forwarding rules are written from the RTL for every kind of byte
       in each of the node's states, with the added delay that results, and
       the pending rule and the response times are given to the edge. The
       RTL is unchanged, because the port behaviour must stay that of the
       sky130 part.
     - ``make ring-bench``: the node alone against a model of the chapter,
       byte for byte, in the failing case and the forwarding, pending,
       buffer, reset and status cases; the faults ``ring_idle_buffered``
       (the old rule) and ``ring_pending_early`` make it fail
   * - H1
     - The LEF abstract blocked Metal1 to TopMetal1 over the whole L, so all
       270 signal pins and the 64 TopMetal1 supply straps lay inside the
       blockage of their own layer, and the view check required that
       blockage. A chip router that honours a macro's blockage finds no
       access point on the DAC pins from the notch, nor on any other pin.
     - high, integration
     - Each pin is cut out of the blockage on its own layer, grown by a
       track pitch or the layer's widest spacing (0.60 um on Metal2 and
       Metal3, 2.28 um on TopMetal1), with the block's wires inside a
       cut-out given as second ports. The view check requires the blockage
       except the cut-outs and fails on a blockage within spacing of a pin.
     - ``make abstract-route`` (in ``make ci``): every signal pin routed in a
       test chip and a TopVia2 on every strap, with no wire within spacing
       of the blockage; the faults ``abstract_pins_blocked`` (release
       1.3.1's blockage, which the router still crosses, so only the
       clearance rule fails it) and ``abstract_notch_blocked`` make it fail
       (``runs/abstract_route.rst``)
   * - H2
     - The package's only netlist was the timing and simulation netlist,
       without supplies or physical cells, while the GDS holds 65,592
       decap cells and 1,338 antenna diodes. A flat chip LVS against it
       reports every decap and diode as extra devices and every supply
       inside the block as open, and a chip that black-boxes the block was
       not told its pin labels.
     - medium, integration
     - An LVS netlist (``uacr.cdl``) written from the routed database with
       every cell that holds devices and every supply connection, the
       kit's subcircuits referenced; the chapter Integration names the
       netlist for each use and the black box's labels and layers.
     - ``make lvs-netlist`` (in ``make ci``): the netlist against the
       routed DEF, instance for instance and pin for pin; the faults
       ``lvs_decap_left_out`` and ``sram_array_supply_open`` make it fail
       (``runs/lvs_netlist.rst``)
   * - H3
     - The six models lay in one folder, all of cell ``uacr``, and
       ``*slow_1p08V_125C.lib`` matched both the shift and the func model
       of that corner, with the shift model first in order, so a func
       session that links by corner took the shift mode's arcs.
     - medium, integration
     - Each mode's models and SDC in a folder of their own (``func/``,
       ``shift/``) with names that give mode and corner; the chapter says
       which to link in which chip mode.
     - ``make handoff``: the manifest lists each model under its folder,
       holds it equal to the view that the model check passed, and fails
       on any file that it does not list
