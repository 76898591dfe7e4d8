Set count
=========

``SET_COUNT`` counted a set start only when ``first_period_cycle`` was low.
That term is high in exactly one cycle after each fill, the first cycle of
``fill_done`` while ``core_busy`` is still set.
The sequencer raises its first ``ev_set_start`` at phase 263 of the lookahead
counter, which starts with the fill's end, so the two were expected never to
meet, and the term to serve no function.
Because the case runs through the fill, the sequencer and the register file,
it was checked on the whole block rather than in the unit bench.

Assertion run
-------------

Commit 0c68305 added a simulation-only block to the register file (left out
of synthesis by ``SYNTHESIS``): an error when both events are high in one
``clk`` cycle out of reset, and a count of each event, printed at the end of
the run.
The testbench's twelve runs were simulated on the RTL with
``signoff run signoff/uacr.toml --only bench``, each run against its own
cases.
Every run passed, and no run printed the error.

.. list-table::
   :header-rows: 1

   * - run
     - first cycles after a fill
     - set starts
   * - ``workload``
     - 1
     - 290
   * - ``latency``
     - 1
     - 359
   * - ``reset_ring``
     - 108
     - 6
   * - ``core_reset``
     - 3
     - 195
   * - ``core_reset`` with ``test_mode``
     - 3
     - 195
   * - ``flow``
     - 1
     - 150
   * - ``tracker``
     - 1
     - 118
   * - ``frames``
     - 1
     - 1,129
   * - ``regmap``
     - 1
     - 124
   * - ``commit_reset``
     - 2
     - 330
   * - ``loader``
     - 1
     - 140
   * - ``slot_rule``
     - 1
     - 74
   * - total
     - 124
     - 3,110

``reset_ring`` pulses ``rst_n`` in every phase of the mailbox handshake, so
most fills come from its short core resets, and the ``test_mode`` run takes
the reset pins straight to the registers.

The assertion was seen to fail on a copy of the checkout in which the term
was made ``fill_done`` alone, which is high in every cycle after a fill.
All twelve runs stopped on it, for example ``workload``::

    [6300000] %Error: uacr_regfile.sv:140: Assertion failed in uacr_tb.dut.u_regfile: regfile: set start in the first cycle after the fill, which the set count skips

Change
------

Commit f9584e6 removed the term, its signal and the assertion, so
``SET_COUNT`` now counts every set start.
The same bench runs pass on it, and the register-file unit bench
(``make regfile-bench``) passes with its five set starts read back as 5.
The layout of release 1.3 is built from this RTL.

Not covered
-----------

The assertion covers the bench's runs only.
No proof was made that a set start can never meet the first cycle after a
fill, for example after a reset whose release the unit synchronizers take on
different edges.
The sequencer's lookahead counter and the fill both leave reset through
their own two-flop stages on the same synchronized reset, and a set start
needs at least 263 cycles of that counter, so the two would have to be
released that far apart.
