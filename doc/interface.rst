Interface
=========

Banister-UACR is seen from outside through five interfaces: the transmit
port, the frame port, the DAC output, the register ring and the test pins.
This chapter gives everything that can be observed at them, at the level of
clock edges, so that a testbench can be written from it alone.
The arithmetic behind the output values is given in the chapter Function of
the specification.

Cycles are counted on ``clk``.
"Edge e" is the rising edge that starts cycle e.
A register that is loaded "at the end of cycle c" shows its new value from
edge c+1.
An input is "sampled at edge e" when the register behind it takes the value
that the input had during cycle e-1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 126.72 MHz (264 times the sample rate)
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 20 MHz at most (period 50 ns to 1 us), asynchronous to
       ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asserted asynchronously
   * - ``tx_valid``
     - in
     - 1
     - clk
     - transmit sample offered
   * - ``tx_ready``
     - out
     - 1
     - clk
     - transmit sample accepted when both are high at an edge
   * - ``tx_data``
     - in
     - 32
     - clk
     - I in [15:0], Q in [31:16], two's complement
   * - ``frame_valid``
     - in
     - 1
     - clk
     - frame word offered
   * - ``frame_ready``
     - out
     - 1
     - clk
     - frame word accepted when both are high at an edge
   * - ``frame_data``
     - in
     - 64
     - clk
     - gain and slope of one tap (see Frame port)
   * - ``frame_last``
     - in
     - 1
     - clk
     - marks the last word of a frame
   * - ``dac_data``
     - out
     - 128
     - clk
     - channel c in [32c+31:32c], I in the low half, Q in the high half
   * - ``dac_strobe``
     - out
     - 1
     - clk
     - high for one cycle when ``dac_data`` holds a new output set
   * - ``ring_in``
     - in
     - 8
     - ring_clk
     - ring bytes from the upstream node
   * - ``ring_out``
     - out
     - 8
     - ring_clk
     - ring bytes to the downstream node
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional operation; 1 bypasses both reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs, low while ``scan_en`` is low

Logic at the ports
~~~~~~~~~~~~~~~~~~

Not every input enters a register at its pin.
``frame_valid`` and ``frame_last`` pass through the loader's frame checks,
the add of its entry pointer and the compare of its occupancy before they
reach ``frame_ready``, ``pending``, ``word`` and ``write_ptr``.
``ring_in`` passes through the compare that counts idle bytes after a ring
reset, and ``tx_valid`` and ``tx_data`` through the writer's accept logic
and the enable of its holding register.
``frame_data`` and ``scan_in`` reach their registers through buffers and
inverters alone, and each reset pin reaches only its synchronizer.
Every output except ``scan_out`` comes from a register through buffers
alone, and ``scan_out`` is the last flop of its chain gated with
``scan_en``.

The table gives, for each group of ports, the registers that an input
reaches first or that drive an output, and the logic between them and the
pin.
Logic levels are the most logic cells on any path from the pin to those
registers, counted on the netlist itself.
Inverters and buffers, the port buffers and the repair and hold buffers
among them, are counted apart and given as the most on any path.
Slack is the worst setup slack of the group at the slow corner, against the
budget in parentheses, which is the port's input or output delay, or the
bound of the reset pins.
The figures come from ``make port-report`` on the routed layout
(``build/uacr/ports/groups.tsv``, with one row a port in ``ports.tsv``),
timed with the func constraints, the slow corner's Liberty and its SPEF
(``build/uacr/pnr/5_3_eco_slow.spef``).

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 24 10 14

   * - ports
     - first registers
     - logic levels
     - logic cells
     - inverters, buffers
     - slack, ns
   * - ``tx_valid``
     - the writer's ``held`` and ``tx_ready``, and the 32 bits of
       ``hold_data`` through their enable (34)
     - 3
     - nand2, nor2, a21o, a22oi
     - 3, 5
     - 1.248 (3.9)
   * - ``tx_data``
     - the writer's ``hold_data`` through its enable (32)
     - 1
     - a22oi
     - 1, 2
     - 2.644 (3.9)
   * - ``frame_valid``
     - the loader's ``frame_ready``, ``pending``, ``word``,
       ``write_ptr``, ``discard``, ``ev_frame_short``, ``ev_frame_long``
       and ``input_store``, and the enable of its input clock gate (20)
     - 11
     - and2, and3, or2, nand2, nand2b, nand3, nor2, nor2b, nor3, xnor2,
       xor2, a21o, a21oi, a221oi, a22oi, o21ai
     - 3, 2
     - 0.621 (3.5)
   * - ``frame_data``
     - the loader's ``input_data``, behind the clock gate that opens on a
       transfer (64)
     - 0
     -
     - 0, 2
     - 2.877 (3.5)
   * - ``frame_last``
     - the loader's ``frame_ready``, ``pending``, ``word``,
       ``write_ptr``, ``discard``, ``ev_frame_short`` and
       ``ev_frame_long`` (18)
     - 10
     - and2, and3, nand2, nand3, nand3b, nor2, nor2b, nor3, xnor2, xor2,
       a21oi, a221oi, a22oi, o21ai
     - 1, 1
     - 1.365 (3.5)
   * - ``ring_in``
     - the ring node's ``in_q``, ``mb_addr`` and ``mb_wdata`` through
       their enables, and ``idle_run_q`` and ``synced_q`` through the idle
       byte compare (52)
     - 4
     - and3, nand2, nand4, nor2, nor2b, nor4, a21o, a22oi
     - 1, 2
     - 26.887 (20)
   * - ``scan_in``
     - the first flop of each chain, at its scan data input (9)
     - 0
     -
     - 2, 2
     - 1.600 (3.9)
   * - ``rst_n``
     - both flops of the core reset synchronizer, at their clear pins (2)
     - 0
     -
     - 0, 4
     - 6.777 (7.891)
   * - ``ring_rst_n``
     - both flops of the ring reset synchronizer, at their clear pins (2)
     - 0
     -
     - 0, 1
     - 7.508 (7.891)
   * - ``test_mode``
     - held at 0: the clear pins of 956 registers through the reset
       bypass multiplexers (one level), and the enables of three clock
       gates of the register file (959)
     - 7
     - mux2, nand2, nand2b, nand3b, nor3, nor4
     - 0, 41
     - not timed
   * - ``scan_en``
     - held at 0: the scan enable of 12,131 flops and 72 clock gates
       (12,203), and the gate of every ``scan_out``
     - 0
     -
     - 0, 8
     - not timed
   * - ``tx_ready``
     - the writer's ``tx_ready``
     - 0
     -
     - 0, 1
     - 2.682 (3.9)
   * - ``frame_ready``
     - the loader's ``frame_ready``
     - 0
     -
     - 0, 1
     - 2.713 (3.5)
   * - ``dac_data``, ``dac_strobe``
     - the combiners' ``dac_data`` and ``dac_strobe`` (129)
     - 0
     -
     - 0, 2
     - 3.714 (2.8)
   * - ``ring_out``
     - the ring node's ``ring_out`` (8)
     - 0
     -
     - 0, 1
     - 28.289 (20)
   * - ``scan_out``
     - held at 0: the last flop of each chain (9)
     - 1
     - and2, with ``scan_en``
     - 0, 2
     - not timed

``test_mode`` and ``scan_en`` are held at 0 by case analysis in the func
mode, and so is ``scan_out`` through its gate.
Their rows give the netlist's structure through every arc, and they have no
timed path in this mode.
In the shift mode ``scan_en`` is a timed input (chapter Clocks, resets and
timing, section Scan enable).
For the other ports the arcs that these constants block are not followed.
They are the reset bypass multiplexers that ``rst_n`` reaches (15) and the
one that ``ring_rst_n`` reaches, which pass the reset pins straight to the
registers' clear pins only when ``test_mode`` is high.

The inputs ``frame_valid``, ``frame_last``, ``ring_in`` and ``tx_valid``,
and ``tx_data`` through its enable, have logic before their first register,
so their setup time at the pin is that of the whole path and not of a flop.
The chip must deliver them within their input delays (chapter Integration,
Clocks), because the paths inside the block use the rest of the period.
``frame_valid`` is the tightest, with 2.998 ns from the pin to
``frame_ready`` and 0.621 ns of slack.
The timing models of the views are made from the same netlist and carry
these paths as the ports' setup times.

The period
----------

A free-running phase counter divides time into periods of exactly 264
cycles, one for each output set.
Phase 0 of period 0 is the first cycle after the fill that follows a core
reset (see Resets), and it is also the first cycle in which ``tx_ready`` and
``frame_ready`` are high.
Period m therefore starts at cycle F + 264m, where F is that first cycle.
The phases at which the units act are fixed:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - phase
     - event in period m
   * - 0 to 255
     - tap window: every lane reads one gain and one history word per cycle
       for output set m
   * - 7
     - ``dac_strobe`` is high, and ``dac_data`` holds output set m-1 (from
       edge 7 until edge 7 of the next period)
   * - 8 to 39
     - Farrow pass: the tracker reads the pointer of Farrow slot j at
       phase 8+j
   * - 10
     - write slot: the held transmit sample, or zero, is written into the
       delay line as sample m
   * - 128 to 259
     - tracker update pass: the pointers, rates and steps of period m+1 are
       computed and stored
   * - 256 to 263
     - frame-write slots of the gain memories
   * - 263
     - frame boundary decision for the next output set

The first strobe after a reset carries output set 0, at phase 7 of period 1.
Every later strobe follows the previous one by exactly 264 cycles, and
``dac_data`` is zero until that first strobe.

Transmit port
-------------

The writer holds at most one sample.
``tx_ready`` is a register.
At an edge where ``tx_valid`` and ``tx_ready`` are both high, the sample is
taken into the holding register and ``tx_ready`` falls at that same edge
(edge 11 included), so a
source that keeps ``tx_valid`` high never has a second sample taken before the
first has left.
A source may lower ``tx_valid`` and change ``tx_data`` before the transfer;
the values at the accepting edge are taken.
In the write slot (phase 10) the held sample is passed to the delay line and
``tx_ready`` rises again at the end of that cycle (it is high from edge 11).
If nothing is held in the write slot, zero is written in its place, the
sticky status bit ``TX_UNDERRUN`` is set and ``UNDERRUN_COUNT`` counts up.

A sample taken at an edge from edge 11 of period m-1 up to and including
edge 10 of period m is written as sample m.
Sample m is first read by the Farrow pass of period m, and so first
contributes to output set m.

Latency
~~~~~~~

The latency of a sample is the number of edges from the edge at which it is
taken to the first edge at which ``dac_strobe`` is high with an output set
that contains it.
An output set contains a sample when the sample's Farrow weight is not zero in
some path whose gain is not zero.
With a path at the minimum distance of 2 and a non-zero fraction (see
Function, tracker), sample m contributes to output set m, whose strobe is at
phase 7 of period m+1.
The strobe of set m is edge 264m + 271 counted from the start of period 0,
so a sample taken at edge 11 + k of period m-1 (k = 0 to 263) has a latency
of 524 - k edges, that is

* at most 524 cycles, for a sample taken at edge 11 of the previous period,
  when ``tx_ready`` was high in the write slot and the slot was missed, and
* at least 261 cycles, for a sample taken at edge 10 of its own period.

Because the customer calibrates the latency out, this figure is part of the
specification and every change to it is a change of the interface.
The specification's limit is 552 cycles.

Frame port
----------

A frame holds the gains of the next impulse-response frame for every tap of
every path, LANES x 256 words in all (1,024 at LANES = 4).
Word w of a frame belongs to lane w mod LANES at in-lane address
a = w div LANES, where a = 32q + k for path q of the lane (0 to 7) and tap k
(0 to 31).
The global path number is p = 8 x lane + q.

.. list-table::
   :header-rows: 1

   * - bits of ``frame_data``
     - field
   * - [15:0]
     - gain, I (signed)
   * - [31:16]
     - gain, Q (signed)
   * - [47:32]
     - slope, I (signed)
   * - [63:48]
     - slope, Q (signed)

``frame_last`` must be high on word LANES x 256 - 1 and only there.
The loader collects the words in a 16-word FIFO and writes them into the idle
half of every lane's gain memory in the frame-write slots, one group of
LANES words (addresses a in every lane) in each slot that has a whole group
waiting.
With ``frame_valid`` held high, four groups are written in every period, so a
frame at LANES = 4 is complete 64 periods after its first word.

A frame is complete when its last group has been written with ``frame_last``
on its last word.
A group is written in the first free slot s (phase 256 to 263) for which its
last word was taken at edge s - 3 or earlier.
At most four groups are written in a period, because the FIFO's space is freed
only at the end of phase 263.
``frame_ready`` is a register.
It falls at the edge that takes the sixteenth word held in the FIFO or the
last word of a good frame.
It rises at the end of phase 263 once the FIFO has space and every good frame
that it has taken has been swapped in, so a word offered while the FIFO is
full is taken at the end of phase 0 at the earliest.
A source may lower ``frame_valid`` and change ``frame_data`` and
``frame_last`` before the transfer; the values at the accepting edge are
taken.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - ``frame_last`` before the last word
     - ``FRAME_SHORT`` is set, the partial frame is dropped, and the next
       word starts a new frame at word 0
   * - no ``frame_last`` on the last word
     - ``FRAME_LONG`` is set, the frame is dropped, and words are discarded up
       to and including the next word with ``frame_last``; the word after it
       starts a new frame
   * - no complete frame at a frame boundary
     - ``FRAME_LATE`` is set, and the active frame stays in use with its gains
       held at their last values (see Function, lane) until a complete frame
       is swapped in at a later boundary

The complete groups of a dropped frame that come before the word in fault
are still written into the idle half and free their space at the end of
phase 263; the word in fault (an early ``frame_last``, or a last word without
it) and the other words of its group are discarded at once.

Frame boundary
~~~~~~~~~~~~~~

Each output set m has a frame half A(m) and an index f(m) within the frame.
At the end of phase 263 of period m the sequencer decides for set m+1.
If f(m) is less than FRAME_LEN - 1, f(m+1) = f(m) + 1.
Otherwise, if the idle half holds a complete frame, every lane swaps halves
together and f(m+1) = 0, and FRAME_COUNT counts up.
Otherwise f(m+1) = f(m) and ``FRAME_LATE`` is set.
A frame whose last group is written in a frame-write slot up to phase 262 of
period m is swapped in for set m+1 when f(m) has reached FRAME_LEN - 1.
A last group written at phase 263 counts from the next boundary.
After a reset A = 0, f = 0, both halves are zero, and the first frame is loaded
into half 1.

DAC output
----------

``dac_data`` and ``dac_strobe`` come straight from registers placed at their
pins.
Channel c occupies ``dac_data[32c+31:32c]``, with I in the low 16 bits and Q in
the high 16 bits.
The pins lie on the two inner edges of the L-shaped outline, which face the
DAC interface in the notch.
Their order is fixed by the DAC interface.
Positions are measured from the notch's inner corner, along the edge.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - edge
     - pins, in order
     - position from the inner corner
   * - notch south edge (the southeast arm's north side), running east
     - ``dac_strobe``, then ``dac_data[0]`` to ``dac_data[63]``
     - ``dac_strobe`` at 20.16 um, ``dac_data[k]`` at 20.16 + 5.28(k+1) um
       (Metal2)
   * - notch west edge (the northwest arm's east side), running north
     - ``dac_data[64]`` to ``dac_data[127]``
     - ``dac_data[64+k]`` at 20.16 + 5.04(k+1) um (Metal3)

The last pin on each edge lies 358.08 um (south) and 342.72 um (west) from
the corner.

Register ring
-------------

The ring is a byte-wide daisy chain on ``ring_clk``.
In this section and in the ring's reset sections, edges and cycles are those
of ``ring_clk``.
Between packets the ring carries idle bytes (0x00).
A packet is six bytes:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - byte
     - contents
   * - 0
     - header: bit 7 = 1 (start), bit 6 = response, bit 5 = write,
       bits 4 to 0 = node address
   * - 1
     - request: register address; response: status
   * - 2 to 5
     - data, least significant byte first

The block's node address is the parameter ``RING_NODE`` (default 1).
A request (bit 6 low) with the block's node address is taken off the ring,
and the block answers it with one response packet carrying the same write
bit and node address.
Every other packet passes downstream unchanged, responses with the block's
address among them.
Status 0x00 means done; a read response then carries the register value, and
a write response carries zero.
Status 0x01 means that the core was in reset or met a reset, and the request
was not carried out after that reset.
Status 0x01 responses carry zero data.

Kinds of byte
~~~~~~~~~~~~~

The node sorts every byte that it samples from ``ring_in`` by its place in
the byte stream.
A byte between packets with bit 7 set is a header, and the five bytes that
follow it belong to its packet whatever their values.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - kind
     - bytes
   * - idle
     - a byte between packets with bit 7 clear; normally 0x00, but any such
       value is treated alike and, where it is forwarded, leaves unchanged
   * - forwarded
     - the header and bytes 1 to 5 of every packet that is not a request for
       the block
   * - taken off
     - the header and bytes 1 to 5 of a request for the block, whether it is
       served or dropped
   * - unsynchronized
     - every byte that arrives after a ring reset until the node is
       synchronized (see Ring resynchronization); these are not sorted

Forwarding
~~~~~~~~~~

The byte that is on ``ring_in`` in cycle c has ``ring_out`` in cycle c+3 as
its slot.
When the node is not sending a response and holds no buffered byte, every
byte leaves in its own slot: idle and forwarded bytes unchanged, taken-off
and unsynchronized bytes as 0x00.
A response is inserted in a slot, and its six bytes leave in that cycle and
the five that follow.
Forwarded bytes that arrive meanwhile wait in a buffer of six bytes and leave
later, in arrival order.
The node's added delay d is the number of response and buffered bytes that
a byte finds still to leave when it reaches its slot, counting the one that
takes that slot.
Where the table below changes d, it gives the value that the next byte
finds.

.. list-table::
   :header-rows: 1
   :widths: 19 33 24 24

   * - byte on ``ring_in`` in cycle c
     - no response, buffer empty (d = 0)
     - response being sent
     - buffer holding bytes, no response
   * - idle
     - leaves in cycle c+3; with a response ready, dropped, and the
       response starts in its slot (d becomes 5)
     - dropped, d falls by 1
     - dropped, d falls by 1
   * - forwarded header
     - leaves in cycle c+3; with a response ready, buffered, leaves in cycle
       c+9, and the response starts in its slot (d becomes 6)
     - buffered, leaves in cycle c+3+d
     - buffered, leaves in cycle c+3+d
   * - forwarded byte 1 to 5
     - leaves in cycle c+3; a ready response waits
     - buffered, leaves in cycle c+3+d
     - buffered, leaves in cycle c+3+d
   * - taken off
     - 0x00 in cycle c+3; with a response ready, dropped, and the response
       starts in its slot (d becomes 5)
     - dropped, d falls by 1
     - dropped, d falls by 1
   * - unsynchronized
     - 0x00 in cycle c+3
     - does not occur
     - does not occur

With d above zero, the slot carries the next byte of the response while one
is being sent, and the oldest buffered byte otherwise.
A forwarded byte leaves d as it is, because one byte enters the buffer as one
leaves.
A ready response starts only in the slot of a byte that arrives with d = 0
and is not byte 1 to 5 of a forwarded packet, so it never splits a packet
and never starts while the buffer holds bytes.
The buffer gains a byte only in the six slots of a response, and a response
starts only with the buffer empty, so it never holds more than six.
It is full at six after a response that started at a forwarded header and
met bytes 1 to 5 of that packet.
It then stays full while forwarded bytes arrive, and each idle or taken-off
byte takes one out.
A ring reset empties the buffer and ends a response, so unsynchronized bytes
always arrive with d = 0.

A response thus adds six cycles to the delay of the forwarded bytes behind
it, and every idle or taken-off byte from its first slot on takes one cycle
back until d is zero.
For example, a response that starts in the slot of an idle byte and is
followed by five idle bytes leaves d at zero by its last byte, and a packet
that arrives after those idle bytes keeps the delay of three cycles.
Under traffic with no idle bytes at all, d never falls and no further
response can start, so the ring's host must leave idle bytes between
packets.

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

A request for the block is pending from its header until the last byte of
its response is on ``ring_out``.
A header for the block that is sampled before the edge at which that byte
appears on ``ring_out`` is taken off and dropped without a response, so the
host must wait for each response.
A header sampled at that edge or later is served.

The core's acknowledge and its reset status reach the node through two-flop
synchronizers, and a value that the first flop samples at edge e is seen by
the node from edge e+1.
Let the last byte of a served request be on ``ring_in`` in cycle L.
The node passes the request to the core at edge L+2, with a bundle that
holds the write bit, the register address and the four data bytes, for a read
as well.
The bundle is loaded as the request's bytes arrive, from the edge after the
header is sampled, and it is kept until the next served request's bytes
arrive, including a request that is answered with status 0x01.
The response is ready from edge A+2, where A is the first edge that samples
the acknowledge high, and it carries the word that the core returns with the
acknowledge.
The request to the core falls at that edge.
If the node sees the reset status in cycle L+1, the response (status 0x01)
is ready from edge L+2 instead, and no request reaches the core.
If the first flop samples the status high for the first time at an edge S
from L+1 on, and no later than A, the node ends the request, and
the response (status 0x01) is ready from edge S+2.
A request that reached the core at edge S+1 or earlier falls at that edge,
and one that had not reached it by then never does.
A response that is ready from edge R can start in ``ring_out`` cycle R+1 at
the earliest, which for status 0x01 at edge L+2 is the slot of the request's
own last byte.
In the block the core acknowledges a request that it can serve at once within
five ``clk`` cycles (39.5 ns), so A is normally edge L+3.
If the node still sees the previous request's acknowledge high in cycle L+1,
it passes the request on at the edge after the first cycle in which it sees
the acknowledge low.

A write request is carried out in the core within one ``ring_clk`` cycle and
six ``clk`` cycles after the ``ring_clk`` edge that samples its last byte from
``ring_in``, unless it is a ``PATH_COMMIT`` write held behind an armed load,
or the core is in reset or its fill (see Core reset).
A request that reaches the core while it still completes such a write, whose
request a ring reset withdrew, is served once that write is done.

Registers
---------

All registers are 32 bits wide, in the core clock domain.
Reads of unlisted addresses return zero with status done, and writes to them
are ignored.
Bits outside a register's field are ignored on write and read as zero.
W1C bits are cleared by writing 1.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 16 48

   * - address
     - name
     - access
     - reset value
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x5541_4352
     - block identifier
   * - 0x01
     - ``SCALE``
     - RW
     - 15
     - [4:0] right shift of the channel sums (see Function, combiner)
   * - 0x02
     - ``FRAME_LEN``
     - RW
     - 480
     - [15:0] output sets per frame; 0 acts as 1
   * - 0x03
     - ``CHANNEL_MAP_LO``
     - RW
     - 0xE4E4_E4E4
     - channel of path p in bits [2p+1:2p], paths 0 to 15
   * - 0x04
     - ``CHANNEL_MAP_HI``
     - RW
     - 0xE4E4_E4E4
     - channel of path 16+p in bits [2p+1:2p]
   * - 0x08
     - ``PATH_SEL``
     - RW
     - 0
     - [4:0] path that ``PATH_COMMIT`` loads
   * - 0x09
     - ``PATH_DELAY``
     - RW
     - 0x0040_0000
     - delay, unsigned 11.21 samples
   * - 0x0A
     - ``PATH_RATE``
     - RW
     - 0x4000_0000
     - rate, unsigned 2.30 input samples per output sample
   * - 0x0B
     - ``PATH_STEP``
     - RW
     - 0
     - rate step per output set, signed, in rate units
   * - 0x0C
     - ``PATH_COMMIT``
     - WO
     - 0
     - bit 0 loads the delay, bit 1 the rate, bit 2 the step of path
       ``PATH_SEL``; reads 0
   * - 0x10
     - ``STATUS``
     - W1C, RO
     - 0
     - [0] ``TX_UNDERRUN``, [1] ``FRAME_SHORT``, [2] ``FRAME_LONG``,
       [3] ``FRAME_LATE`` (sticky, W1C); [8] commit pending (RO)
   * - 0x11
     - ``UNDERRUN_COUNT``
     - RO, any write clears
     - 0
     - [15:0] write slots filled with zero, saturating
   * - 0x12
     - ``DELAY_LIMIT``
     - W1C
     - 0
     - bit p: path p's delay was held at a limit
   * - 0x13
     - ``RATE_LIMIT``
     - W1C
     - 0
     - bit p: path p's rate was held at a limit
   * - 0x14
     - ``SET_COUNT``
     - RO
     - 0
     - number of the output set whose tap window is running, modulo 2^32;
       it counts at the end of phase 263, so it reads m for the whole of
       period m
   * - 0x15
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] frames swapped in since reset, modulo 2^16

A register that is sampled at a phase gives the value that it holds in that
cycle, and a write carried out in cycle c shows from edge c+1.
``SCALE`` and the channel map are sampled at phase 0 of period m for output
set m.
A write of ``PATH_COMMIT`` with any of bits 0 to 2 set arms a load of the
selected fields from ``PATH_SEL``, ``PATH_DELAY``, ``PATH_RATE`` and
``PATH_STEP`` as they are at that write; a write with none of them set arms
nothing.
The tracker takes an armed load at the start of its next update pass (phase
128) and applies it when the pass reaches the path, so a commit written before
phase 128 of period m takes effect from output set m+1, and one written later
from output set m+2.
While a load is armed or being applied, ``STATUS[8]`` is high and a further
write of ``PATH_COMMIT``, of any value, is not acknowledged until the load has
been applied, so no commit is lost.

Hardware events reach the registers at these cycles, where j is the Farrow
slot of path p, that is p = 8 x (j mod 4) + j div 4:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - register
     - loaded
   * - ``TX_UNDERRUN``, ``UNDERRUN_COUNT``
     - at the end of phase 11 of the period whose write slot found nothing
       held
   * - ``FRAME_SHORT``, ``FRAME_LONG``
     - at the edge after the one that takes the word in fault
   * - ``FRAME_LATE``, ``FRAME_COUNT``
     - at the end of phase 0 of the period after the boundary
   * - ``DELAY_LIMIT`` and ``RATE_LIMIT`` bit p
     - at the end of phase 134 + 4j of the update pass
   * - ``STATUS[8]``
     - set at the end of the cycle in which the ``PATH_COMMIT`` write is
       carried out, and cleared at the end of phase 136 + 4j of the pass
       that applies the load

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - resource
     - outcome
   * - delay-line bank: write slot and Farrow reads
     - the write slot (phase 10) comes before every Farrow read of the period
       (phases 11 to 42), so sample m is visible to the Farrow pass of
       period m; they never use a bank in the same cycle
   * - history memory: Farrow writes and lane reads
     - writes use port A and reads port B; the newest word of a path is
       written at least one cycle before the lane reads it as tap 0, and the
       oldest is read before the next period overwrites it
   * - gain memory: frame writes and tap reads
     - frame writes use only phases 256 to 263 and only the idle half; reads
       use phases 0 to 255 and the active half
   * - tracker memory: Farrow reads, update pass and commits
     - the Farrow pass (phases 8 to 39) and the update pass (128 to 259) never
       overlap; a commit is applied inside the update pass
   * - register file: ring write and status update in one cycle
     - a sticky bit that is set by hardware in the same cycle as a W1C write
       clears it stays set; a counter that counts in the cycle of its clearing
       write reads 1 afterwards
   * - mailbox: ring request and core reset
     - see Resets; a request is carried out at most once and never after a
       core reset that it met

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer.
Each reset must be held low for at least 5 ns, which covers the kit's
minimum pulse width on a flop's clear pin at the slowest edge that the pin
accepts (4.14 ns at the slow corner); it acts without a clock edge.
In ``test_mode`` the synchronizers are bypassed and the pins drive the resets
directly.

Core reset
~~~~~~~~~~

While ``rst_n`` is low, ``tx_ready``, ``frame_ready``, ``dac_strobe`` and
``dac_data`` are low, and every register takes its reset value.
After release, a fill pass writes zero into every delay-line bank, both halves
of every gain memory and every history, and sets every path to a delay of
2.0 samples, rate 1.0 and step 0.
It ends at most 600 cycles after ``rst_n`` rises, and period 0 starts in the
next cycle with ``tx_ready`` and ``frame_ready`` high.
A core reset therefore clears paths, frames, status and configuration, and the
host loads them again.
The ring keeps working: a request that reaches the core while it is in reset,
filling, or within the reset's own hold time is answered with status 0x01.
The core-reset status that the ring side sees rises as ``rst_n`` falls,
without a clock edge, and falls at the end of phase 0 of period 0, more than
three ring periods after ``rst_n`` rises.

Ring reset
~~~~~~~~~~

``ring_out`` falls to zero as soon as ``ring_rst_n`` falls, without waiting
for an edge, and no packet is forwarded or answered while it is low.
After the release ``ring_out`` stays zero up to the slot of the first byte
that arrives once the node is synchronized.
A reset that is asserted while a packet is leaving ``ring_out`` cuts it, and
the rest of the packet leaves as zero bytes, which the next node takes as
data.
A cut request is therefore carried out downstream with zero bytes in place of
the missing ones, and a cut response reaches the host as a shorter value with
status done.
Forwarded bytes that wait in the buffer are lost with it.
A request for the block that was pending is lost: its response is never sent,
or is cut as above if it had started.
The request to the core falls with ``ring_out``.
A write that the core had already taken is completed in the core, and the
core's side of the mailbox returns to idle once it has seen the request
fall.
The core keeps running, and the output sets are not disturbed.

Mailbox after a reset
~~~~~~~~~~~~~~~~~~~~~

The request crosses from the ring side as a held bundle with a two-flop
synchronized request flag, and the response returns as a held word with a
synchronized acknowledge.
The bundle and the response word have no reset, so a reset of one side never
changes what the other side is reading.
The core copies the bundle when it first sees the request.
After a core reset the core's request synchronizer starts at 1, and the core
serves nothing until it has seen the request low, so a request that was
pending when the reset hit is never carried out after it.
After a ring reset the ring's acknowledge and core-status synchronizers start
at 1, and the ring side starts no request until it has seen the acknowledge
low.
The ring side ends a pending request with status 0x01 as soon as it sees the
core-reset status, drops the request, and waits for the acknowledge to fall.
If the core sees the request fall before it has acknowledged (the ring side
was reset while the core was held by a commit), it completes the access that
it has taken but never acknowledges it, and returns to idle.
Otherwise its late acknowledge could be taken by the ring side as the answer
to a new request.
Ring resynchronization
~~~~~~~~~~~~~~~~~~~~~~

A ring reset of the block alone can end while a packet is passing, and the
byte that follows may be a payload byte equal to a header.
After its ring reset the node therefore decodes nothing and sends an idle
byte in place of every byte that arrives, until it has seen five consecutive
bytes of 0x00 on ``ring_in``.
From the next byte on it forwards and decodes as usual.
The count starts with the byte sampled at the third ``ring_clk`` rising edge
after ``ring_rst_n`` rises (the first, in ``test_mode``), which is the first
byte that the node samples out of reset.
Packets that arrive before the node is synchronized, requests for the block
among them, are lost without a response.
The earliest request that the block serves after a ring reset has its header
in the sixth byte that the node samples.

Five consecutive zero bytes always end between packets.
If none of them is an idle byte, they are bytes 1 to 5 of one packet, which
then ends with the fifth.
Otherwise the first idle byte among them lies between packets, and every
byte after it is idle, since a packet starts with a header whose bit 7 is set.
Either way the next byte is an idle byte or a header.
The cut packet's remaining bytes are not forwarded, because a node
downstream that has seen only zero bytes would take a payload byte with
bit 7 set as a header of its own.

The host cannot know that the block's ring domain alone was reset, and sees
it only as a request without a response.
After a response time-out it must send at least five bytes of 0x00 before its
next packet.
A host that leaves a single idle byte between packets would otherwise keep a
freshly reset node from synchronizing.
