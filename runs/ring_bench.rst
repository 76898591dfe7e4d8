Ring node unit bench
====================

Through release 1.3 the interface chapter said that bytes arriving while the
block sends a response wait in the six-byte buffer, and that idle bytes are
dropped only while the buffer holds bytes.
The ring node drops idle bytes, and the bytes of a request that it takes
off, while a response is sent as well, so the delay that a response adds is
taken back sooner than the text said.
In the case of design review row S5 (eight idle bytes, the read request
0x81 0x10 00 00 00 00, eleven idle bytes, then the packet 0x82 5A 5B 5C 5D
5E for another node, with a core that answers in one cycle) the packet
keeps its delay of three cycles.
The RTL stays as released, because the port behaviour must stay that of the
sky130 part, and the chapter's section Register ring was written again from
the RTL (commit d5ec50d): every kind of byte in each of the node's states,
the added delay d, the pending rule and the response times to the edge.

Bench
-----

``make ring-bench`` (in ``make ci``) runs ``tests/ring_tb.sv`` with the
stimulus of ``tests/ring_stimulus.sv`` on the node and its reset
synchronizer, wired as in the block, with a core model on the mailbox.
The bench's model was written from the chapter, and the node's RTL was not
read for it.
Every cycle it compares ``ring_out``, the request to the core and the
request bundle with the model, and each case must also reach its own
hand-worked counts: the delay of every forwarded header, the start of every
response, and the numbers of responses, dropped requests, full buffers and
resets.
The core model changes its outputs on ``ring_clk``, so the asynchronous
timing of the core's acknowledge is not exercised here.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - case
     - stimulus
     - cycles
     - bytes compared
   * - 1
     - the failing case of row S5
     - 1 to 53
     - 54
   * - 2
     - packets for another node during a response, with and without idle
       bytes after them
     - 54 to 157
     - 104
   * - 3
     - requests for the block during a response, and headers one edge
       before and at the end of the pending time
     - 158 to 281
     - 124
   * - 4
     - the buffer at six bytes, drained by idle bytes
     - 282 to 391
     - 110
   * - 5
     - back-to-back packets after a response
     - 392 to 483
     - 92
   * - 6
     - ring resets during a response, resynchronization, a request in the
       sixth byte, one reset in ``test_mode``
     - 484 to 632
     - 149
   * - 7
     - a ready response held behind a forwarded packet
     - 633 to 712
     - 80
   * - 8
     - status 0x01, with the core's reset seen at the request's end and
       while the node waits for the acknowledge
     - 713 to 889
     - 177
   * - 9
     - idle bytes of non-zero value
     - 890 to 1030
     - 141
   * - 10
     - a ready response behind buffered bytes (status 0x01 after
       back-to-back packets)
     - 1031 to 1160
     - 130
   * - 11
     - the request bundle for reads and writes, a dropped write and a ring
       reset while the core holds a write
     - 1161 to 1249
     - 89
   * - 12
     - a core reset while a request waits for the previous acknowledge to
       fall
     - 1250 to 1417
     - 169

.. code-block:: text

   checked: 1421 bytes compared, 40 responses, 3 dropped requests, 17 resets, 12 cases, 17 reset edges, 1421 mb_req cycles, 1020 bundle cycles
   RING PASS
   simulation wall time: 159 ms, exit 0

The first run raised four points on which the text could be read two ways:
the value of d that the table's changes give, when the request to the core
falls, what the bundle holds for a read and how long, and a request ended by
the core's reset one edge after it was passed on.
The RTL agreed with one reading in each, and the chapter now states it.
The rule that a ready response waits while d is above zero looked
unreachable at first, because the six taken-off bytes of a request bring d
to zero before its response is ready.
Case 10 reaches it: after back-to-back packets d stays at six, a request
for the block then arrives with the core in reset, and its last byte finds
d = 1, so the response (status 0x01) starts one slot later than the
request's own last slot.

Faults
------

Two copies of the node are planted by the sign-off's faults check, and the
bench fails on each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - fault
     - first lines of the bench's report
   * - ``tests/faults/ring_idle_buffered.patch``: every byte is buffered
       while a response is sent, as the old text read
     - ``case 1, cycle 31: expected ring_out 0x82, seen 0x00``, then the
       packet two cycles late; RING FAIL
   * - ``tests/faults/ring_pending_early.patch``: the pending time ends with
       the response's second-last byte
     - ``case 3, cycle 211: expected bundle write 0, address 0x10``, seen
       address 0x11, then a request to the core at cycle 216 and a second
       response at cycle 220 that the pending rule forbids; RING FAIL

While the bench was written, copies of its own model with one rule or one
expected figure changed were run against the node, each failing; they
were not kept.

Not checked
-----------

The bench runs the RTL only, and its core model acknowledges in step with
``ring_clk``, so the chapter's statement that in the block the acknowledge is
normally first sampled at edge L+3 rests on the core's cycle count, not on
this bench.
The time in which a write is carried out in the core is not checked here.
