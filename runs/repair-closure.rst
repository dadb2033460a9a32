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

Release 1.5
-----------

Release 1.5 is the part's flow of release 1.4 on the mended sources
(``make part15-final``, 8 threads), in release 1.3's outline and pins with
the 99 spare islands.

- Run 1 passed every check of sign-off but the area goal, and the clock
  report found one ``clk_tdc`` net without parasitics. The reset balance of
  the release flops had moved the TDC reset synchronizer's first stage, the
  only sink of a leaf buffer, onto the chain of its second stage, and left
  the leaf buffer driving nothing.
- Run 2 removed that buffer, and its two branch buffers above were then left
  driving nothing (``clknet_13_0__f_clk_tdc`` without parasitics).
- Run 3 removes the whole unloaded chain (``flow/reset_balance.tcl``, three
  buffers). The clock report passes, and run 3 is the release's layout.

The sign-off run with ``--record`` on run 3 gave SIGNOFF OPEN with 30 checks
passed and the goals check open on the standard-cell area:

.. code-block:: text

   OPEN  goals        5 of 6 items passed
           fail cell_area_um2: 1.2981e+06 (at most 1.2874e+06)

The standard cells take 1,298,067 µm² by sign-off, against 1,286,919 µm² in
release 1.4 and the goal of 1,287,400 µm². Release 1.4 kept 481 µm² in hand,
and the mend's 22 registers, as scan flops, and their logic take about
4,000 µm². Synthesis maps the whole design anew around them: the design
units of the synthesized netlist grew by 11,498 µm², of which the units that
the patch changes account for about 8,200 µm², and the lanes and count
stages, which it does not touch, for 3,140 µm². By class on the final
netlists (``make part15-size-by-unit``, release 1.4 from
``runs/spare-closure.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - 1.4 µm²
     - 1.5 µm²
     - Change
   * - Design units
     - 893,034.8
     - 901,778.2
     - +8,743.4
   * - Scan
     - 207,563.7
     - 208,603.4
     - +1,039.7
   * - Clock tree buffers
     - 43,255.3
     - 39,942.2
     - -3,313.1
   * - Tie cells and tie buffers
     - 25,323.6
     - 25,635.7
     - +312.1
   * - Repair buffers, hold
     - 28,172.2
     - 31,532.5
     - +3,360.3
   * - Repair buffers, timing
     - 58,557.9
     - 60,662.6
     - +2,104.7
   * - Repair buffers, design rules
     - 11,594.0
     - 10,545.3
     - -1,048.7
   * - Port buffers and spare cells
     - 19,138.3
     - 19,094.7
     - -43.6
   * - Standard cells
     - 1,286,639.8
     - 1,297,794.6
     - +11,154.8

The goal stands in ``signoff/pending`` with this figure, so release 1.5 is
not signed off. No run that takes area back elsewhere was made in this
round, and no metal-only change on release 1.4's spare cells was tried: the
mend needs 22 flops and about 250 gates, which would spread over some 25
islands.

Release 1.5, ``--release``: SIGNOFF FAIL, 31 checks passed, goals failed.

The own checks (``make part15-own-checks``) passed 29 of 29. Setup and hold slack by
mode and corner on sign-off's parasitics (``make part15-timing-report``):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Slow
     - Typical
     - Fast
   * - ``func``
     - 1.240 / 0.348
     - 2.819 / 0.193
     - 3.432 / 0.100
   * - ``shift``
     - 15.696 / 0.349
     - 16.895 / 0.193
     - 17.583 / 0.100

Recovery and removal slack, worst of the three clocks, ``func`` / ``shift``:
slow 5.105 / 23.151 and 0.769 / 0.746, typical 6.813 / 25.358 and 0.451 /
0.460, fast 7.309 / 26.608 and 0.276 / 0.273 ns. Hold slack is 0.100 ns
against release 1.4's 0.119 ns. Power in the workload is 33.21 mW at the
typical corner (clock 13.43, sequential 14.07, combinational 1.83, macros 3.88
mW), within the goal of 35 mW. The ``clk_core`` tree reaches 2.673 ns at the
slow corner, within the 2.7 ns limit, against release 1.4's 2.392 ns. Both
cases of the stop-and-restart bench on the final netlist pass (standard and
time jumps, ``make part15-stop-restart-netlist-cases``): every gated clock
keeps a narrowest high and low of 0.500 of its period at logic level, and the
192 unit gates all pulsed over the two cases (184 on both sides of a stop), as
the gate check requires. The kit's extra DRC rules on release 1.5's filled
GDS: PASS, 862 KLayout rules, no marker, in 1,918 s (``make part15-extra-drc``).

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
where release 1.2 had ten. The count taps come out too late: the tap search
of the clock tree stage aimed the capture flops at 2.232 to 2.260 ns and
found no tap nearer than 2.364 ns for ``u_count_0`` (2.321 ns for
``u_count_1``), so the capture branches end about 0.1 ns later than aimed,
and the routed repair of the taps found no tap to change (spread 0.516 ns on
the router's wires). No second tree was built in this round.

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
and the kit's extra DRC rules on release 1.6's filled GDS: PASS, 862
KLayout rules, no marker, in 2,540 s (``make grade16-extra-drc``).

Rebuild
-------

From a clean clone of cdda15e, ``make part15-final`` and ``make
grade16-final`` (8 threads, side by side) rebuilt both layouts with final
DEFs byte for byte as signed off: md5 35d8385b for release 1.5 and 67a8d546
for release 1.6. The filled GDS files signed off are 6c15af71 and d932347a.
Neither ``make part15-release`` nor ``make grade16-release`` was run from a
clean clone: the first stops on the area goal and the second on the grade's
clock bounds before its ``--release`` run, and both sign-off runs above ran
in the working build folder.

Placed layouts in continuous integration
----------------------------------------

The CI flows of the releases that the chip top may take run through
placement, and on the placed layout the floorplan and chain check with its
three bad layouts (``FLOORPLAN_CASES``) and the equivalence of the placed
netlist, after scan stitching, repair, reset trees and spare islands, with
the release's RTL. In the CI run on a clean clone of 9cfe571 (47 of 47 targets in 705 s) they gave:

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

Figures
-------

.. list-table:: Figures of releases 1.5 and 1.6
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Recovery slack, worst (ns)
     - 5.105
     - 4.303
   * - Removal slack, worst (ns)
     - 0.273
     - 0.231
   * - Narrowest clk_core pulse, func (ns)
     - 4.070
     - 3.325
   * - Skew, slow corner, core / tdc / fab (ns)
     - 0.379 / 0.215 / 0.152
     - 0.537 / 0.107 / 0.084
   * - Latest insertion, slow corner, core / tdc / fab (ns)
     - 2.673 / 2.013 / 1.843
     - 2.309 / 1.641 / 1.463
   * - Static drop, VDD / VSS (%)
     - 0.060 / 0.065
     - 0.087 / 0.064
   * - Utilization at the floorplan (%)
     - 52.47
     - 52.17
   * - Die width x height (µm)
     - 2,169.92 x 1,811.72
     - 2,274.56 x 1,898.66
   * - Stop-and-restart bench, narrowest gated pulse (share of the period)
     - 0.500
     - 0.500

Skew and insertion come from the own clock report on sign-off's parasitics,
the pulses and recovery and removal from the own timing report, the drop
from sign-off's run with ``--record``.
