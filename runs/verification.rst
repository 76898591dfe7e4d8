Verification of the RTL and netlists
====================================

Bench, coverage and mutants
---------------------------

The sign-off command's function checks ran with
``--only lock,design,bench,coverage,mutants``, once with the default draw and
once with ``--seed 2``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 98.5% (844 of 857), branches 94.0% (361 of 384)
   PASS  mutants      28 of 30 caught over all modules, 20 of 20 in control logic
   figures: bench_cycles_per_output=264 bench_latency_cycles=524

.. code-block:: text

   PASS  mutants      29 of 30 caught over all modules, 16 of 20 in control logic   (--seed 2)

The twelve bench runs take about 4.5 s together in the simulator, of which the
frames run takes 1.5 s.

Checks added for the second draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second draw had passed at exactly the control-logic bar (14 of 20) and
left three survivors that the runs below now catch:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - survivor
     - run
     - check
   * - 24, a comparison constant in the channels 2 and 3 part of the
       combiner that ignores bit 40 of a channel sum at SCALE 10 to 25
     - frames
     - A further frame puts full-scale gains on every tap of 24 paths, the
       channel map sends all paths to one channel at a time (2, 3, 0, then 1),
       and full-scale samples step every 32 periods, so that I and Q each
       ramp through sums of 2^40 to 1.5 x 2^40 in both signs at SCALE 25.
       The generator refuses a case in which some part of some channel
       misses either range.
   * - 93, the commit's rate copied in every cycle instead of at the
       ``PATH_COMMIT`` write
     - commit_reset
     - A commit lands after phase 128 of period m - 1, then ``PATH_RATE`` and
       ``PATH_SEL`` (and in a second trial ``PATH_DELAY`` and ``PATH_STEP``)
       are written again before phase 128 of period m, with both landings
       timed.
       The generator refuses a case in which loading the later value would
       leave the outputs unchanged.
   * - 91, the ring node's record of a header in its second stage
     - regmap
     - A request is followed by foreign packets with no idle bytes, until its
       response has appeared and a few more packets have passed.
       The response must be inserted in front of a header, the packets before
       it must leave after exactly three ring cycles and those behind it after
       nine, and a last packet after 2 or 6 idle bytes must leave after 7 or
       3 cycles.

The exact ring cycle at which a response becomes ready is not fixed by the
chapter Interface (section Register ring), which only says where a response
may go.
The regmap run therefore fixes the byte placement relative to the packets
around the response, not the packet in front of which it goes.
It reads the chapter's statement on traffic without idle bytes as saying that
one response is inserted there, and it fails if none appears within 40
packets (240 ring cycles).

Survivors
~~~~~~~~~

The default draw leaves two survivors, and the second draw five.
None of them changes the ports in a run that the bench can afford:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - reason
   * - 12, the gain memory wrapper's read register without reset
     - it reloads at every edge, so any functional reset, which spans edges
       through the synchronizer, clears it; a test-mode pulse that spans no
       edge gives at most one stray read whose data the next tap read
       replaces before use
   * - 15, bit 9 of a saturation compare inverted
     - ``value > 32767`` depends only on the sign and bits 15 and up, and
       flipping bit 9 never moves a value across 32,767; the prover did not
       finish, so it stays a survivor
   * - 11 (second draw), the history fill enable with address bit 8 ignored
     - the second half of the fill writes zero again into the history words
       that the first half has already cleared, before period 0
   * - 99 and 106 (second draw), a lane's fill and Farrow strobes without
       reset
     - in reset they load from units that are themselves in reset, which
       drive a fill write of zero at address 0 and no Farrow write.
       A stray write in the cycle of the assertion is overwritten by the fill
       that follows every reset.
   * - 105 (second draw), the first flop of a lane's reset synchronizer
       without reset
     - the lane leaves reset one cycle before the others and writes zero to
       address 0 once more, because the fill unit, still in reset, presents
       that write
   * - 109 (second draw), bit 14 of ``FRAME_COUNT`` lost in its increment
     - it needs 16,384 swaps, and a frame takes 64 periods to load, so about
       277 million cycles against the bench's limit of 40 s

The default draw's mutant 91, a lane accumulator's load condition stuck at 1,
is set aside by the sign-off command, because it shows only with a clock
gate's test pin high.

Gate level
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - reference match, sustained workload
     - the sky130 netlist (67,628 cells) and the IHP synthesized netlist
       (91,049 cells) both passed the bench's workload run at gate level, and
       ``dac_data`` agreed in all 290 output sets (222 non-zero); the placed
       IHP netlist also matched
   * - kit isolation
     - no kit cell outside its own technology layer in 27 RTL files, and each
       netlist holds only its own kit's cells; a renamed cell and a kit cell in
       an RTL file were caught
   * - four-state check
     - from an all-X start, no control output was unknown after reset over
       26,936 cycles, and all 99 strobes carried known data; an X forced into
       ``tx_ready``'s register was caught at the first edge after the reset
       stages
   * - scan shift
     - all nine chains of the placed netlist (eight of 1,493 or 1,494 flops
       on ``clk``, one of 178 on ``ring_clk``) shifted their pattern out after
       exactly their length; swapped scan inputs, a moved flop and a stuck
       gate were caught
   * - equivalence
     - the synthesized netlist (14 s) and the placed, stitched netlist with
       ``scan_en`` held at 0 (46 s) were proved equal to the RTL; a flop with
       its scan enable stuck at 1 was found not equivalent

Ring resynchronization
----------------------

The bench run ``commit_reset`` starts with 82 ring resets of the block alone
while the upstream node keeps sending, and compares every byte on
``ring_out`` (3,948 bytes) with the model's ring node.
The foreign packets carry this node's and the next node's request headers
(0x81, 0xA1, 0x82, 0xA2) in their address and data bytes.
36 trials cut a foreign packet after each of its six bytes, crossed with the
node's first sampled byte falling on each of six packet positions, and 36
more cut the block's own response the same way.
Six requests for the block, sent in the first ``ring_clk`` cycle after the
release, in the node's first sampled byte or after four idle bytes, must be
lost without a response and not carried out; 39 requests sent right after
the fifth idle byte must be served.
The registers are read back and compared with the model after each group.
The run then applies a core reset and goes on with the commit trials.

On the ring node before the change (forwarding and decoding from the first
byte after the reset) the run fails at once:

.. code-block:: text

   ERROR 8786.730 ns: ring_out 82 before the node has taken five idle bytes after its ring reset
   ERROR 8786.730 ns: stream 1, cycle 19 (release after cycle 13): ring_out 82, expected 00
   ERROR 8886.730 ns: ring_out 81 before the node has taken five idle bytes after its ring reset
   errors: 201
   BENCH FAIL

With its error limit raised, the same run on the old node showed a lost
write carried out, a response to foreign traffic (``unexpected packet
0000000000e1 on ring_out``) and a register changed by foreign traffic.
Copies of the new node that decode while unsynchronized, synchronize after
four or six idle bytes, or forward while unsynchronized each failed it too.
The old node passes the other eleven runs.

Register file unit bench
------------------------

``make regfile-bench`` (in ``make ci``) runs ``tests/regfile_tb.sv`` on the
register file alone and drives the mailbox ports in step with ``clk``.
It measures the cycle in which a write takes effect on ``SCALE`` and
``CHANNEL_MAP_LO``, and then sweeps a hardware event from four cycles before
to four after each clearing write for ``STATUS[0]``, ``DELAY_LIMIT[19]``,
``RATE_LIMIT[19]`` and ``UNDERRUN_COUNT``: an event before the write must be
cleared, one in the write's cycle or later must stay (the counter reads 1).
Each register must meet the same-cycle case at least once.
``UNDERRUN_COUNT`` reads 65,534, then 65,535, and stays at 65,535 after
65,536 and 66,536 events; a write clears it.

.. code-block:: text

   checked: 124 register reads
   REGFILE PASS

A copy of the register file in which the clear wins failed four reads
(``STATUS[0], event at write 0 reads 0x00000004, expected 0x00000005`` and
likewise for the others), and one without saturation failed two
(``UNDERRUN_COUNT after 65,536 events reads 0x00000000``).
The bench assumes that every address takes its write in the same cycle as
``SCALE`` and drives requests in step with ``clk``, so the request's
asynchronous arrival is not exercised there (the top-level runs do that).

Not checked
-----------

The skew of the unreset mailbox payload under a reset, which RTL simulation
clears all at once.
The shift simulation has no timing, which is left to the shift mode's static
timing.
