Releases 1.5 and 1.6: FLUSH and RESTART mended
==============================================

Releases 1.0 to 1.4 carry two faults in the command path. ``FLUSH`` and
``RESTART`` never complete while tags arrive faster than the engine takes
them, and a reset of a target domain between their steps can end them OKAY.
Release 1.5 is the part with spare cells and release 1.6 the 140 MHz grade,
each on its own sources with the patch in ``mend/`` and laid out anew by the
flow of release 1.4 or 1.2, in the same outline and pins.

Causes
------

- ``mtc_tdc_registers``: a flush completed on ``merge_empty``, both queue
  heads and the merge's output register empty at once, which never holds
  while the queues are refilled.
- ``mtc_scheduler``: a restart cleared after eight core cycles without a tag
  from the FIFO, which never come while the FIFO is refilled. The first step
  of ``RESTART`` is a flush, with the fault above.
- ``mtc_ahb_slave``: each step took its error from the sender of the link in
  use, so a reset of the other target domain during a step was forgotten once
  its ``STATUS`` window had passed, and a TDC reset during the drain of
  ``RESTART`` was not looked at.

Mend
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Change
   * - ``mtc_ingress_queue``
     - A count of the tags queued when a flush begins, which follows the
       queue's own count while no flush runs and falls with each pop during
       the flush.
   * - ``mtc_merge``
     - A flag on the output word that marks it as one that the flush must
       send. The ``idle`` output goes.
   * - ``mtc_ingress``, ``mtc_tdc_registers``
     - The flush completes once both queue counts are zero and the output
       word is not marked (``flush_sent``), in place of ``merge_empty``.
   * - ``mtc_fifo_read_side``, ``mtc_tag_fifo``, ``mtc_engine``,
       ``badile_mtc``
     - The number of words written and not yet taken (``level``) goes to the
       scheduler.
   * - ``mtc_scheduler``
     - A restart loads that number, counts the tags it takes down to zero and
       then holds the intake until it has cleared. The quiet count restarts on
       a tag taken, not on a tag offered. A FIFO emptied by a TDC reset sets
       the count to zero.
   * - ``mtc_ahb_slave``
     - ``FLUSH`` watches the TDC reset and ``RESTART`` both, from the command
       decode to the response, and a reset seen ends the command in ERROR at
       the end of its current step.

Without tags arriving during the command, the flush count equals the queue
count and the flag equals the output register's valid bit, and the restart
count reaches zero with the last tag taken, so the commands keep their cycle
counts. The patch is 400 lines for each release and touches the same ten
files.

Tests
-----

The locked testbench carries a case for each fault at the end of
``+test=restart``, ``+test=reset_tdc`` and ``+test=reset_core``. Sign-off's
bench check, ``--only lock,design,bench``:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Sources
     - Verdict
     - Runs that fail
   * - Release 1.3 and 1.4 (``badile_mtc_lp``)
     - OPEN, 14 of 17
     - ``restart`` (FLUSH completed only after the tags had ended),
       ``reset_tdc`` (FLUSH with a 5 ns TDC reset 0 cycles into its data
       phase ended OKAY), ``reset_core`` (RESTART with a 5 ns core reset 10
       cycles into its data phase ended OKAY)
   * - Release 1.2 at 7.142 ns (``badile_mtc_140``)
     - OPEN, 14 of 17
     - the same three runs, on the same cases
   * - Release 1.5 (``badile_mtc_15``)
     - PASS, 17 of 17
     - none
   * - Release 1.6 at 7.142 ns (``badile_mtc_16``)
     - PASS, 17 of 17
     - none

The twelve runs took 36.3 s on the sources of release 1.5 and 16.2 s on those
of release 1.6 (sign-off's ``rtl_simulation_s``, two runs side by side),
against sign-off's 40 s. The gate-level runs of both releases pass in their
sign-off runs (``gatesim``, 24 of 24 items), and the throughput figures are
unchanged (1,833 and 1,770 thousand tags per second).

Release 1.6
-----------

Release 1.6 is run 1 of the grade's flow on its mended sources
(``make grade16-final``, 8 threads), with release 1.1's outline, pins and pin
order. The sign-off run with ``--record`` passed 31 checks, and the release
run (``build/signoff-grade16-release``) gave the verdict below. The own
checks (``make grade16-own-checks``) passed 18 of 19. The one that failed is
the grade's own bound on its ``clk_core`` tree, read on sign-off's parasitics
at the slow corner (``grade140-clock-bounds``):

.. code-block:: text

   FAIL: clk_core slow: latest insertion 2.309 ns within the grade's 2.30 ns
   FAIL: clk_core slow: nominal spread 0.511 ns, 1.688 to 2.199 ns, within 0.47 ns
     earliest u_engine.u_count_bank.read_data[28]$_DFFE_PP_/CLK
     latest u_engine.u_count_bank.g_stage[2].u_stage.capture[15]$_DFF_P_/CLK

The count read credit at the slow corner, which these bounds protect, is met,
and so is sign-off's setup slack on the count reads (0.190 ns at the slow
corner, on the path from ``u_count_3``'s read data to its capture flop).
Release 1.2 read 0.447 ns of spread and 2.199 ns of insertion. In this run
2,768 of the 10,471 other sinks arrive outside the window between the
earliest count macro clock and the latest capture flop at the fast corner,
where release 1.2 had ten, so the tree builder balanced the domain
differently around the count taps. No second tree was built in this round.

Release 1.6, ``--release``: SIGNOFF PASS, 32 checks passed.

Setup and hold slack by mode and corner, on sign-off's parasitics (``make
grade16-timing-report``, worst of the three clocks):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Slow
     - Typical
     - Fast
   * - ``func``
     - 0.190 / 0.374
     - 1.600 / 0.214
     - 2.065 / 0.122
   * - ``shift``
     - 16.947 / 0.374
     - 17.667 / 0.214
     - 18.066 / 0.122

Recovery and removal slack, worst of the three clocks, ``func`` / ``shift``:
slow 4.303 / 24.358 and 0.653 / 0.641, typical 5.331 / 26.077 and 0.379 /
0.402, fast 5.860 / 27.043 and 0.231 / 0.261 ns. Power in the workload is
97.48 mW at the typical corner (release 1.2: 97.6 mW), the standard cells
take 1,415,858 µm², and the throughput is 2,155 thousand tags per second at
140 MHz. The stop-and-restart bench passes at 7.142 ns on the final netlist,
and the kit's extra DRC rules on the filled GDS ran 862 rules with no marker
in 2,540 s.

Placed layouts in continuous integration
----------------------------------------

The CI flows of the releases that the chip top may take run through
placement, and on the placed layout the floorplan and chain check with its
three bad layouts (``FLOORPLAN_CASES``) and the equivalence of the placed
netlist, after scan stitching, repair, reset trees and spare islands, with
the release's RTL. In CI_RUN_REF they gave:

.. list-table::
   :header-rows: 1
   :widths: 22 20 28 30

   * - Target (release)
     - Floorplan, placed
     - Bad layouts
     - Placed netlist against the RTL
   * - ``grade140-ci-flow`` (1.2)
     - 46 and 55 passed
     - pin moved, cell in keep-out, flop off its chain: each failed as
       expected
     - equivalent
   * - ``spare-ci-flow`` (1.4)
     - 46 and 55 passed
     - the same three, each failed as expected
     - equivalent
   * - ``part15-ci-flow`` (1.5)
     - 46 and 55 passed
     - the same three, each failed as expected
     - equivalent
   * - ``grade16-ci-flow`` (1.6)
     - 46 and 55 passed
     - the same three, each failed as expected
     - equivalent

The equivalence targets are release 1.0's check with other inputs, and its
bad case (``equivalence-fault``, the gate behind ``ahb_hresp`` swapped) ran
once by hand on the placed netlists of releases 1.5 and 1.6: not equivalent
(exit 1) on each, in 40 s and 18 s, as it must be. The check took 18 to 40 s
on the placed netlists.
