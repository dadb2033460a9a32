Release 1.3: closure of the low-power part
==========================================

The release layout is run 7 of the part's flow (``make lowpower-gds``, 8
threads), built from the flow files of commit ccc37ec and the gating patch
of commit c664e87 and later. Its hand-off views and the figures that sign-off
recorded are committed at f8004c7. ``make lowpower-signoff`` filled the GDS,
extracted sign-off's parasitics, built the views, ran the project's own
checks beside sign-off's recorded run and checked the views; it ended with
exit 0 after 2,244 s. The release run and the kit's extra rules followed on
the same build.

Verdicts
--------

* Sign-off with ``--record`` (``build/signoff-lowpower``): ``SIGNOFF PASS
  badile_mtc_lp: 31 passed; not applicable: levels, faults, record``, in
  both modes at the slow, typical and fast corners, with the kit's density
  rules and the part's power and area goals.
* The ``--release`` run (``build/signoff-lowpower-release``): SIGNOFF PASS, 32 checks passed (``SIGNOFF PASS badile_mtc_lp: 32 passed; not applicable: levels, faults``), the lock, frozen (ports and pin order against release 1.1), rebuilt (6 of 6 views) and record (17 of 17 figures against ``runs/signoff.csv``) checks among them, with nothing on the pending list.
* Own checks beside it (``make lowpower-own-checks``): 0 failed of 23. The
  view checks and their bad copies passed, with the LEF compared to release
  1.1's by pin order (8 of 8).
* The kit's extra DRC rules on the filled GDS (md5 b78c6e95..., ``make
  lowpower-extra-drc``, 2,305 s): PASS, 862 KLayout rules, no marker.

The timing report was extended after this run with the unit gates' gating
checks and run again on the same layout and parasitics (``make
lowpower-timing-report``, pass); its figures are those below.

Repeat from a clean checkout
----------------------------

``make lowpower-release`` on a clean clone of ca93451, with an empty build
folder and the locked files beside it, built releases 1.0 and 1.1 (whose
final DEFs came out byte for byte as before, md5 b2ef7734 and 11729213), the
part's sources, synthesis, layout and fill, and signed it off: the recorded
run SIGNOFF PASS with 31 checks, own checks 0 failed of 24 (the floorplan
check's new bad case among them), the view checks and the LEF comparison by
pin order 8 of 8, and the ``--release`` run ``SIGNOFF PASS badile_mtc_lp: 32
passed; not applicable: levels, faults``. It ended with exit 0 after 2,859 s
at 8 threads. Its final DEF and filled GDS equal the released ones (md5
9dc39014 and b78c6e95), and the figures it recorded left ``runs/signoff.csv``
unchanged. The 140 MHz grade rebuilt in another clean clone gave its
released final DEF (md5 97dda447).

Timing
------

.. list-table:: Worst slack over all clocks on sign-off's parasitics (ns)
   :header-rows: 1
   :widths: 16 12 12 12 14 14 14 14

   * - Mode, corner
     - Setup
     - Hold
     - Recovery
     - Removal
     - Unit gate enables, setup
     - Unit gate enables, hold
     - Narrowest ``clk_core`` high / low pulse
   * - ``func``, slow
     - 1.258
     - 0.341
     - 6.137
     - 0.777
     - 2.756
     - 0.693
     - 4.090 / 4.105
   * - ``func``, typical
     - 3.023
     - 0.203
     - 6.954
     - 0.454
     - 4.927
     - 0.405
     - 4.187 / 4.175
   * - ``func``, fast
     - 3.547
     - 0.113
     - 7.404
     - 0.279
     - 6.184
     - 0.249
     - 4.239 / 4.236
   * - ``shift``, slow
     - 16.668
     - 0.341
     - 24.558
     - 0.480
     - 24.433
     - 0.693
     - 19.743 / 19.757
   * - ``shift``, typical
     - 17.505
     - 0.203
     - 26.185
     - 0.301
     - 25.432
     - 0.405
     - 19.840 / 19.827
   * - ``shift``, fast
     - 17.972
     - 0.113
     - 27.108
     - 0.182
     - 27.067
     - 0.249
     - 19.892 / 19.888

The pulse bound is 45% of the period, 3.913 ns for ``clk_core`` in
``func``. The narrowest ``clk_tdc`` pulse is 4.783 ns (bound 4.5) and
``clk_fab`` 9.819 ns (9.0), both at the slow corner. Every unit gate's enable
is timed against its gate's clock in both modes at every corner; the worst
gating slack per domain at the slow corner in ``func`` is 2.756 / 0.693 ns
(setup / hold) on ``clk_core``, 6.136 / 0.975 ns on ``clk_tdc`` and 7.056 /
1.127 ns on ``clk_fab``.

.. list-table:: Clock trees over every flop, gated ones included (``make lowpower-clock-report``)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk_core`` insertion, skew (ns)
     - ``clk_tdc`` insertion, skew (ns)
     - ``clk_fab`` insertion, skew (ns)
   * - slow
     - 2.069 to 2.396, 0.327
     - 1.733 to 1.941, 0.208
     - 1.650 to 1.698, 0.048
   * - typical
     - 1.352 to 1.553, 0.201
     - 1.130 to 1.267, 0.137
     - 1.075 to 1.096, 0.021
   * - fast
     - 0.938 to 1.095, 0.157
     - 0.784 to 0.877, 0.093
     - 0.739 to 0.753, 0.014

The bounds are 0.6 ns of skew and 2.7 ns of insertion in each domain. At the
slow corner the skew is 0.327 / 0.208 / 0.048 ns and the latest insertion
2.396 / 1.941 / 1.698 ns (core / tdc / fab). The narrowest ``clk_core``
pulse in ``func`` is 4.090 ns. The worst recovery slack is 6.137 ns and the
worst removal slack 0.182 ns over both modes and three corners.

Power
-----

Sign-off's figure at the typical corner in the workload (2 x 0.8 million
tags per second) falls from 87.87 mW to 34.58 mW, against the goal of
70 mW:

.. list-table:: Power by sign-off's categories (mW)
   :header-rows: 1
   :widths: 30 20 20

   * - Category
     - Release 1.1
     - Release 1.3
   * - Clock
     - 25.00
     - 14.94
   * - Sequential
     - 56.22
     - 13.98
   * - Combinational
     - 2.77
     - 1.78
   * - Macro
     - 3.88
     - 3.88
   * - Total
     - 87.87
     - 34.58

The groups below are summed from sign-off's per-instance power of each
release by ``make lowpower-power-reading`` (``scripts/power_by_group.py``;
release 1.1 from ``runs/lowpower-measure.rst``, release 1.3 with
``LP_READING_SIGNOFF=build/signoff-lowpower``). The tree column adds the
clock tree cells above each group's flops, shared out by the sinks below
them, unit gates included.

.. list-table:: Power by register group, flops and the clock tree cells above them (mW)
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Group
     - Registers
     - Flops, 1.1
     - Flops and tree, 1.1
     - Flops, 1.3
     - Flops and tree, 1.3
   * - level state, newest bins
     - 1,568
     - 6.80
     - 9.85
     - 0.59
     - 1.04
   * - level state, pending weights
     - 744
     - 3.53
     - 4.99
     - 0.03
     - 0.24
   * - level state, final bins
     - 1,488
     - 6.47
     - 9.28
     - 0.58
     - 0.93
   * - level state, final weights
     - 744
     - 3.53
     - 4.92
     - 0.04
     - 0.24
   * - level state, pending flags
     - 62
     - 0.26
     - 0.38
     - 0.26
     - 0.54
   * - level state, final flags
     - 62
     - 0.31
     - 0.43
     - 0.31
     - 0.56
   * - level state, window flags
     - 64
     - 0.28
     - 0.41
     - 0.28
     - 0.58
   * - scheduler pipeline
     - 487
     - 2.29
     - 3.26
     - 0.99
     - 2.03
   * - count-stage queue entries
     - 1,648
     - 7.85
     - 10.97
     - 0.19
     - 0.51
   * - count-stage queue valid bits
     - 64
     - 0.26
     - 0.39
     - 0.26
     - 0.56
   * - count-stage pipelines
     - 1,683
     - 8.03
     - 11.49
     - 2.04
     - 4.48
   * - window stage and lanes
     - 1,590
     - 7.80
     - 11.02
     - 4.29
     - 7.96
   * - engine control and counters
     - 225
     - 1.07
     - 1.52
     - 0.70
     - 1.42
   * - ingress capture
     - 56
     - 0.19
     - 0.32
     - 0.19
     - 0.44
   * - ingress offset
     - 85
     - 0.29
     - 0.45
     - 0.29
     - 0.57
   * - ingress queues
     - 752
     - 2.69
     - 4.04
     - 0.44
     - 1.00
   * - ingress merge
     - 122
     - 0.43
     - 0.67
     - 0.15
     - 0.29
   * - TDC-side settings and counters
     - 306
     - 1.29
     - 1.89
     - 0.01
     - 0.13
   * - tag FIFO write and read sides
     - 248
     - 1.04
     - 1.59
     - 1.04
     - 2.29
   * - host registers
     - 298
     - 0.64
     - 0.99
     - 0.11
     - 0.31
   * - command links
     - 250
     - 1.11
     - 2.04
     - 1.12
     - 2.38
   * - clocking and resets
     - 11
     - 0.06
     - 0.22
     - 0.06
     - 0.22
   * - all registers
     - 12,557
     - 56.22
     - 81.11
     - 13.98
     - 28.73

The gated groups keep about a tenth of their flop power, the part that the
edges their gates pass cost. Ungated registers (flags, the tag FIFO, the
command links, the capture and offset stages) keep theirs, and their share of
the tree grew because more of the tree now sits above fewer toggling sinks.

Area and cells
--------------

The die is 2,169.92 x 1,811.72 µm (3.931 mm², aspect 1.198), against release
1.1's 2,274.56 x 1,898.66 µm (4.319 mm²), at 52.16% starting utilization.
Sign-off reads 1,287,340 µm² of standard cells (release 1.1: 1,390,580) and
39,281 synthesized cells (62,572). Cells of the layout by class (``make
lowpower-size-by-unit``):

.. list-table::
   :header-rows: 1
   :widths: 40 16 20

   * - Class
     - Cells
     - Area (µm²)
   * - Design units (12,557 registers)
     - 38,308
     - 892,627
   * - Scan (flops' scan area over plain flops, scan enable tree, buffers on
       scan nets)
     - 3,180
     - 226,795
   * - Clock tree buffers
     - 1,559
     - 43,718
   * - Tie cells and tie buffers
     - 3,659
     - 25,333
   * - Repair buffers, timing
     - 7,449
     - 57,696
   * - Repair buffers, hold
     - 2,203
     - 27,220
   * - Repair buffers, design rules
     - 1,281
     - 12,316
   * - Port buffers
     - 146
     - 1,357
   * - Standard cells
     - 57,785
     - 1,287,061

The 192 unit gates and their buffers count with the clocking unit. The
causes of the repair cells are in ``runs/lowpower-flow.rst``. The outline starts at 52.16% utilization
at the floorplan.

Function and other checks
-------------------------

* Bench: 1,833 thousand tags per second, release 1.1's figure; the long
  workload of ``make lowpower-bench-long`` gives 1,826.
* Sign-off's coverage (lines 99.2%, branches 99.1%) and mutants (28 of 30
  caught, 93.3%; control 19 of 20, 95%) on the gated sources. The survivors
  are of the kinds that release 1.1's draw left and its proofs cover: 16
  (the read side's request synchronizer's second stage unreset; ``make
  formal-fifo-mutants``), 31 (the flush command's constant; ``make
  eco-formal-mutant32``) and, in the control draw, 103 (the core sender's
  request reset synchronizer's first stage unreset; ``make
  eco-formal-sender``). Those proofs ran on release 1.1's sources. The
  gating patch leaves the FIFO read side, the synchronizers and the link
  sender as they are, so 16 and 103 rest on them. The patch changes the bus
  slave (its host register gates), and 31's proof was not carried over to
  the gated slave: its harness does not read the gate's cell, and that run
  ended in an elaboration error. It was carried over later (``make
  lowpower-formal-mutant31``, proved on the gated slave, and failing on the
  unmutated control copy, ``runs/lowpower-gating.rst``).
* Equivalence of the final netlist with the part's RTL, stop and restart on
  the final netlist (192 unit gates, 178 pulsed, narrowest gated pulse 0.500
  of the period at logic level), the gate
  trace (192 of 192 to their own root gates) and its bad netlists, scan shift
  through all 8 chains with the chain trace, the four-state reset check, the
  scan-mode reset case, the reset-pin list, the pulse width at every mode and
  corner, size by unit and the crosstalk flags: pass, each in ``make
  lowpower-own-checks``.
* Static drop, VDD / VSS: 0.077% / 0.068% (0.93 / 0.81 mV), with ideal
  supplies at the pins, against 3%.

Open points
-----------

* Hold buffers: 2,922 in the final layout (719 of them on scan nets) against
  release 1.1's 1,584 (125), most on shift and reset paths between registers
  whose gated and ungated branches arrive apart; a smaller margin removed few
  (``runs/lowpower-flow.rst``).
* Fourteen unit gates never opened in the stop-and-restart bench's standard
  case (the visit gates of levels 27 to 31 and the final-entry gates of
  levels 28 to 31). A later case with time jumps pulses them, on the RTL
  (``runs/lowpower-stop-restart.rst``).
* A ``clk_fab`` unit gate wired to its own port clock is not seen by the
  bench, since the fabric clock never stops; the gate trace covers it.
* The router's crosstalk flags are its own estimate, and sign-off has no
  crosstalk check.
