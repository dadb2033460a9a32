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

Handshake proof by induction
----------------------------

The harness was reworked so that its proofs decide. The handshake task
proves by k-induction (``smtbmc`` with yices) a clearing rule for each side,
with the invariants of the four-phase states of both handshakes as
assertions beside it. A side that is not blocked, two or more of its own
clock edges after a reset of the other side, has cleared since that reset,
either at an edge at which it saw the other side's request or by a reset of
its own. Clearing empties the read pointer, the read in flight and the output
stage of the read side, and sets the write pointer of the write side to zero.
The first two edges are left out because the request is still in the
synchronizer then. A word taken in them is the word in flight that the
specification allows (section Resets, paragraph FIFO reset handshake).

The invariants are generated by ``handshake_invariants.py`` from a bit-level
model of the handshake flops of both sides and of the harness's bookkeeping.
The flops are the request, the acknowledge, the two settle flops, the armed
flop, the read side's late acknowledge flop and the four one-bit
synchronizers, and the bookkeeping is the two cleared flags and the edge
counts since each reset. The model has 3,546 reachable states. Of the 1,649
clauses of up to four literals that hold in all of them, 1,450 are inductive
together with the clearing rule, and the script keeps 45 that still are. They
state, for example, that a request is low only once its side is armed, that
no synchronizer stage is set before the settle flop of its depth, and how far
each handshake can have gone since the last reset of either side. The
induction step closes after three solver steps, and the task runs to depth 8.

No flop of the handshake reads a pointer bit. The pointers are only cleared
while the other side's request is seen, and a side's block is ORed into its
full or empty decision. The handshake task therefore runs on the harness with
the pointers cut to two bits and again at the full ten bits, and both pass.

Safety of the words
-------------------

``marked`` and ``count`` are the properties of the first harness, and they
depend on the pointers. They run with ``abc pdr`` on the harness with cut
pointers and assume the 45 invariants and the clearing rule, which the
handshake task proves on the same harness and the same RTL copies. ``count``
now keeps the words written and not yet taken since a reset in one counter,
four bits wide on the cut harness, instead of two counters of 11 bits, and
fails when a counted word is taken with none written. When the counter
reaches its top (15 words) the check stops until the next reset, and that case
is left out.

With the pointers cut to three bits (four entries) neither proof decided
within 31 minutes. ``pdr`` proved two of the three assertions of ``marked``
in 11 minutes, and the third, that a marked word is taken at most once, and
``count`` stayed open. The runs were stopped and the pointers cut to two bits
(two entries), where ``marked`` passed in 23 minutes. ``count`` with the two
counters was stopped there after 24 minutes and run again with the single
counter, and it was still undecided when the target's time-out of one hour
stopped it. A trial with a three-bit counter was undecided after 49 minutes.
``count`` is therefore open, and ``formal-fifo-safety`` fails on it.

The cut leaves out the depth of the FIFO. Full, empty, the wrap of the
pointer and the Gray code are checked with two entries and a two-bit code,
not with 512 entries and a ten-bit code. The only check of the words at the
full width is still the bounded check of the first harness to step 53.

Mutants of the read side
------------------------

Two mutants of sign-off's draw survive the fixed RTL, both in the read side:
``write_request_seen`` stuck at 0 where ``data_valid`` is set (mutant 2),
and the second stage of the read side's request synchronizer without reset
(mutant 16). Neither changes the FIFO's ports. The check is a miter in
``tests/formal/fifo_mutants``. It holds both sides as built beside both sides
with the mutated read side, on the same inputs, at the full pointer width.
The mutated copy is made at run time by a ``sed`` script on a copy of the
RTL. The miter asserts equal ``write_ready``, ``read_valid`` and
``fifo_full`` at every solver step, equal ``read_channel`` and ``read_time``
while ``read_valid`` is high, and equal macro write and read enables and
addresses. The macro's read data are a free input, the same for both copies,
which stands for any memory content while the macro ports are equal.

.. list-table:: Assumptions of the miter
   :header-rows: 1
   :widths: 40 60

   * - Assumption
     - Reason
   * - Both domains are in reset at the start
     - The integration notes, section Resets: at power-up all three resets
       are held low while the clocks run and are then released
   * - A reset is asserted at any time and released at a rising edge of its
       domain's clock
     - The specification, section Resets (asynchronous assertion, release
       through the reset synchronizer) and section Clock structure (the
       synchronized reset sets the run flop, so the gated clock runs before
       the release). The interface, section Domain resets: the clock is
       running when the reset ends
   * - The two clocks are unrelated, and each starts and stops at any edge
     - The specification, section Clocks and modes, and the interface,
       section Clock stop (every gated pulse is a whole clock pulse)
   * - ``scan_mode`` is 0
     - The interface, section Ports: in functional use ``scan_mode`` and
       ``scan_en`` are 0
   * - ``read_channel`` and ``read_time`` count only while ``read_valid`` is
       high
     - Not a rule of the specification but the use of the port. The engine
       loads them only when it takes a word, with ``tag_valid`` and
       ``tag_ready`` high

As in the first harness, a synchronizer stage takes the value at the edge,
so metastability is not modelled.

Mutant 2 sets ``data_valid`` for a read issued just before the write side's
request is seen. At that edge the request holds the stage count at zero, and
it is still seen at the next edge. The write side ends its request only on
the read side's acknowledge, and a read side that has just issued a read
raises none before it has seen the request. On the RTL
of the freeze the same mutant changes ``read_valid``, which agrees with
``+test=reset_tdc`` having caught it there. Mutant 16 changes nothing because
the unreset stage loads the first stage, which is still in reset, at the
edge that ends the reset. When the read reset is released between two edges,
as the reset port does in ``scan_mode``, the stage keeps the old request for
one edge, and ``write_ready`` and the macro write enable differ. No directed
testbench case was added, since neither mutant changes the ports under the
rules above.

Results
-------

.. list-table:: Proofs
   :header-rows: 1
   :widths: 46 16 38

   * - Proof (make target)
     - Verdict
     - Run time
   * - ``handshake``, two-bit pointers (``formal-fifo-handshake``)
     - PASS
     - 1 s, induction closes at three steps
   * - ``handshake_full``, ten-bit pointers (``formal-fifo-handshake``)
     - PASS
     - 1 s, induction closes at three steps
   * - ``marked``, two-bit pointers (``formal-fifo-safety``)
     - PASS
     - 1,379 s
   * - ``count``, two-bit pointers (``formal-fifo-safety``)
     - undecided
     - stopped by the time-out of 3,600 s
   * - ``marked`` and ``count``, three-bit pointers
     - undecided
     - stopped after 31 minutes
   * - Mutant 2 against the fixed RTL (``formal-fifo-mutants``)
     - PASS
     - 786 s
   * - Mutant 16 against the fixed RTL (``formal-fifo-mutants``)
     - PASS
     - 366 s

Every proof was seen to fail on a bad input (``test-formal-fifo``):

.. list-table:: Bad inputs
   :header-rows: 1
   :widths: 24 46 30

   * - Task
     - Bad input
     - Result
   * - ``handshake_fault``, ``handshake_full_fault``
     - The write side ends its request on any acknowledge seen high, armed or
       not (``stale_acknowledge.sed``), checked on the clearing rule alone
     - FAIL in 3 s, the read side's clearing rule at step 29, both widths
   * - ``marked_fault``, ``count_fault``
     - The read side keeps its read pointer when it sees the write side's
       request (``pointer_kept.sed``), invariants assumed
     - FAIL in 68 s (a stale word after a write reset, step 112) and 54 s
       (step 80)
   * - ``marked_frozen``, ``count_frozen``
     - The RTL of the freeze, without the invariants, whose flops it lacks
     - FAIL in 5 s and 3 s, both at step 61
   * - ``request_seen_frozen``
     - Mutant 2 against the RTL of the freeze
     - FAIL in 28 s, ``read_valid`` differs at step 52
   * - ``stage_2_unsynchronized``
     - Mutant 16 with the read reset released between clock edges
     - FAIL in 7 s, ``write_ready`` and the macro write enable differ at
       step 21

``formal-fifo-copies`` makes the RTL copies and stops when a ``sed`` script
changes nothing or leaves a ten-bit pointer in a cut copy. The run times are
those of the make targets, with at most six solver processes on a machine
that other runs kept at a load of about 15. In an earlier run at a lower
load the two mutant proofs took 221 s and 264 s. ``formal-fifo-liveness`` and
``formal-fifo-bmc`` were not run. A trial of ``liveness`` with three-bit
pointers was stopped undecided after 33 minutes, so the liveness proof is
still open, and the full-width bounded check was not repeated with the new
counter.

A further hour went into ``count``, none of it committed. ``pdr`` after
``scorr`` and retiming stayed undecided after 14 to 32 minutes, also with the
whole reachable set of the handshake model assumed, which itself proves by
induction in 56 s. A k-induction with invariants that tie the counter to the
pointer difference, the read in flight and the output stage closed in about
a second once nine pointer invariants were assumed, but those invariants,
which state that each Gray copy of a pointer lags the pointer it copies, did
not become inductive in about 25 rounds. One of them failed in a ``pdr`` run
at step 55: the write side leaves its block with its copy of the read
pointer one write edge behind that pointer's synchronizer. Both pointers are
zero at that moment, and the copy catches up at the next write edge, so the
words are not affected, but this rests on reasoning, not on a proof. The
read side has ``write_acknowledge_late`` for the same lag and the write side
has no such flop. ``count`` therefore stays open.

Pointer invariants and the count proof
--------------------------------------

``count`` had nothing that ties each pointer to its Gray register and to the
synchronizer stages that copy it, so ``pdr`` had to find those relations and
the relation between the balance counter and the words held by the read side
on its own. A new task, ``pointers``, states the pointer relations as 13
assertions and proves them with ``pdr`` on the cut harness, with the
handshake invariants assumed. Each pointer and copy is read as its distance
behind the write pointer, modulo twice the depth. A Gray register is at most
one step behind its pointer, except in the edge after the pointer is
cleared. While the read side is open and has cleared since the last write
reset, each copy of the write pointer, from the Gray register to the read
side's register, is at least as far behind as the one before it. The read
pointer is at least as far behind as the last copy and at most the depth
behind. The copies of
the read pointer follow the same order while the write side is open and has
cleared since the last read reset. With both sides cleared, the read pointer
is at most the depth behind the write pointer.

The one exception is the lag found in the earlier trial. The write side's
register of the read pointer can still hold a value from before a reset in
the first edge after the block ends. The invariant allows this only while
the write pointer and the second synchronizer stage are zero and
``write_ready`` is low, so no word is written against the stale copy. That
argument is now proved on the cut harness. A k-induction of the 13
invariants to depth 12 ended UNKNOWN in under a second, with the induction
step breaking the order of the read side's copies, so the task uses ``pdr``.

``count`` and ``count_fault`` assume the pointer invariants, as they assume
the handshake invariants. ``count_frozen`` cannot, because the conditions
read handshake flops that the RTL of the freeze lacks. A first set, which
held only while both sides were open, did not decide ``count``. That trial
was stopped after 1,200 s, with ``pdr`` restarting after it had reached
frame 38. ``count`` therefore
also asserts the relation that the pointer invariants make provable. Once
both sides have cleared, the balance covers the words between the two
pointers, the reads in flight and the output stage. The balance is compared
as it stands after the step's events, because the flops of both sides have
already moved in that step. A word in the grade's late read stage counts
unless the write side's request is seen, as that word is then dropped. The
probe script ties this stage to zero, and ``grade140-formal-copies`` points
it at ``read_late`` in the grade's tree. The assertion adds to the proof and
leaves ``!overdrawn`` as it was. In a trial with the late stage left at zero
the grade's ``count`` also passed, in 53 s.

Two faults of the make files turned up on the way. The harnesses named their
RTL copies under ``build/formal-fifo`` whatever ``FORMAL_FIFO_DIR`` was, so
a run in another folder read stale or missing copies. The ``sby`` files now
take the folder from the environment, which ``fifo_formal_run`` sets.
``test-formal-fifo`` also exited after checking the first set of bad inputs
and never checked the two mutant faults, which it now does.

All runs below are from ``FORMAL_FIFO_DIR=build/formal-fifo-count``, with
at most two solver processes at a time on a machine that other runs kept at
a load of about 20. The grade's runs used ``grade140-formal-fifo-pointers``,
``grade140-formal-fifo-safety`` and ``grade140-test-formal-fifo``, with
``ECO_DIR``, ``GRADE_DIR`` and ``GRADE_TESTS_DIR`` set to folders under the
same one.

::

   fifo_reset pointers: PASS in 22 s
   fifo_reset marked: PASS in 436 s
   fifo_reset count: PASS in 21 s

.. list-table:: Proofs before and after the pointer invariants
   :header-rows: 1
   :widths: 40 30 30

   * - Proof (make target)
     - Before
     - After
   * - ``pointers`` (``formal-fifo-pointers``)
     - no such task
     - PASS in 22 s, 36 s in a second run
   * - ``marked`` (``formal-fifo-safety``)
     - PASS in 1,379 s
     - PASS in 436 s
   * - ``count`` (``formal-fifo-safety``)
     - undecided at 3,600 s
     - PASS in 21 s
   * - ``pointers``, grade (``grade140-formal-fifo-pointers``)
     - no such task
     - PASS in 49 s
   * - ``marked``, grade (``grade140-formal-fifo-safety``)
     - not recorded
     - PASS in 693 s
   * - ``count``, grade (``grade140-formal-fifo-safety``)
     - PASS in 3,186 s
     - PASS in 43 s

``marked`` proves the same assertions under the same assumptions as before.
The change in its run time was not examined.

.. list-table:: Bad inputs (``test-formal-fifo``, ``grade140-test-formal-fifo``)
   :header-rows: 1
   :widths: 24 46 30

   * - Task
     - Bad input
     - Result
   * - ``pointers_fault``
     - ``pointer_kept.sed``
     - FAIL in 8 s at step 75, the read pointer more than the depth behind
       with both sides cleared (grade 13 s, step 37)
   * - ``count_fault``
     - ``pointer_kept.sed``, both sets of invariants assumed
     - FAIL in 8 s at step 77 on the balance relation (grade 16 s,
       step 59)
   * - ``count_frozen``
     - The RTL of the freeze, without invariants
     - FAIL in 2 s at step 59 (grade 1 s, step 56)
   * - ``request_seen_frozen``, ``stage_2_unsynchronized``
     - Mutants 2 and 16, as above
     - FAIL in 12 s and 2 s (grade 25 s and 5 s), now checked by the
       target

Because ``pdr`` stops at the first failing assertion, ``count_fault`` now
reports the balance relation. In a trial copy without that assertion it
failed on ``!overdrawn`` at step 93 in 14 s, so the assumed invariants do not
hide the fault. The other bad inputs gave the same results as before, and on
the grade's copy with reads on two cycles in a row ``count`` still failed on
``no_read_after_read``, in 7 s at step 51.

The proofs still hold only for two-bit pointers and two entries. The
``pointers`` task was not run at the full width, and ``formal-fifo-liveness``
and ``formal-fifo-bmc`` were not run.

The same targets were run again in the default folder (``make formal-fifo``
and ``make test-formal-fifo``, with the other flows running beside them):
``handshake`` and ``handshake_full`` PASS, ``pointers`` PASS in 48 s,
``marked`` PASS in 710 s, ``count`` PASS in 52 s, both mutant proofs PASS
(196 s and 155 s), 958 s in all, and each of the nine bad inputs FAIL
(65 s).
