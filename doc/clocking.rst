Clocks, resets and timing
=========================

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func mode
     - shift mode
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - ``clk``
     - 7.891 ns (126.72 MHz)
     - 40 ns
     - 240 ps
     - 50 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 50 ns (20 MHz), up to 1 us
     - 40 ns
     - 1 ns
     - 50 ps

The core clock is exactly 264 times the 480 kS/s sample rate, so one output
set leaves every 264 cycles and no rate adaptation is needed.
The two clocks are asynchronous.
The only crossing is the register mailbox: the ring side passes a held
request bundle and a request flag, and the core returns a held response word,
an acknowledge flag and the core-busy flag.
Each flag passes through a two-flop synchronizer.
Every path of the crossing is bounded by a maximum delay of one core period,
counted without clock latency, and has no hold check, because the held
bundle is stable for at least two cycles of the receiving clock before the
synchronized flag that qualifies it.

Timing budget at the slow corner
--------------------------------

The slow corner is 1.08 V and 125 C, with 5% on-chip variation on cells and
nets, early and late.

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - period
     - 7.891
   * - setup uncertainty
     - -0.240
   * - derate on about 7 ns of launch path and clock
     - -0.35
   * - register clock-to-output and setup
     - -0.55
   * - left for logic and wire between registers
     - about 6.7

A 512-word IHP macro takes 6.42 to 6.66 ns from its clock to read data at the
slow corner, and 6.74 ns or more once derated.
Read data therefore go straight into the wrapper's capture register, and the
macro clock pins are to arrive 0.3 to 0.5 ns ahead of the registers around
them, which leaves about 1 ns of slack.
The 64-word and 256-word macros take 5.15 to 5.56 ns.
The macro inputs need up to 0.85 ns of hold at the slow corner, which the
early macro clock covers in part and hold repair covers in full.
Every macro input is driven by the wrapper's input register, placed next to
the macro.

Each 16 x 16 multiplier is split into two stages, partial products and the
carry-propagate add.
Long wires (the Farrow's history writes, the frame writes, the active half
and the pair sums that cross the inner corner, up to about 2 mm) are
registered when they leave their unit and again when they arrive, and the
schedule counts these cycles.
The lane results stay in their arm and go from the lane's result register
straight into the adders of the arm's combiner part.

Ports
-----

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
     - left inside the block
   * - transmit
     - ``clk``
     - 3.9 ns
     - 3.9 ns
     - about 3.7 ns in, 3.7 ns out
   * - frame
     - ``clk``
     - 3.5 ns
     - 3.5 ns
     - about 4.1 ns in, 4.1 ns out
   * - DAC output
     - ``clk``
     - 
     - 2.8 ns
     - about 4.8 ns from register to pin
   * - ring
     - ``ring_clk``
     - 20 ns
     - 20 ns
     - about 29 ns

The delays count from the mean clock arrival at the block's registers, so
clock insertion delay does not eat into them.
Every input is driven by an sg13g2_buf_4 and every output drives 10 fF, and
no net may have a fanout above eight.
In the shift mode ``scan_in`` and ``scan_out`` have 10 ns each way, a quarter
of the 40 ns period, and ``rst_n`` and ``ring_rst_n``, which then act
directly, have 10 ns on their own clock.
The functional ports keep their budgets in the shift mode.
``rst_n`` and ``ring_rst_n`` are asynchronous inputs into the reset
synchronizers and are bounded like the mailbox crossing.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
a two-flop reset synchronizer in their own domain.
Behind the core synchronizer, every core unit (the sequencer, fill, writer,
delay line, tracker, Farrow, each lane, the loader, both combiner parts and
the register file) has a two-flop reset stage of its own, whose clear is the
synchronized core reset.
The core reset is therefore asserted asynchronously everywhere, and released
in every unit on the same edge, the fourth after ``rst_n`` rises, from a
register beside the unit's own flops.
Only control state, valid bits, counters and what a port or a register read
shows are reset.
Pipeline data and payloads have no reset, because each is written before
anything reads it, so the outputs do not depend on their state at power-up.
In ``test_mode`` the synchronizers and the unit stages are bypassed.
A reset of one domain alone leaves the other working, as the chapter
Interface describes.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - 7.891 ns and 50 ns
   * - shift
     - 1
     - timed input
     - both 40 ns

Scan flops replace every flop after the floorplan, and the chains are
stitched by placement after the first global placement.
There are eight chains on ``clk`` and one on ``ring_clk``, one clock domain to
a chain, and no chain ends on the first stage of a synchronizer.
The stitcher and ``make check-floorplan`` know such a flop by its name
(``first_q`` of a synchronizer wrapper) or by a data input that comes,
through buffers and inverters alone, from a port, a constant or a register
of the other clock.
By that rule the input registers of ``frame_data`` and ``ring_in`` and the
core's copy of the mailbox bundle stay off the chain ends as well.
Clock gates take ``scan_en`` as their test enable, so every gated register
shifts.

In the shift mode ``scan_en`` is free, so that mode times the scan paths
and also every functional path through a flop's data input, at 40 ns.
The func mode times the functional paths at 7.891 ns with ``scan_en`` at 0,
which covers a capture at the functional period.
The shift mode adds the capture at 40 ns, the change of ``scan_en`` itself
and the shift, and its worst register-to-register setup slack is 6.8 ns.

Scan enable
-----------

The tester drives ``scan_en`` like the scan inputs, within 0 to 10 ns of the
edge at each clock's registers, so the constraints give it an input delay on
``clk`` and another on ``ring_clk``.
Every path from it is timed against both, for both edges, with setup at
40 ns.
The two clocks reach their registers at different times.
On the routed layout the ``ring_clk`` registers see their edge about
0.45 ns after the pin at the slow corner, and the ``clk`` registers 1.79 to
2.02 ns after it.
A change of ``scan_en`` at the ``ring_clk`` registers' arrival must not reach
a ``clk`` register before that register's own edge and hold time.
This asks the tree to the ``clk`` loads for at least about 1.7 ns at the
slow corner and 0.7 ns at the fast one.

``scan_en`` reaches 12,131 scan selects, the test enables of the 72 clock
gates and the nine gates of ``scan_out``.
Repair would buffer it as a chain that taps its loads all along.
On the layout of release 1.2 that chain was up to 8 ns deep at the slow
corner and reached some loads 0.35 ns after the pin at the fast corner.
The layout therefore builds a tree of its own after the port buffers.
The loads are cut into groups of seven by place, each driven by a buffer at
its centre, and the buffers are grouped by eight in the same way up to a
single top buffer for each clock.
A leaf keeps one pin below the fanout limit, so that a metal fix can take
the scan enable of a spare flop that it splices into a chain from any leaf.
The buffers are of drive 2 at the leaves, then 4, 8 and 16.
The ``clk`` branch has five levels for its 12,029 loads and the ``ring_clk``
branch three for its 183, and the port buffer drives both branches.
An ``sg13g2_dlygate4sd3_1`` between the port buffer and the ``clk`` branch
adds about 0.66 ns at the slow corner and 0.29 ns at the fast one.
The tree's cells are kept from repair in the func mode, where ``scan_en`` is
constant and repair would take them apart again, but its nets remain open to
repair.

``make scan-enable-report`` times ``scan_en`` on the routed layout in the
shift mode, one corner to a session.

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - worst setup slack
     - 13.994 ns (to ``scan_out[4]``)
     - 17.600 ns (to ``scan_out[8]``)
   * - worst hold slack, ``ring_clk`` budget to ``clk`` loads
     - 1.093 ns
     - 0.387 ns
   * - worst hold slack, ``clk`` budget to ``clk`` loads
     - 2.392 ns
     - 0.925 ns
   * - worst hold slack at the ``ring_clk`` loads
     - 1.157 ns
     - 0.387 ns
   * - insertion at the ``clk`` loads
     - 2.523 to 4.143 ns
     - 1.002 to 1.615 ns
   * - insertion at the ``ring_clk`` loads
     - 1.126 to 1.380 ns
     - 0.408 to 0.501 ns
   * - largest slew at a load
     - 0.939 ns
     - 0.342 ns

The slow corner's figures above come from ``build/uacr/scan_enable/slow.log``
and the fast corner's from ``fast.log``.

Clock gating
------------

A register of the core domain that is loaded in few cycles sits behind a
clock gate (``uacr_clock_gate``, an integrated gate with a latch and a test
enable), whose enable is the condition that used to select the register's
load.
Where the enable is exactly that condition, the register loads on every edge
of its gated clock and its feedback multiplexer is gone.
Where one gate serves registers with narrower conditions (the configuration
registers, each selected by its address, the status and limit registers,
the two counters, and a lane's fill and frame registers), the gate's enable
is the union of the conditions and each register keeps its own select.
A register whose value is used only behind a strobe (an address or a data
word that travels with a valid bit) takes as its enable the strobe that
arrives with its input, one stage before the valid bit that travels with the
register, so it changes only in the cycles in which that valid bit says it
is used.
In a lane these are the ``fill_write``, ``frame_write`` and ``farrow_valid``
inputs, which come from the leave registers of the fill, the loader and the
Farrow.

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - registers
     - enable
   * - loader
     - ``u_gate_input``
     - 77: the input word, its entry, position, group and last flag
     - ``frame_valid & frame_ready`` (a transfer)
   * - loader
     - ``gen_entry[e].u_gate``, four
     - 9 each: the entry's group address and last flag
     - ``input_store`` and ``input_entry == e``
   * - loader
     - ``gen_entry[e].gen_word[p].u_gate``, sixteen
     - 64 each: one word of one entry
     - ``input_store``, ``input_entry == e`` and ``input_position == p``
   * - loader
     - ``u_gate_dispatch``
     - 265: the write group towards the lanes
     - ``dispatch``
   * - each lane
     - ``u_gate_frame``
     - 81: fill address, frame address and frame data
     - ``fill_write | frame_write`` at the lane's input
   * - each lane
     - ``u_gate_farrow``
     - 35: history slot and Farrow sample
     - ``farrow_valid`` with the lane's slot, at the lane's input
   * - each lane
     - ``u_gate_result``
     - 328: the four channels' result registers
     - ``run`` and ``phase == 1``
   * - register file
     - ``u_gate_command``
     - 41: the copied request bundle
     - the request is taken
   * - register file
     - ``u_gate_response``
     - 32: the response word
     - the access is done
   * - register file
     - ``u_gate_config``
     - 186: scale, frame length, channel map, path fields
     - a write, or the reset
   * - register file
     - ``u_gate_commit``
     - 104: the commit fields
     - a commit write
   * - register file
     - ``u_gate_status``
     - 84: status, delay and rate limits, underrun count
     - a write, any event, or the reset
   * - register file
     - ``u_gate_count``
     - 48: set and frame counters
     - a set start or a frame swap, or the reset

Together with the gates that were already there (the Farrow stages, the
tracker update, the lane accumulators and the combiner pipeline), 72 gates
cover 7,876 of the 12,131 registers.
A gate of registers with a reset value passes the clock while the unit's
reset is asserted.
A simulator applies an asynchronous reset only at an edge of the reset or
of the clock, and a reset that is low from time zero has no edge, so the
reset values would otherwise never reach these registers in simulation.
In silicon the reset acts without a clock either way.

The enable is a register output or a few gates behind one, except for the
loader's input gate, whose enable comes from ``frame_valid`` through the
port buffer.
The gate's latch is open while its clock is low and closes at the rising
edge, so the enable must settle before the gate's clock pin rises, which is
earlier than at the registers behind the gate by the depth of the tree below
it.
Static timing checks each gate's enable against the gate's own clock
arrival, with the setup of the latch, at the slow corner in both modes.
No gate is on ``ring_clk``.
In the shift mode ``scan_en`` is the test enable of every gate, so every
gated register shifts, and in the capture cycle the gates act as in the
func mode.

Before the tree is built each gate is moved to the centre of its registers,
and the tree below it is built from the gate's output, so the tree buffers
below a closed gate do not switch either.
``make gate-report`` gives each gate of the routed layout with its
registers, the tree buffers below it, the span of its registers (width plus
height of their bounding box), its clock arrival against theirs and the
setup slack of its enable at the slow corner.
In the release 1.2 layout:

.. list-table::
   :header-rows: 1

   * - gates
     - registers each
     - tree buffers each
     - span
     - gate clock, registers' mean clock
     - worst enable slack
   * - loader input
     - 77
     - 14
     - 907 um
     - 1.04, 1.76 ns
     - +2.072 ns
   * - loader entry addresses, four
     - 9
     - 2 to 3
     - 126 to 168 um
     - 1.47, 1.90 to 1.94 ns
     - +5.811 ns
   * - loader entry words, sixteen
     - 64
     - 15 to 25
     - 956 to 1,314 um
     - 1.02 to 1.08, 1.82 to 1.90 ns
     - +4.153 ns
   * - loader write group
     - 265
     - 77
     - 3,378 um
     - 0.83, 1.89 ns
     - +4.083 ns
   * - lane frame registers, four
     - 81
     - 16 to 20
     - 475 to 757 um
     - 1.05 to 1.09, 1.78 to 1.83 ns
     - +2.346 ns
   * - lane Farrow registers, four
     - 35
     - 6 to 7
     - 419 to 565 um
     - 1.27 to 1.34, 1.85 to 1.96 ns
     - +3.642 ns
   * - lane results, four
     - 328
     - 48 to 52
     - 788 to 1,137 um
     - 1.01 to 1.07, 1.80 to 1.89 ns
     - +3.481 ns
   * - register file, six
     - 32 to 186
     - 4 to 46
     - 129 to 481 um
     - 1.04 to 1.33, 1.73 to 1.80 ns
     - +2.831 ns
   * - lane accumulators, sixteen (release 1.0)
     - 82
     - 15 to 22
     - 463 to 998 um
     - 1.01 to 1.09, 1.76 to 1.87 ns
     - +1.350 ns

The registers of a loader word and of the write group follow their loads
into the four lanes, so those gates sit at the centre of registers that
spread over up to 3.4 mm, and their trees are long.
Every enable keeps at least 1.35 ns against its gate's clock, which arrives
0.4 to 1.1 ns before the registers' clock.

Clock tree
----------

The core clock feeds every register of the core domain and the 13 macros.
The tree is built with clusters of at most eight sinks (the kit's fanout
limit), and the macro clock pins are then given the early arrival above.
Clock gates sit on the registers that are idle for most of the period, as
the section Clock gating lists.

The registers behind one gate are sparse.
A lane's 328 result registers spread over the lane's 0.55 mm2, so eight of
them lie within about 130 um, and a cluster may span 150 um.
A leaf that drives eight pins over that span needs a slower edge than the
kit's own pace of about 84 ps, so the constraints allow 0.25 ns of
transition on the clock path and the tree aims at 167 ps.
The tree takes buffers of drive 2 to 16, and each is sized by its load, so
a light leaf gets the drive-2 buffer.
With clusters within 60 um, edges at the kit's pace and drive 4 at least,
the gated design needed 3,419 tree buffers; with these settings it needs
2,488 when built, and the routed clock reaches the registers 1.70 to 1.97 ns after the
port (runs, Power recovery, Clock tree).
The release 1.3 layout, with the scan enable tree in the rows, has 2,391
tree buffers on ``clk`` when built and a routed arrival of 1.79 to 2.02 ns
(``make clock-report``).

The macro clock pins are taken off the clock net while the tree is built.
Each macro then gets a clock buffer in front of its pin edge, fed from the
net of the tree whose arrival puts the macro pin 0.4 ns ahead of the mean
arrival at the wrapper's registers.
Only nets with no clock gate between them and the root are taken, so a macro
is clocked in every cycle, and only nets that drive fewer than eight loads,
the kit's fanout limit.
Before the tree is built, each clock gate is moved to the centre of its
registers, and the root buffer of the tree behind it next to the gate,
because the gate's weak output cannot drive a long wire.
