FIFO reset handshake after the freeze
=====================================

A directed testbench case written to catch a surviving mutant of the FIFO
read side found a real fault in the frozen RTL. After its own reset, a FIFO
side took an acknowledge that was still high from the handshake before the
reset as the answer to its new request. The request then ended after a few
edges of its own clock, and the other side, with a slow or stopped clock,
could miss the reset altogether.

Failing case
------------

The case slows ``clk_core`` to 160 ns, with its edges 5 ns after ``clk_tdc``
edges, which a core clock that is gated on and off between TDC edges also
produces. It resets the core once and then resets the TDC domain three times
at chosen core edges, with three tags presented after the second reset.

- Reset A. The handshake runs normally. The read side acknowledges at
  9,161 ns and the write side drops its request at 9,186 ns.
- Reset B at 9,323 ns. It arrives while the acknowledge of A is still high.
  The write side's acknowledge synchronizer restarts from 0, so the stale
  acknowledge looks like a fresh rise. The write side drops its request at
  9,646 ns, takes the fall of A's acknowledge as the end of B and writes three
  tags. The read side only now starts its part of B and raises its
  acknowledge again at 9,801 ns.
- Reset C at 9,963 ns. The late acknowledge of B is taken as the answer to C.
  The request falls at 10,116 ns, 5 ns before a core edge, and the read side
  never samples it high. It unblocks with its read pointer at 0 and its copy
  of the write pointer at 3, delivers the three tags written before C, and
  then reads a full lap of stale memory.

At the ports the engine counted three tags where none were due, and
``ORDER_DROPS`` read 0x3fd with the overflow flag set. A formal harness of
the two FIFO sides showed the same hazard for core resets, and a second flaw
there: the read side's copy of the write pointer lags its synchronizer by one
edge, so when the cleared pointer and the falling acknowledge arrived at the
same read edge, the read side unblocked with the old pointer.

Fix
---

``mtc_fifo_write_side`` and ``mtc_fifo_read_side`` gained seven flops with
asynchronous reset and no new crossing:

- After a reset a side is armed only once it has seen the other side's
  acknowledge low. Two settle flops skip the synchronizer's reset value. The
  request ends only on an acknowledge seen high while armed.
- While a side is not armed and sees the acknowledge high, it raises its own
  acknowledge, and a side never acknowledges while it sees the other side's.
  The other side therefore drops its stale acknowledge while the request
  stays high, so it stays blocked and cannot deadlock.
- The read side stays empty for one edge after the write side's acknowledge
  falls.

The specification's paragraph on the FIFO reset handshake describes the new
rule.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Check
     - RTL of the freeze
     - Fixed RTL
   * - ``+test=reset_tdc``, chain with the last release 60 ns before the
       core edge
     - fails: ``TAGS`` 0x3, expected 0
     - passes
   * - FIFO unit bench, chains of three resets of either side against a
       160 ns clock, release times swept
     - fails for TDC resets (stale tags) and core resets (tags out of order)
     - passes
   * - ``make unit``, ``make stop-restart``, ``make reset-x``, the twelve
       sign-off bench runs
     -
     - pass
   * - Formal harness ``tests/formal/fifo_reset``, bounded model check of the
       safety properties
     - counterexample at step 48 (TDC reset case)
     - no counterexample to step 53, stopped for time
   * - The same harness, property-directed proof of ``marked`` and ``count``
     - counterexample in 34 s at step 56 (core reset case)
     - undecided after 40 minutes for each
   * - The same harness, ``liveness``
     -
     - undecided after 49 minutes

The harness models both sides, the SRAM as a single marked entry, two
independently gated clocks and resets asserted at any time and released at a
clock edge. It does not model metastability. Its ``marked`` property states
that a marked word is never taken after a reset that followed its write, nor
twice, and ``count`` that no more words are taken since a reset than were
written since it. ``liveness`` states that with both clocks running and no
reset for 120 steps the handshakes end and every word written then comes
out.

The proofs are open. The fix rests on the simulations above and on the
bounded check, which covers the depth at which the old RTL failed for TDC
resets but not the 56 steps of its core-reset counterexample.

Synthesis of the fixed RTL gave 62,533 cells and 12,557 registers, seven more
registers than the freeze. The layout was rebuilt from it, and the release
record gives its figures.
