140 MHz grade: closure
======================

The grade closed in run 10 of its flow (commit 441f5ba). Run 8, the first
layout that sign-off passed, is kept below as it was recorded; run 10
follows it with three changes to the flow, each made for a check that run 8
or a run after it failed, and is the layout of release 1.2.

Run 10
------

What changed after run 8, in the grade's flow alone (release 1.0 and 1.1
rebuild as they were, final DEF of release 1.0 md5 b2ef7734... again):

* **Scan enable tree.** The scan chain trace of the own checks failed on
  run 3 and run 8: the placement repair, which alone sees ``scan_en`` (case
  analysis holds it constant in both modes), had grown it into a net of
  3,356 buffers and inverters, in series up to 59 cells deep, nearly all
  ``sg13g2_buf_1``, past the trace's 64 cells. (The record of run 8 put
  these on the router's timing repair; they came from the placement repair,
  and two inverters from the clock tree stage.) ``flow/scan_enable_tree.tcl`` now replaces that net,
  after the clock trees, by a tree of 2,342 buffers six cells deep
  (``sg13g2_buf_4`` leaves of up to eight pins, ``sg13g2_buf_8`` and
  ``sg13g2_buf_16`` levels, a ``sg13g2_buf_16`` port buffer), whose cells
  and nets the later repairs leave alone. Built at placement instead, the
  clock tree came out 0.15 ns later and the count offsets missed their
  window (``runs/grade140-clock-tree.rst``, run 9a).
* **Core reset trees.** The hand-built release trees kept their cells but
  not their nets, and the global route's repairs put further buffers,
  ``sg13g2_buf_1`` among them and up to eight in series, in front of 696 of
  the 696 core reset pins in run 8 (670 in run 9). With the nets kept too,
  no core reset pin sits behind a buffer that the trees did not place.
  Recovery and removal stayed positive: worst ``clk_core`` recovery 4.903 ns
  at slow, removal 0.217 ns at fast (``clk_fab``).
* **Count offsets.** On the routed wires a tap is made smaller only where
  the router's timer sees the spread narrow by 1 ps or more (run 9b had
  read 0.471 ns after three changes that timer saw as neutral), and taps
  are sought up to 600 µm from the macro, so that ``u_count_1`` feeds from a
  ``sg13g2_inv_16`` net in place of a ``sg13g2_inv_4`` one (run 10a had read
  0.477 ns).

.. list-table:: Run 10 on sign-off's parasitics (``make grade140-timing-report``), worst over the clocks (ns)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode, corner
     - Setup
     - Hold
     - Recovery
     - Removal
     - ``clk_core`` high / low pulse
     - Bound
   * - ``func`` slow
     - 0.197
     - 0.391
     - 4.903
     - 0.623
     - 3.334 / 3.382
     - 3.214
   * - ``func`` typ
     - 1.690
     - 0.224
     - 5.607
     - 0.358
     - 3.420 / 3.442
     - 3.214
   * - ``func`` fast
     - 2.147
     - 0.128
     - 5.992
     - 0.217
     - 3.468 / 3.484
     - 3.214
   * - ``shift`` slow
     - 16.501
     - 0.391
     - 24.483
     - 0.640
     - 19.763 / 19.811
     - 18.0
   * - ``shift`` typ
     - 17.376
     - 0.224
     - 26.139
     - 0.397
     - 19.849 / 19.872
     - 18.0
   * - ``shift`` fast
     - 17.876
     - 0.128
     - 27.086
     - 0.250
     - 19.897 / 19.913
     - 18.0

Narrowest pulses of the other domains, ``func``: ``clk_tdc`` 4.803 ns
(bound 4.5), ``clk_fab`` 9.829 ns (9.0), both at slow. Clock report at the
slow corner: credit 0.364 to 0.373 ns on the four count reads (0.30),
nominal spread 0.447 ns (0.47), latest insertion 2.199 ns (2.3), derated
skew 0.469 ns (0.6); ``clk_tdc`` and ``clk_fab`` skew 0.060 and 0.009 ns.

Release run
-----------

A clean clone of 441f5ba, with the locked files beside it and an empty
build folder, ran ``make grade140-release`` at 8 threads: exit 0 after
3,330 s. It rebuilt release 1.0 (final DEF md5 b2ef7734..., as released) and
release 1.1, the grade from synthesis to its filled GDS (final DEF md5
97dda447..., filled GDS md5 5239ba01..., both byte-identical to the working
folder's run 10), extracted the three layouts, built the grade's views, and
ran:

* the grade's whole sign-off with ``--record``: SIGNOFF PASS, 31 checks
  passed, ``levels``, ``faults`` and ``record`` not applicable (the run wrote
  its figures to ``runs/signoff.csv``: setup 0.197 ns, hold 0.128 ns, power
  97.6 mW, 62,741 synthesized cells, 2,154.9 thousand tags per second at
  140 MHz). Mutant survivors of sign-off's draw: 2 (``write_request_seen``
  stuck at 0 in the read side's ``data_valid``), 15 and 106. Mutants 2 and
  15 are proved equal at the FIFO ports on the grade's read side by ``make
  grade140-formal-fifo-mutants`` (run after the release run on the same
  sources: PASS in 187 s and 150 s); 106 is release 1.1's;
* beside it the 19 own checks, 0 failed: clock report with the grade's
  bounds and its bad inputs, floorplan check and its bad layouts,
  equivalence of the final netlist with the grade's RTL (equivalent), the
  stop-and-restart bench at 7.142 ns on the final netlist (pass, narrowest
  gated pulse 0.500 of the period at logic level), scan shift through all 8
  chains with the chain trace, the four-state reset check, the scan-mode
  reset case and its bad input, the reset-pin list and its bad list, the
  timing report and its bad inputs, pulse width at every mode and corner and
  its bad bound, size by unit and its bad input, and the long workload at
  7.142 ns (13 runs, 1,762 thousand tags per second at 115 MHz, 2,145 at
  140 MHz);
* the view checks (LEF, view slack against sign-off's, Liberty ports) and
  the grade's LEF against release 1.1's, 11 of 11, and the six bad views and
  two bad LEFs, each failing as it must;
* the ``--release`` run: SIGNOFF PASS, 32 checks passed, ``lock``,
  ``frozen``, ``rebuilt`` (6 of 6) and ``record`` (19 of 19) among them,
  ``levels`` and ``faults`` not applicable.

A first clone of 7266f11 (run 9) had exited 2 after 1,825 s: sign-off
passed, but two bad-input cases of the own checks time releases 1.0 and 1.1
on their sign-off parasitics, which only ``make signoff`` had extracted
(fixed at 346d717).

In the same clone, brought to 0afcf92 after the release run, ``make signoff``
exited 0 after 4,595 s: release 1.1 and release 1.0 SIGNOFF PASS, release
1.1's own checks 0 failed of 20, the grade's SIGNOFF PASS with its own checks
0 failed of 19, and the view checks of both. The layouts were already built,
so this run shows the target in one piece, not a clean-checkout build.

The kit's extra DRC rules ran on the run-10 filled GDS of the working folder
(``make grade140-extra-drc``, md5 5239ba01..., the same file as the
clone's): PASS, 862 KLayout rules, no marker, 2,241 s. Run 8's GDS had also
passed them (below); run 9's run was stopped when run 10 replaced it.

Run 8
-----

Run 8 of the grade's flow (``runs/grade140-route.rst``), filled
(``flow/metal_fill.py``, filled GDS md5 89f4744d...), was signed off with
``signoff run signoff/badile_mtc_140.toml --record`` (``build/signoff-grade140``,
50 minutes at 8 threads): SIGNOFF PASS, 31 checks passed, ``levels``,
``faults`` and ``record`` not applicable (the run wrote its 17 figures to
``runs/signoff.csv``). Among the checks: ``lock``, ``frozen`` (ports, pins,
pin order and outline of release 1.1's final DEF), ``rebuilt`` (6 of 6
committed views), ``slack`` (42 items, both modes, three corners),
``clocks``, ``sdc``, ``exceptions``, ``drc`` with the density rules (590
KLayout rules), ``lvs``, ``ir``, ``goals`` (8, the die fixed to release
1.1's and 2,154.9 thousand tags per second at 140 MHz against 2,000) and
``mutants`` (survivors 2, 15 and 106, the same sites as release 1.1's).

.. list-table:: Recorded figures, ``badile_mtc_140`` against release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ``clk_core`` period (ns)
     - 8.695
     - 7.142
   * - Worst setup slack (ns)
     - 1.414
     - 0.174
   * - Worst hold slack (ns)
     - 0.118
     - 0.124
   * - Bench figure, at 115 MHz (ktags/s)
     - 1,833
     - 1,770
   * - Throughput at 140 MHz (ktags/s)
     -
     - 2,155
   * - Synthesized cells (sign-off's count)
     - 62,572
     - 62,741
   * - Power (mW)
     - 87.8
     - 97.6

The kit's extra DRC rules ran once on the same filled GDS in a drc run of
their own (``make grade140-extra-drc``, ``signoff/badile_mtc_140_extra_drc.toml``):
PASS, 862 KLayout rules, no marker in any deck, 5,547 s. No fix was needed.

Clock report (``make grade140-clock-report``) on sign-off's parasitics of run
8, slow corner: credit 0.364 to 0.370 ns on the four count reads (bound 0.30),
nominal spread 0.461 ns (0.47), latest insertion 2.201 ns (2.3), derated skew
0.484 ns (0.6); typical and fast within every limit (``runs/grade140-clock-tree.rst``).
Pulse width (``make timing-report``, ``pulse`` section) at every mode and
corner: narrowest ``clk_core`` high pulse 3.311 ns at slow against 3.214 ns.

The grade's LEF (``make grade140-lef-match``) matches release 1.1's
``views/badile_mtc.lef`` in size, all 182 pins (direction, use, layer,
rectangles) and the obstructions on every layer: 11 of 11 items.

Own checks on run 3
-------------------

``make grade140-own-checks`` (19 checks) ran on the run-3 layout of the same
flow, before the reset trees and the routed offset step: 18 passed and the
scan chain trace failed. The simulation shifted all 8 chains, but the trace
of ``tests/scan/netlist.tcl`` stops at 64 cells, and the scan enable of 136
scan flops passes up to 65, with 59 ``sg13g2_buf_1`` in series that the
router's timing repair put on ``scan_en``. It stays a listed miss; neither
the check nor the design was changed. On run 3, the stop-and-restart bench
at 7.142 ns passed (narrowest pulse 0.500 of the period), equivalence of the
final netlist with the grade's RTL was proved, the four-state reset check,
the scan-mode reset case and the reset-pin list passed (13 pins listed, 0
unlisted), and the long workload at 7.142 ns passed 13 of 13 runs (1,762
ktags/s at 115 MHz, 2,145 at 140 MHz). The own checks on run 8 were started
after its sign-off; their result is in the README where it was in by the
commit that records it.
