Release 1.4: closure of the part with spare cells
=================================================

Release 1.3's synthesized netlist, which the part's synthesis gives again
byte for byte, is laid out by trial 5 of the part's flow
(``runs/spare-flow.rst``) at 8 threads. ``make spare-signoff`` builds
release 1.0's layout and parasitics and release 1.3's layout for the frozen
start, fills the part's GDS, extracts sign-off's parasitics, builds the
views, runs the project's own checks beside sign-off's recorded run and
checks the views. The routed repair stage added two hold cells and left no
violation of any class, so no further ECO was needed.

Release run from a clean clone
------------------------------

``make spare-release`` ran from a clean clone of 01368f9 with an empty build
folder and the locked files beside the checkout, at 8 threads, on a machine
shared with a second clean clone running ``make signoff``. It ended with
exit 0 after 4,341 s, its ``--release`` run SIGNOFF PASS with 32 checks. Release 1.0's final DEF came out as released (b2ef7734), release
1.3's too (9dc39014), and the part's final DEF has md5 2c8874f2 and its
filled GDS 768879a2. Every view that it built is byte for byte the one
committed in ``views/spare/``.

A first clean clone, of 3599ea9, failed two own checks with the rest
passing: the bad cases of the scan-mode reset case and of the reset-pin list
read release 1.0's netlist, layout and parasitics, which ``make
spare-signoff`` did not build on an empty folder. From 01368f9 it builds
them first.

Verdicts
--------

* The ``--release`` run (``build/signoff-spare-release``): SIGNOFF PASS, 32 checks passed (``SIGNOFF PASS badile_mtc_sp: 32 passed; not applicable: levels, faults``), the lock, frozen (ports, pins, pin order and outline against release 1.3's final DEF, 4 of 4), rebuilt (6 of 6 views) and record (17 of 17 figures against ``runs/signoff.csv``) checks among them, with nothing on the pending list.
* Sign-off with ``--record`` (``build/signoff-spare``): ``SIGNOFF PASS
  badile_mtc_sp: 31 passed; not applicable: levels, faults, record``, in both
  modes at the slow, typical and fast corners, with the kit's density rules,
  the frozen check and the power and area goals. The figures it wrote are
  those committed in ``runs/signoff.csv``.
* Own checks beside it (``make spare-own-checks``): 0 failed of 29, release
  1.3's 24 on the part's layout and netlist, the spare distance check and the
  three checks that read every flop, each with its bad cases.
* The view checks and their bad copies passed, with the LEF compared to
  release 1.3's by pin order (8 of 8).
* The kit's extra DRC rules on the filled GDS (``make spare-extra-drc``,
  ``signoff/badile_mtc_sp_extra_drc.toml``, 2,950 s on the filled GDS of the
  first clone, the same file as the release clone's): PASS, 862 KLayout
  rules, no marker. No metal-only fix was needed.

The first recorded run on this layout failed only ``rebuilt``, as the views
were not yet committed. An earlier layout, the same but for the names of the
spare tie nets, failed ``parasitics``: each tie net bore its tie cell's name,
and the netlist's one name space left 297 nets without parasitics. The nets
are now named apart (``spare_N_tie_high_net``).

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
     - 1.168
     - 0.359
     - 6.004
     - 0.801
     - 3.008
     - 0.725
     - 4.097 / 4.109
   * - ``func``, typical
     - 3.180
     - 0.213
     - 6.900
     - 0.467
     - 5.120
     - 0.423
     - 4.197 / 4.180
   * - ``func``, fast
     - 3.646
     - 0.119
     - 7.386
     - 0.285
     - 6.333
     - 0.259
     - 4.246 / 4.241
   * - ``shift``, slow
     - 16.446
     - 0.360
     - 24.597
     - 0.420
     - 24.467
     - 0.725
     - 19.750 / 19.761
   * - ``shift``, typical
     - 17.381
     - 0.213
     - 26.203
     - 0.261
     - 26.124
     - 0.423
     - 19.850 / 19.833
   * - ``shift``, fast
     - 17.903
     - 0.119
     - 27.122
     - 0.152
     - 27.069
     - 0.259
     - 19.898 / 19.894

Sign-off's worst hold slack is 0.119 ns at the fast corner, against 0.113 ns
in release 1.3. The pulse bound is 45% of the period, 3.913 ns for
``clk_core`` in ``func``. The narrowest ``clk_tdc`` pulse is 4.788 ns (bound
4.5) and ``clk_fab`` 9.824 ns (9.0), both at the slow corner.

.. list-table:: Clock trees over every flop, gated ones included, spare flops apart (``make lowpower-clock-report`` on the part)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk_core`` insertion, skew (ns)
     - ``clk_tdc`` insertion, skew (ns)
     - ``clk_fab`` insertion, skew (ns)
   * - slow
     - 2.089 to 2.392, 0.303
     - 1.928 to 2.198, 0.270
     - 1.637 to 1.687, 0.050
   * - typical
     - 1.336 to 1.540, 0.204
     - 1.262 to 1.401, 0.139
     - 1.062 to 1.078, 0.015
   * - fast
     - 0.915 to 1.059, 0.144
     - 0.883 to 0.966, 0.083
     - 0.727 to 0.738, 0.011

The bounds are 0.6 ns of skew and 2.7 ns of insertion in each domain. At the
slow corner the skew is 0.303 / 0.270 / 0.050 ns and the latest insertion
2.392 / 2.198 / 1.687 ns (core / tdc / fab). The narrowest ``clk_core``
pulse in ``func`` is 4.097 ns. The worst recovery slack is 6.004 ns and the
worst removal slack 0.152 ns over both modes and three corners.

Power and area
--------------

Sign-off's figure at the typical corner in the workload is 34.51 mW against
the goal of 35.0 mW (release 1.3: 34.58). Static drop, VDD / VSS: 0.044% /
0.057%.

.. list-table:: Power by sign-off's categories (mW)
   :header-rows: 1
   :widths: 30 20 20

   * - Category
     - Release 1.3
     - Release 1.4
   * - Clock
     - 14.94
     - 14.89
   * - Sequential
     - 13.98
     - 13.98
   * - Combinational
     - 1.78
     - 1.76
   * - Macro
     - 3.88
     - 3.88
   * - Total
     - 34.58
     - 34.51

The standard-cell area is 1,286,919 µm² by sign-off against the goal of
1,287,400 µm² (release 1.3: 1,287,340), spare cells included. The outline is
release 1.3's, 2,169.92 x 1,811.72 µm (3.931 mm², aspect 1.198). The
outline starts at 52.16% utilization, as release 1.3's, by the floorplan
check on the part's floorplan.

.. list-table:: Cells by class, final netlist (``make lowpower-size-by-unit`` on each release)
   :header-rows: 1
   :widths: 34 12 16 12 16

   * - Class
     - 1.3 cells
     - 1.3 µm²
     - 1.4 cells
     - 1.4 µm²
   * - Design units
     - 38,308
     - 892,626.5
     - 38,338
     - 893,034.8
   * - Scan (mux flops and the scan enable tree)
     - 3,180
     - 226,794.6
     - 2,523
     - 207,563.7
   * - Clock tree buffers
     - 1,559
     - 43,718.0
     - 1,568
     - 43,255.3
   * - Tie cells
     - 1,653
     - 11,996.8
     - 1,653
     - 11,996.8
   * - Tie buffers
     - 2,006
     - 13,335.8
     - 2,003
     - 13,326.8
   * - Repair buffers, hold
     - 2,203
     - 27,219.6
     - 2,185
     - 28,172.2
   * - Repair buffers, timing
     - 7,449
     - 57,696.1
     - 7,575
     - 58,557.9
   * - Repair buffers, design rules
     - 1,281
     - 12,316.1
     - 1,200
     - 11,594.0
   * - Port buffers
     - 146
     - 1,357.2
     - 146
     - 1,355.4
   * - Spare cells
     - 0
     - 0
     - 1,386
     - 17,782.9
   * - Standard cells
     - 57,785
     - 1,287,060.7
     - 58,577
     - 1,286,639.8

The unit table counts a hold cell on a scan net under scan: 719 in release
1.3 and 80 in release 1.4. The hold cells by class, from the reading of
``runs/spare-hold-reading.rst``:

.. list-table:: Hold cells by class
   :header-rows: 1
   :widths: 30 14 14 14

   * - Class
     - Release 1.1
     - Release 1.3
     - Release 1.4
   * - Shift
     - 195
     - 797
     - 98
   * - Removal
     - 2
     - 6
     - 4
   * - SRAM input
     - 757
     - 844
     - 904
   * - Data
     - 618
     - 1,263
     - 1,242
   * - Output port
     - 12
     - 12
     - 17
   * - Total
     - 1,584
     - 2,922
     - 2,265

The goal of at most 1,600 hold cells is missed, with 2,265. The shift class,
which the clock gates made worse through the scan order, is removed at its
cause. The data class between branches of the tree, which the gates also made
worse, is not: its cells follow the derates on the long unshared parts of the
tree, not a late branch (``runs/spare-flow.rst``, trial 6).

Spare islands
-------------

``make spare-distance`` on the final DEF: 99 islands, 1,386 cells (198 each of
``sg13g2_inv_2``, ``sg13g2_nand2_1`` and ``sg13g2_nor2_1``, 99 each of
``sg13g2_a21oi_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_2`` and
``sg13g2_sdfrbpq_1``, and 297 tie cells), 17,782.9 µm². Of 1,300,629 band
sites in 872 rows, the farthest from a spare of its kind lies 149.07 µm away
(``sg13g2_a21oi_1``), within the bound of 150 µm. With island 40 removed the
check fails with 7,711 sites beyond the bound (worst 247 µm).

The plan's grid (rows 150 µm apart, an island every 300 µm, alternate rows
offset by 150 µm) measured 121 islands with the same check on these bands,
which are strips 57 to 354 µm tall between the macro rows and narrow columns
beside the macros: a band that short takes far less of each island's reach
than the open plane for which the plan's 61 islands were worked out.
``flow/spare_cells.tcl`` fits rows of islands to each band and adds islands
where sites are left open, and 99 serve.

The checks that read every flop name the 99 spare flops and still fail on a
design flop: the chain trace (``test-spare-chain-trace``: a flop taken off
chain 2, and a spare flop clocked from the tree), the clock report
(``test-spare-clock-report``: ``u_engine.u_scheduler.restart_done`` taken off
its tree), the reset-pin list (``test-spare-reset-pins``: the same flop, and a
spare flop with its reset tied low) and the floorplan check
(``floorplan_flop_off_chain``).

Other checks
------------

* Release 1.3's own checks on the part, in ``make spare-own-checks``: the
  clock report over every flop, the floorplan check, equivalence of the final
  netlist with the part's RTL, stop and restart on the final netlist (192
  unit gates, 178 pulsed, narrowest gated pulse 0.500 of the period at logic
  level), the gate trace (192 of 192 to their own root gates), scan shift
  through all 8 chains with the chain trace, the four-state reset check, the
  scan-mode reset case, the reset-pin list, the pulse width at every mode and
  corner, the crosstalk flags, size by unit and the long workload: pass.
* Both cases of the stop-and-restart bench on the final netlist (``make
  spare-stop-restart-netlist-cases``, 444 s): BENCH PASS in each, 178 and
  192 of 192 unit gates pulsed, and the gate check over both logs passes
  with 184 gates pulsed on both sides of a stop
  (``runs/lowpower-stop-restart.rst``).
* Fill timing bound (``make spare-fill-timing-bound``, 215 s): wire
  capacitance +13.9% with the fill grounded; worst ``func`` setup at slow
  1.1844 to 1.1458 ns and hold at fast 0.1212 to 0.1195 ns, worst ``shift``
  setup 16.5381 to 16.2722 ns and hold 0.1212 to 0.1195 ns. Every endpoint
  keeps positive slack, as on releases 1.2 and 1.3 (``runs/fill.rst``).

Not run
-------

- The crosstalk flags are the router's own estimate (no net flagged after the
  last repair); sign-off has no crosstalk check.
- The case of fill loading only a capture clock's tree was not timed, as for
  the other releases.
