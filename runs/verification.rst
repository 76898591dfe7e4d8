Verification of the RTL and netlists
====================================

Bench, coverage and mutants
---------------------------

The sign-off command's function checks ran on commit 01c7b11 with
``--only lock,design,bench,coverage,mutants``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 98.5% (844 of 857), branches 94.0% (361 of 384)
   PASS  mutants      28 of 30 caught over all modules, 20 of 20 in control logic
   figures: bench_cycles_per_output=264 bench_latency_cycles=524

The twelve bench runs take about 4 s together in the simulator.

Survivors
~~~~~~~~~

The draw of an earlier commit left four survivors.
Survivor 2, a comparison constant in the channels 2 and 3 part of the
combiner, changes the saturation at SCALE 21 and 22; the frames run now
places channel sums one step inside, on and beyond both saturation limits at
SCALE 6, 7, 21 and 22 in every channel, and catches it.
The other three change nothing at the ports:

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
   * - 91, a lane accumulator's load condition stuck at 1
     - the register's clock gate is enabled by the same signal, so the
       condition matters only with ``scan_en`` high, which the specification
       does not define for function

A second draw (``--seed 2``) passed at exactly the control-logic bar (14 of
20) and left survivors that a better test should catch: bit 40 of a channel
sum at SCALE 10 to 25 in the channels 2 and 3 part (it needs 16 or more paths
on one channel at near full-scale gain), the commit's rate copied every cycle
instead of at the PATH_COMMIT write (it needs PATH_RATE rewritten while a
commit is armed), and the ring node's header-after-response state.
These tests are not written yet.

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

Not checked
-----------

UNDERRUN_COUNT saturation (65,535 periods), a W1C clear in the same cycle as
a hardware set (the ring cannot time it), and the skew of the unreset mailbox
payload, which RTL simulation clears all at once.
The shift simulation has no timing, which is left to the shift mode's static
timing.
