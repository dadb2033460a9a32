Release notes
=============

Each release of ``badile_mtc`` is listed here with the runs that built and
signed it off, newest first. The README holds the targets table of every
release. Releases 1.0 to 1.4 carry the FLUSH and RESTART faults that releases
1.5 and 1.6 mend.

Release 1.6: the 140 MHz grade with FLUSH and RESTART mended
------------------------------------------------------------

Release 1.6 is release 1.2's sources with the patch ``mend/grade140.patch``,
synthesized at 7.142 ns and laid out anew by the grade's flow in release
1.1's outline, pins and pin order. ``FLUSH`` now completes once the tags
queued when it began and the merge's output word have reached the FIFO,
``RESTART`` takes the tags that the FIFO holds when its core part starts and
holds the intake until it has cleared, and a reset of a target domain between
the steps of either command ends it in ERROR. Ports, registers, clocks and
budgets are release 1.2's. The configuration is
``signoff/badile_mtc_16.toml`` and the views are in ``views/grade16/``.

Run 1 of the grade's flow on the mended sources gave SIGNOFF PASS with 32
checks in its ``--release`` run. The own checks passed 18 of 19: the grade's
own bounds on the ``clk_core`` tree are missed (latest insertion 2.309 ns
against 2.30 ns, nominal spread 0.511 ns against 0.47 ns), while the count
reads that they protect meet sign-off's setup with 0.190 ns to spare
(``runs/repair-closure.rst``). Release 1.6 is commit c3451ec.

Release 1.5: the low-power part with spare cells and FLUSH and RESTART mended
-----------------------------------------------------------------------------

Release 1.5 is release 1.3's sources with the patch ``mend/lowpower.patch``,
laid out by release 1.4's flow in release 1.3's outline and pins, with the
spare islands of release 1.4. The mend is release 1.6's. The configuration
is ``signoff/badile_mtc_15.toml`` and the views are in ``views/part15/``.

Run 3 of the flow on the mended sources is the release's layout. Run 1 left
a chain of three ``clk_tdc`` tree buffers driving nothing after the reset
release flops were moved, which the clock report found without parasitics,
and the flow now removes such buffers (``flow/reset_balance.tcl``). Every
check passes but the area goal: the standard cells take 1,298,067 µm²
against the goal of 1,287,400 µm², so release 1.5 is not signed off. The
miss stands in ``signoff/pending`` with its cause (``runs/repair-closure.rst``).
Release 1.5 is commit cdda15e.

Release 1.4: the low-power part with spare cells
-------------------------------------------------

Release 1.4 is release 1.3's synthesized netlist laid out again in release
1.3's outline with release 1.3's pins, so that the chip top can take it in
place of release 1.3 without moving or rerouting anything. Its RTL,
constraints, clocks, budgets and function are release 1.3's. Its sign-off
configuration is ``signoff/badile_mtc_sp.toml``, whose ``[frozen]`` table
starts from release 1.3's final DEF and keeps its ports, pins, pin order and
outline. Ninety-nine islands of spare cells (1,386 cells, 17,783 µm²) sit
over the logic bands, with every band site within 150 µm of a spare of each
kind, and the integration notes say how a metal-only change uses them.

The runs, in order: release 1.3's hold cells read by class and by the clock
branches that they sit between (``runs/spare-hold-reading.rst``); the
placement and clock tree trials, of which trial 5 stitches the scan chains
by clock gate group and by nearest flop within it, balances the reset
release flops' clocks and builds the scan enable tree of smaller cells
(``runs/spare-flow.rst``); and the release run of trial 5's layout
(``runs/spare-closure.rst``). The shift hold cells fell from 797 to 98 and
the total from 2,922 to 2,265, which misses the goal of 1,600. Power in the
workload is 34.51 mW and the standard-cell area 1,286,919 µm², spare cells
included, both within their goals.

Release 1.4 is commit 01368f9. ``make spare-release`` from a clean clone of
it rebuilt releases 1.0 and 1.3 to their released final DEFs and the part to
the views committed in ``views/spare/``, and its ``--release`` run gave
SIGNOFF PASS with 32 checks, with nothing on the pending list (exit 0 after
4,341 s at 8 threads). ``make signoff``, which now signs off release 1.4
after the others, ran in one piece from a clean clone of 3599ea9 with exit 0
after 10,561 s (``runs/signoff-onepiece.rst``).

Release 1.3: the low-power part
-------------------------------

Release 1.3 is the 115 MHz design of release 1.1 with clock gates on the
register groups that load rarely, laid out anew in an outline of its own at
52% starting utilization. Its sources are release 1.1's patched copy with
``lowpower/rtl.patch`` on top (``make lowpower-source``): 192 instances of
``mtc_clock_gate``, one per group of at least eight registers that load on
one exact condition, with that condition as the enable and ``scan_en`` as
the test enable (``runs/lowpower-gating.rst``, and the table of gated groups
in the specification). Its sign-off configuration is
``signoff/badile_mtc_lp.toml``, whose ``[frozen]`` table starts from release
1.1's final DEF and keeps its ports and pin order.

The runs, in order: release 1.1's power and repair cells read by cause
(``runs/lowpower-measure.rst``); the gating patch in five steps, each with the
locked testbench, and the enable proofs (``runs/lowpower-gating.rst``); the
part's flow, where the gated clock nets are weighted in placement, the
trees are built of ``sg13g2_buf_8`` and ``sg13g2_buf_16`` after the
builder's own cells missed the insertion bound, and repeaters on the reset
trees' long root wires clear the router's crosstalk flags
(``runs/lowpower-flow.rst``); and the release run of the layout of run 7
(``runs/lowpower-closure.rst``), SIGNOFF PASS with 32 checks. Power in the workload
fell from 87.9 to 34.6 mW and the die from 4.319 to 3.931 mm².

Release 1.2: the 140 MHz grade
------------------------------

Release 1.2 is a second speed grade of the block, with ``clk_core`` at
140 MHz (7.142 ns), laid out anew in the outline, pins and keep-out of
release 1.1, so that the chip top can take either grade in the same place.
Every other target is release 1.1's. Its sources are release 1.1's patched
copy with the patches in ``grade140/`` on top (``make grade140-source``),
which change one thing in the RTL: the FIFO read becomes a two-cycle path
(at most one read every other cycle, the word taken through an enable at the
second edge, the assertion ``no_read_after_read``), which the SDC states as
a multicycle path of 2 for setup and 1 for hold from the FIFO macros'
``B_CLK`` to the read data flops. The grade's SDC sets the core period once
and derives every bound that stands for one core period from it. Its
sign-off configuration is ``signoff/badile_mtc_140.toml``, whose ``[frozen]``
table starts from release 1.1's final DEF and keeps its ports, pins, pin
order and outline. The count reads keep one cycle by a clock offset built
after the tree (``runs/grade140-clock-tree.rst``).

.. image:: ../runs/grade140-layout.png
   :width: 480
   :alt: routed layout of the 140 MHz grade, SRAM macros in light green, keep-out in the north-east corner

The picture is the routed layout of run 10 of the grade (``make
grade140-layout-image``), without the metal fill.

Release 1.2 is commit 441f5ba, the layout of run 10 of the grade's flow;
later commits hold records, documents, the picture's target, a make fix
for the test lanes and a comment in ``flow/trees.tcl``, after which the
grade's flow rebuilt a byte-identical final DEF (md5 97dda447...). In a clean
clone of 441f5ba with the locked files beside it and an empty build folder,
``make grade140-release`` at 8 threads rebuilt releases 1.0 and 1.1 (the
frozen start) and the grade to its filled GDS, extracted all three layouts,
built the grade's views, and ran the grade's whole sign-off with
``--record``: SIGNOFF PASS, 31 checks passed, ``lock``, ``frozen`` and
``rebuilt`` among them. Beside it the 19 own checks passed (0 failed), then
the view checks and the comparison of the grade's LEF with release 1.1's
(11 of 11), with every bad view failing as it must. The ``--release`` run
that followed in the same make gave SIGNOFF PASS with 32 checks passed,
``record`` (19 of 19 figures held to ``runs/signoff.csv``) among them, and
only ``levels`` and ``faults`` with nothing to judge. The whole target took
3,330 s (55.5 minutes) and exited 0. Sign-off's mutant draw on the grade's
sources leaves survivors 2 (``write_request_seen`` stuck at 0 in the read
side's ``data_valid``), 15 and 106 (open points in the README).
The kit's extra DRC rules on the same filled GDS (md5 5239ba01..., built in
the working folder from the same commit, byte-identical to the clone's) in a
drc run of their own (``make grade140-extra-drc``): PASS, 862 KLayout rules,
no marker, 2,241 s.

.. list-table:: Targets of the 140 MHz grade, run 10 (sign-off in ``make grade140-release``, ``make grade140-timing-report``, clock report), beside release 1.1
   :header-rows: 1
   :widths: 36 20 22 22

   * - Target
     - Specification
     - Release 1.1 (8.695 ns)
     - Release 1.2 (7.142 ns)
   * - Setup slack, slow corner, ``func`` / ``shift`` (ns)
     - >= 0
     - 1.414 / 16.635
     - 0.197 / 16.501 (typ 1.690 / 17.376, fast 2.147 / 17.876)
   * - Hold slack, fast corner, ``func`` and ``shift`` (ns)
     - >= 0
     - 0.118
     - 0.128 (slow 0.391, typ 0.224)
   * - Recovery / removal, worst over the corners and clocks, ``func`` (ns)
     - >= 0
     - 3.875 / 0.224
     - 4.903 (slow) / 0.217 (fast)
   * - Recovery / removal, worst over the corners and clocks, ``shift`` (ns)
     - >= 0
     - 23.301 / 0.137
     - 24.483 (slow) / 0.250 (fast)
   * - Narrowest ``clk_core`` high pulse, slow (ns)
     - >= 45% of period
     - 4.030 (3.913)
     - 3.334 (3.214)
   * - Narrowest ``clk_tdc`` / ``clk_fab`` pulse, slow (ns)
     - >= 4.5 / 9.0
     - 4.765 / 9.787
     - 4.803 / 9.829
   * - ``clk_core`` skew / insertion, slow (ns)
     - <= 0.6 / 2.7 (grade 2.3)
     - 0.450 / 2.085
     - 0.469 / 2.199
   * - ``clk_tdc`` / ``clk_fab`` skew, slow (ns)
     - <= 0.6
     - 0.349 / 0.091
     - 0.060 / 0.009
   * - Count read credit, slow (ns)
     - grade >= 0.30
     - 0.154 to 0.220
     - 0.364 to 0.373
   * - Nominal ``clk_core`` spread, slow (ns)
     - grade <= 0.47
     - 0.429
     - 0.447
   * - Throughput
     - release 1.1 >= 1,600 ktags/s at 115 MHz; grade >= 2,000 at 140 MHz
     - 1,833 at 115 MHz
     - 1,770 at 115 MHz, 2,155 at 140 MHz
   * - Die (µm)
     - 2,274.56 x 1,898.66 for the grade
     - 2,274.56 x 1,898.66
     - 2,274.56 x 1,898.66, pins as release 1.1
   * - DRC with density, LVS
     - clean
     - clean
     - clean
   * - Extra DRC rules
     - clean
     - 862 rules, no marker
     - 862 rules, no marker
   * - Cells (sign-off's synthesis count)
     -
     - 62,572
     - 62,741
   * - Power, typical corner, workload (mW)
     -
     - 87.8
     - 97.6

The grade's records are ``runs/grade140-synthesis.rst``,
``runs/grade140-placement.rst``, ``runs/grade140-clock-tree.rst``,
``runs/grade140-route.rst`` and ``runs/grade140-closure.rst``, and the review
rows G1 to G5 of ``doc/design_review.rst`` name the check that covers each.

Release 1.1
-----------

Release 1.1 is commit bc761f9. It changes the fabric link senders so that
in scan mode every asynchronously reset flop takes the reset port of its own
clock domain, which leaves no reset pin without a recovery and removal check
in ``shift``. The change is an ECO on the routed database of release 1.0, not
a new layout: ``flow/eco1.tcl`` rewires the two existing reset selections of
each sender and adds one ``sg13g2_mux2_1`` per sender on filler sites (2 cells
added, none moved, 11 nets routed again). The RTL, test and constraint changes
are patches in ``eco/`` that ``make eco-source`` applies to a copy, so the
sources of release 1.0 still rebuild release 1.0 exactly. Its sign-off
configuration is ``signoff/badile_mtc_eco1.toml``, whose ``[frozen]`` table
starts from the release-1.0 final DEF. The change, its figures before and
after and its checks are in ``runs/eco1.rst``.

The release-1.1 sign-off with ``--release`` gave SIGNOFF PASS: 32 checks
passed, ``lock``, ``frozen``, ``rebuilt`` and ``record`` among them, and only
``levels`` and ``faults`` had nothing to judge. It ran in a clean clone, made
at bc24cdd with the locked files beside it and an empty build folder, where
``make release`` at 8 threads had rebuilt release 1.0 to its filled GDS (its
final DEF byte-identical to release 1.0's), applied the ECO, filled its GDS,
extracted both layouts and built the views in 22 minutes. The make process
was then ended by a process stop meant for a run in another folder, which
also ended the own checks beside the release-1.1 sign-off. That sign-off
finished on its own and failed one check, ``rebuilt``, because the committed
shift SDC view had been built from an older copy of the constraints (fixed at
b811c71). The clone was brought to the later commits and the rest was run
step by step: the own checks (``make eco1-own-checks``, 19 of 20 passed, and
the four-state reset check, which had failed on ``scan_out`` alone, passed
after 5578855), the view checks (``make eco1-check-views`` after 3541998:
LEF 10 of 10, view slack within 0.094 ns of sign-off's, Liberty ports 0
apart, six bad views failing as expected), sign-off's ``rebuilt`` check
alone at bc761f9 (6 of 6), the release-1.0 sign-off (SIGNOFF PASS, 30 checks
passed, ``lock`` and ``record`` among them), and the
``--release`` run at b811c71 (49 minutes). Later commits hold records and
documents, and drop one unused line from the ECO script, after which the ECO
gives a byte-identical final DEF. The run is recorded in ``runs/eco1.rst``.

The kit's extra DRC rules, which a release run of over 10,000 cells leaves
out, ran once on the filled GDS of release 1.1 in a drc run of their own
(``make eco1-extra-drc``): 862 rules against the release run's 590, no
marker, 110 minutes (``runs/eco1.rst``).

``make signoff`` later ran in one piece: a clean checkout of 8883964, with
the locked files beside it and an empty build folder, built at 8 threads and
exited 0 in 51 minutes, with release 1.1 SIGNOFF PASS (31 checks passed,
``lock``, ``frozen`` and ``rebuilt`` among them), the own checks 0 failed of
20, release 1.0 SIGNOFF PASS (30 checks passed, ``record`` 17 of 17), the
view checks passing with every bad view failing, and ``runs/signoff.csv``
unchanged by its ``--record`` (``runs/eco1.rst``).

Testbenches at other core periods
---------------------------------

The top-level, stop-and-restart and unit testbenches take the core period as
``+period_ns``. Commits after 8883964 change the testbenches alone: the
top-level bench had passed only at 8.695 ns, because after a core reset it
read the engine without the ``STATUS`` poll that firmware makes and through
an idle wait that counted the time in reset. With the fix every run of the
three benches passes at 8.695 ns and at 7.142 ns on the sources of both
releases, whose FIFO is the same (``make core-period`` runs the second in
CI). The throughput figure
reads 1,833 thousand tags per second of busy time at 8.695 ns and 1,770 at
7.142 ns, since photons that arrive more core cycles apart share fewer busy
stretches of the engine. Sign-off's function checks of both configurations
pass on the changed testbench with the coverage and mutant figures of the
release runs, and the recorded bench figure moved from 1,834 to 1,833
(``runs/core-period.rst``). The RTL, constraints and layout scripts did not
change.

Release 1.0
-----------

Release 1.0 is commit 19e28d1 and the base of release 1.1. From a clean
checkout of that commit and an empty build folder, ``make release`` gave
SIGNOFF PASS for ``make signoff`` (29 checks) and for the ``--release`` run
(30 checks), with the project's own checks 14 of 14 (``runs/release-1.0.rst``).
A repeat from a clean checkout of b7722ac with the locked files beside it gave
SIGNOFF PASS with 30 checks, the ``lock`` check included.

The design is flat, so there is one sign-off level, ``badile_mtc``.
``signoff/pending`` has no row. The RTL was frozen at commit 0c07a9f and
changed once after that, at 84b6b85, to fix a fault in the FIFO reset
handshake that a testbench case found (``runs/fifo-reset.rst``). The RTL of
release 1.1 is that of release 1.0 with ``eco/rtl.patch`` applied.

Targets of the release-1.1 run
------------------------------

The table was written by ``scripts/targets_table.py`` from the reports of the
release-1.1 run (the ``--release`` sign-off in ``build/signoff-release``,
``build/timing-report``, the clock report, the floorplan check and the own
checks' logs). Timing figures are
slack in ns from ``make timing-report``, which times each mode and corner in
a session of its own with sign-off's parasitics. Its figures equal
sign-off's where both report them. Clock skew and insertion come from the
clock report, which since release 1.1 reads sign-off's parasitics and counts
from the clock port through the root gate (``runs/clock-arrival.rst``); the
release-1.0 table read the trees without wire parasitics.

.. list-table:: Targets against measured results, run release-1.1, commit bc761f9
   :header-rows: 1
   :widths: 38 16 28 18

   * - Target
     - Specification
     - Measured
     - Check
   * - Throughput, thousand tags per second of core-busy time
     - 1,600 at least
     - 1,834 (2.5 ms of photons), 1,833 (33 ms)
     - sign-off bench; ``make bench-long``
   * - Setup at the slow corner, ``func``, core / tdc / fab (ns)
     - 0 or more
     - 1.414 / 2.816 / 5.683
     - ``make timing-report``
   * - Setup at the slow corner, ``shift``, core / tdc / fab (ns)
     - 0 or more
     - 26.624 / 27.124 / 16.635
     - ``make timing-report``
   * - Hold at the slow corner, ``func``, core / tdc / fab (ns)
     - 0 or more
     - 0.363 / 0.421 / 0.413
     - ``make timing-report``
   * - Hold at the fast corner, ``func``, core / tdc / fab (ns)
     - 0 or more
     - 0.118 / 0.144 / 0.138
     - ``make timing-report``
   * - Hold at the slow and fast corners, ``shift``, worst clock (ns)
     - 0 or more
     - 0.363 and 0.118
     - ``make timing-report``
   * - Recovery, ``func``, slow / typ / fast, worst clock (ns)
     - 0 or more
     - 3.875 / 5.661 / 6.677
     - ``make timing-report``
   * - Recovery, ``shift``, slow / typ / fast, worst clock (ns)
     - 0 or more
     - 23.301 / 25.390 / 26.592
     - ``make timing-report``
   * - Removal, ``func``, slow / typ / fast, worst clock (ns)
     - 0 or more
     - 0.651 / 0.372 / 0.224
     - ``make timing-report``
   * - Removal, ``shift``, slow / typ / fast, worst clock (ns)
     - 0 or more
     - 0.375 / 0.233 / 0.137
     - ``make timing-report``
   * - Root gate enable, ``func``, setup / hold at slow, typ, fast, worst of the core and TDC gates (ns)
     - 0 or more
     - 5.068 / 2.872, 6.373 / 1.727, 7.096 / 1.113
     - ``make timing-report``
   * - Root gate enable, ``shift``, setup / hold at slow, typ, fast, worst of the core and TDC gates (ns)
     - 0 or more
     - 35.425 / 2.872, 36.728 / 1.727, 37.446 / 1.113
     - ``make timing-report``
   * - Tag inputs, port budget slack, setup / hold, worst corner (ns)
     - 0 or more
     - ``func`` 2.816 / 0.295, ``shift`` 31.916 / 0.295
     - ``make timing-report``
   * - AHB-Lite inputs, port budget slack, setup / hold, worst corner (ns)
     - 0 or more
     - ``func`` 5.683 / 0.224, ``shift`` 25.083 / 0.224
     - ``make timing-report``
   * - AHB-Lite outputs, port budget slack, setup / hold, worst corner (ns)
     - 0 or more
     - ``func`` 7.100 / 0.227, ``shift`` 16.635 / 0.227
     - ``make timing-report``
   * - Status outputs, port budget slack, setup / hold, worst corner (ns)
     - 0 or more
     - ``func`` 2.679 / 0.337, ``shift`` 33.045 / 0.337
     - ``make timing-report``
   * - Scan inputs, port budget slack, setup / hold, worst corner (ns)
     - 0 or more
     - ``func`` 2.258 / 0.308, ``shift`` 26.624 / 0.308
     - ``make timing-report``
   * - Scan outputs, port budget slack, setup / hold, worst corner (ns)
     - 0 or more
     - ``func`` 2.392 / 0.265, ``shift`` 26.758 / 0.265
     - ``make timing-report``
   * - Narrowest gated clock pulse, ``func``, core / tdc / fab, worst corner (ns)
     - 45% of 8.695 / 10 / 20 ns
     - 4.030 / 4.765 / 9.787
     - ``make pulse-width``
   * - Narrowest gated clock pulse, ``shift``, core / tdc / fab, worst corner (ns)
     - 45% of 40 ns
     - 19.683 / 19.765 / 19.787
     - ``make pulse-width``
   * - Clock skew, slow corner, core / tdc / fab (ns)
     - 0.6 at most
     - 0.450 / 0.349 / 0.091
     - ``make clock-report``
   * - Longest clock insertion, slow corner, core / tdc / fab (ns)
     - 2.7 at most
     - 2.085 / 1.818 / 1.757
     - ``make clock-report``
   * - Clock skew, typ corner, core / tdc / fab (ns)
     - 0.6 at most
     - 0.254 / 0.204 / 0.021
     - ``make clock-report``
   * - Longest clock insertion, typ corner, core / tdc / fab (ns)
     - 2.7 at most
     - 1.308 / 1.170 / 1.104
     - ``make clock-report``
   * - Clock skew, fast corner, core / tdc / fab (ns)
     - 0.6 at most
     - 0.182 / 0.141 / 0.014
     - ``make clock-report``
   * - Longest clock insertion, fast corner, core / tdc / fab (ns)
     - 2.7 at most
     - 0.902 / 0.810 / 0.761
     - ``make clock-report``
   * - Static drop, VDD / VSS
     - 3% at most
     - 0.055% / 0.055%
     - sign-off ``ir``
   * - DRC with the density rules, and LVS
     - no marker, clean
     - no marker, clean
     - sign-off ``drc``, ``lvs``
   * - Stop-and-restart bench on the final netlist
     - pass, no gated pulse under 45%
     - pass, narrowest pulse 50% (logic level)
     - ``make stop-restart-netlist``
   * - Scan shift through every chain of the final netlist
     - pass
     - pass, 8 chains of 289 to 1,783 flops
     - ``make scan-shift``
   * - Four-state reset check
     - no control output unknown after reset
     - pass
     - ``make reset-x``
   * - Die
     - 4,318,700 µm² at most
     - 2,274.56 x 1,898.66 µm, 4,318,616 µm²
     - sign-off
   * - Die aspect, width over height
     - 1.19 to 1.21
     - 1.198
     - sign-off
   * - Utilization at the floorplan
     - 52%
     - 52.04%
     - ``make check-floorplan``
   * - Cells after synthesis
     - 62,000 planned
     - 62,580 (8 of them SRAM macros)
     - sign-off
   * - Power at the typical corner, workload
     - 
     - 87.8 mW
     - sign-off ``power``
   * - Coverage, lines and branches
     - 90%
     - 99.4% and 99.4%
     - sign-off ``coverage``
   * - Mutants caught, all and control
     - 85% and 70%
     - 93.3% and 95.0%
     - sign-off ``mutants``

Test and sign-off runs
----------------------

The test command, which continuous integration runs from ``.ci/run``::

    make test

It makes the patched source copies of releases 1.1 and 1.2 first, then
runs four lanes side by side and logs each target to ``build/test``. The
first runs the sign-off checks of the release-1.0 RTL and testbench (lock,
design, bench), the unit benches, the four-state reset check and the
stop-and-restart testbench, and the top-level, stop-and-restart and FIFO
benches at a 7.142 ns core period with the fault case of the bench's release
check. The second runs the flow through placement with the equivalence
check, the early sign-off of the constraints, the floorplan check and the
scan shift simulation, and the 140 MHz grade's flow through global placement
with its early sign-off. The third runs the sign-off checks design and bench
on the patched sources of release 1.1 and the formal checks of the patched
link sender and of mutant 32. The fourth runs the grade's sign-off checks
(lock, design, bench, coverage, mutants), its FIFO unit bench with the
two-cycle model of the macro and the three bad read sides that must fail it,
and the top-level bench on a read side that reads on two cycles in a row,
which the assertion must stop. The frozen releases' coverage and mutants
checks left CI to keep it within 20 minutes; they run in ``make signoff``,
as part of each release's whole sign-off, and neither their sources nor the
locked testbench can change. Each own check has a target that sees it fail
on a bad input. ``.ci/run`` with an empty ``HOME`` on a clean
clone of b06b0d1 passed 23 of 23 targets in 6 minutes 48 seconds with the
machine otherwise idle, and one of 35c1c3a in 7 minutes 43 seconds while a
sign-off run and a DRC run of the extra rules shared the machine (the
grade's sign-off checks took 406 s of it). A clone of d9a1826, before the
source copies were made ahead of the lanes, failed: two lanes copied
release 1.1's sources into the same folder at once.

``make signoff`` rebuilds release 1.0 from a clean checkout to the filled GDS
(``flow/metal_fill.py``), applies the ECO of release 1.1 to its routed
database (``make eco1``) and fills the ECO's GDS. It extracts the parasitics
of both layouts with a first sign-off run each and builds the hand-off views
from the ECO's (``make eco1-views``). It then runs the whole sign-off of
release 1.1 with its figures recorded in ``runs/signoff.csv`` and, beside it,
the project's own checks on the ECO's layout and netlist and the patched
sources (``make eco1-own-checks``): the clock report, the floorplan check,
the equivalence check against the patched RTL, the stop-and-restart bench,
the scan shift simulation, the four-state reset check and the scan-mode reset
case of the ECO netlist, the formal checks of the patched sender and of
mutant 32, the timing report with its reset-pin list and the pulse-width
check at every mode and corner, the size by unit and the long testbench runs.
The whole sign-off of release 1.0 follows, and last the checks on the views
(``make eco1-check-views``). ``make release`` runs ``make signoff`` and then
the release-1.1 sign-off with ``--release``. In the release-1.1 run, the flow,
the ECO and the views took 22 minutes from an empty build folder, each whole
sign-off about 50 minutes at 8 threads, and the own checks 47 minutes beside
the first. ``make signoff`` on a clean checkout of 8883964 took 51 minutes at 8 threads.

``make signoff`` then builds and signs off the 140 MHz grade (``make
grade140-signoff``): the grade's sources, synthesis at 7.142 ns and layout
to the filled GDS (``make grade140-metal-fill``), sign-off's parasitics, the
grade's views (``make grade140-views``), its whole sign-off with
``--record`` beside its own checks (``make grade140-own-checks``), and the
view checks with the comparison of its LEF against release 1.1's (``make
grade140-check-views``). ``make grade140-release`` does the same from a clean
checkout, release 1.1 first for the frozen start, adds the ``--release``
run, and prints the time it took (3,330 s at 8 threads on a clean clone of
441f5ba). In the same clone, after that target and brought to 0afcf92 (no
input of a sign-off changed), ``make signoff`` exited 0 after 4,595 s:
release 1.1 SIGNOFF PASS (31 checks) with its own checks 0 failed of 20,
release 1.0 SIGNOFF PASS (30 checks), the view checks of release 1.1, then
the grade's SIGNOFF PASS (31 checks) with its own checks 0 failed of 19 and
its view checks. It had the grade and both releases built already, so it is
not a clean-checkout run; its ``--record`` of release 1.1 moved the power
figure from 87.834 to 87.869 mW, which was not committed. The kit's extra DRC rules run on the
grade's filled GDS with ``make grade140-extra-drc``.
