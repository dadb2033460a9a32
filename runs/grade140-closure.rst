140 MHz grade: closure
======================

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

Own checks
----------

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
