Scan chain ends
===============

The clocking chapter states that no scan chain ends on the first stage of a
synchronizer, because ``scan_out`` would then carry that flop's capture of
an asynchronous signal at the first shift with no stage to settle it.
The stitcher keeps such a flop off a chain's end, and ``make
check-floorplan`` fails on one there.
Up to release 1.3.2 both found the flop in two ways, and both missed the
mailbox synchronizers.

Cause
-----

The name patterns were ``*_sync.s1*`` and ``*_rst.s1*``, while the stages of
``uacr_sync`` and ``uacr_reset_sync`` are called ``first_q`` and
``second_q``, so no instance of the netlist matched either pattern.
The structural test then looked only at the cell that drives D, and took the
flop for a first stage if that cell was a port, a tie cell or a scan flop of
another clock.
``uacr_sync`` holds its input inverted where its reset value is 1, so
synthesis puts an inverter in front of the first stage of the register
file's request synchronizer (from ``u_ring_node.mb_req``, on ``ring_clk``)
and of the ring node's acknowledge and busy synchronizers (from
``u_regfile.mb_ack`` and ``u_regfile.core_busy``, on ``clk``).
An inverter passed the test, so either script would have let these flops
end a chain.

Fix
---

``first_stage_patterns`` in ``flow/settings.tcl`` is now ``*.first_q
*.first_q$*``, which matches the first stage of all 19 synchronizer
instances (three ``uacr_sync`` and 16 ``uacr_reset_sync``).
The stitcher (``flow/scan_stitch.tcl``) and the chain check
(``scripts/check_floorplan.py``) trace D back through buffers, inverters and
delay cells to the real source before they apply the structural test.
Both fail if the patterns match no flop, so a stale name can no longer pass
silently.
The Python check's pattern match now escapes every character but ``*``,
since a ``$`` in a pattern was read as a regular expression.

On the global placement of the 769a20e build, the new test marks 132 flops
that must not end a chain.
There are the 19 named first stages and 113 flops whose data come from a
port or from another clock through buffers or inverters alone:
the loader's ``input_data`` (64, from ``frame_data``), the register file's
copy of the mailbox bundle (41, from ``ring_clk`` registers) and the ring
node's ``in_q`` (8, from ``ring_in``).

Fault
-----

``tests/faults/request_sync_chain_end.patch`` has the stitcher move the
request synchronizer's first stage to the end of its chain.
Its build (``tests/faults/damage.py chain-end``) makes the same change in
the routed DEF and the chain list in place: the flop's successor takes its
scan input, the flop takes the old last flop's output, and the
``scan_out`` gate takes the flop's output.

.. code-block:: text

   u_regfile.u_request_sync.first_q$_DFF_PP0_ moved from position 1083 to the end of chain 0, after gen_lane\[3\].u_lane.u_gain.wdata_q\[15\]$_DFFE_PP_

``signoff run --only faults`` on the 769a20e build, with the new fault and
the scripts of that commit, and again with the fixed scripts:

.. code-block:: text

   before:  FAIL  faults       13 of 14 items passed, 41 s
              fail request_sync_chain_end: the command exited with 0 and did not print 'ends on the synchronizer stage u_regfile.u_request_sync.first_q'
   after:   PASS  faults       14 of 14 items passed, 45 s
   check:   FAIL  chain 0: 1493 flops on clk: ends on the synchronizer stage u_regfile.u_request_sync.first_q$_DFF_PP0_;
                  ends on u_regfile.u_request_sync.first_q$_DFF_PP0_, whose data comes from a port, a constant or another clock

Chains of the released layout
-----------------------------

None of the nine chains of release 1.3.2 ends on one of the 132 flops.
The fixed ``make check-floorplan`` passes on the 769a20e build, and the
fixed stitcher, run alone on that build's global placement, writes a chain
list identical byte for byte to the build's.
The last flops are register bits of the lanes, the delay line, the
combiner and, on chain 8, the ring node's ``mb_wdata[17]``.

.. list-table::
   :header-rows: 1

   * - build
     - flops marked by name
     - flops marked in all
     - chain list
     - faults
   * - 769a20e, old scripts
     - 0
     - not counted
     - as built
     - 13 of 14
   * - 769a20e, fixed scripts
     - 19
     - 132
     - unchanged
     - 14 of 14
