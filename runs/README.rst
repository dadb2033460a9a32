Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner (1.08 V, 125 C) with the functional constraints, and the placement
runs time ideal clocks. Area is that of the standard cells and macros.

.. list-table::
   :header-rows: 1
   :widths: 14 11 9 21 7 14 8 6 10

   * - Run
     - Stage reached
     - LANES
     - Setup slack core / tdc / fab (ns)
     - TNS (ns)
     - Hold slack (ns)
     - Overflow
     - DRC
     - Area (mm²)
   * - first-synthesis
     - synthesis
     - 4, 8, 16
     - not timed
     -
     -
     -
     -
     - 2.007, 2.030, 2.076
   * - place-1
     - placement
     - 8
     - 0.52 / 2.21 / 6.38
     - 0
     - -0.58
     - not run
     - not run
     - 2.269
   * - place-2
     - placement
     - 8
     - 0.79 / 1.42 / 6.02
     - 0
     - -0.67
     - not run
     - not run
     - 2.408
   * - cts-1
     - clock tree
     - 8
     - 0.77 / 1.71 / 5.84
     - 0
     - 0.10
     - not run
     - not run
     - 2.305
   * - cts-2
     - clock tree
     - 8
     - 0.00 / 0.37 / 3.79
     - 0
     - 0.10
     - not run
     - not run
     - 2.458
   * - route-1
     - GDS, sign-off
     - 8
     - 0.23 / 1.98 / 4.55
     - 0
     - 0.07
     - 0
     - 0
     - 2.467
   * - route-2
     - GDS, sign-off
     - 8
     - 0.21 / 2.03 / 3.77
     - 0
     - 0.07
     - 0
     - 0
     - 2.466
   * - route-3
     - GDS, sign-off pass
     - 8
     - 0.21 / 1.55 / 4.38
     - 0
     - 0.06
     - 0
     - 0
     - 2.485
   * - release-1.0
     - filled GDS, sign-off pass
     - 8
     - 0.25 / 1.94 / 4.24
     - 0
     - 0.07
     - 0
     - 0
     - 2.479
   * - eco1
     - ECO on release-1.0, filled GDS, sign-off pass
     - 8
     - 0.25 / 1.94 / 4.24
     - 0
     - 0.07
     - 0
     - 0
     - 2.479
   * - grade140 run 3
     - 140 MHz grade, routed
     - 8
     - 0.19 / 2.81 / 5.76
     - 0
     - 0.11
     - 6
     - 0
     - 2.493
   * - grade140 run 8
     - 140 MHz grade, filled GDS
     - 8
     - 0.17 / 2.75 / 6.01
     - 0
     - 0.12
     - 6
     - 0
     - 2.493
   * - grade140 run 10
     - 140 MHz grade, scan enable and reset trees kept, filled GDS
     - 8
     - 0.20 / 3.07 / 6.13
     - 0
     - 0.13
     - 4
     - 0
     - 2.506
   * - lowpower run 4
     - low-power part, 187 unit gates, builder's tree cells, routed
     - 8
     - 1.19 / 3.10 / 5.42
     - 0
     - 0.12
     - not read
     - 0
     - 2.36
   * - lowpower run 7
     - low-power part, 192 unit gates, ``buf_8``/``buf_16`` trees, reset
       tree repeaters, filled GDS
     - 8
     - 1.26 / 2.55 / 5.05
     - 0
     - 0.11
     - 1
     - 0
     - 2.375
   * - spare trial 5
     - part with spare islands in release 1.3's outline and pins, chains
       stitched by gate group, filled GDS
     - 8
     - 1.17 / 3.12 / 5.04
     - 0
     - 0.12
     - 2
     - 0
     - 2.375
   * - part15 run 1
     - release 1.5, the part with the mend in release 1.4's flow, signed
       off with ``--record``
     - 8
     - 1.25 / not read / not read
     - 0
     - 0.10
     - 43
     - 0
     - 2.386
   * - part15 run 3
     - run 1 with the unloaded ``clk_tdc`` tree buffers removed, filled GDS
     - 8
     - 1.24 / 2.67 / 5.33
     - 0
     - 0.10
     - 43
     - 0
     - 2.386
   * - grade16 run 1
     - release 1.6, the grade with the mend, filled GDS
     - 8
     - 0.19 / 3.05 / 5.95
     - 0
     - 0.12
     - 1
     - 0
     - 2.504

From cts-2 on, timing is the layout tool's with sign-off's factors on
(its sign-off aim, ``tools/README.rst``), which reads setup about 1.1 ns worse than sign-off
itself, and hold is the worst of the slow and fast corners. The grade140
rows are sign-off's figures on its parasitics (``make timing-report``), setup
at the slow corner with ``clk_core`` at 7.142 ns and hold at the fast one, and
so are the spare, part15 and grade16 rows (the own timing report's
summary), whose overflow is the global router's last count before the
detailed route cleared it. The routed rows
time extracted wires. Overflow counts tracks beyond the real capacity, and DRC
counts the router's markers and the kit's deck in sign-off.

The records:

- ``first-synthesis.rst``: cell count and area of the first full synthesis,
  and the lane count.
- ``place-1.rst``: the first placement, the power grid and constraint faults
  that it found, and the first equivalence proof.
- ``place-2.rst``: the same flow on the integrated top and design.json.
- ``cts-1.rst``: the first clock tree.
- ``cts-2.rst``: the clock tree with a skew bound, and the clock report.
- ``route-1.rst``: the power grid fault found at global route, the first
  route to GDS and its sign-off run.
- ``route-2.rst``: port buffers and the grid without core Metal5 straps.
- ``route-3.rst``: the rebuild from an empty build folder, the register
  pairing of the RTL comparison, and the first full sign-off that passed.
- ``size.rst``: cells, registers and area by unit, from the frozen and the
  routed netlists.
- ``exceptions.rst``: the reset window of the shift constraints, which times
  recovery and removal in ``shift``, and the table of timing exceptions.
- ``fifo-reset.rst``: the FIFO reset handshake fault found after the freeze,
  its fix and the checks on it.
- ``fill.rst``: the fill stage, the densities and the bound on the fill's
  timing effect.
- ``repair-closure.rst``: the FLUSH and RESTART faults, their mend, the
  new testbench cases before and after it, releases 1.5 and 1.6 and the
  placed-layout checks in CI.
- ``release-1.0.rst``: the clean rebuild of release 1.0, its sign-off and
  release runs, the own checks and the views.
- ``clock-arrival.rst``: why the clock report read the trees earlier than
  sign-off's mean arrival, and the report on sign-off's parasitics.
- ``eco1.rst``: release 1.1, the scan-mode reset change of the link senders
  as an ECO on the release-1.0 database, its checks and sign-off.
- ``core-period.rst``: the testbenches at a 7.142 ns core period, the
  core-reset case that failed there, its cause in the testbench and the fix,
  and why the throughput figure falls at shorter periods.
- ``grade140-synthesis.rst``: the first synthesis of the 140 MHz grade
  (release 1.2) and the FIFO read's multicycle path in synthesis.
- ``grade140-placement.rst``: the floorplan taken from release 1.1, the first
  placement, and the router's timer against sign-off at placement and at the
  first route, which set its aim.
- ``grade140-clock-tree.rst``: the count read offsets, the runs that led to
  the tree that closed, and each macro's credit and offset.
- ``grade140-route.rst``: routing of the grade and its timing on sign-off's
  parasitics.
- ``grade140-closure.rst``: the grade's sign-off, own checks, views, extra
  DRC rules and size by unit.
- ``lowpower-measure.rst``: release 1.1's power by unit, cell class and
  register group with each group's load duty, and its repair cells by cause,
  which the low-power part's plan took as its figures.
- ``grade140-crosstalk.rst``: the router's crosstalk flags on the grade's
  kept reset and scan enable nets.
- ``lowpower-gating.rst``: the unit clock gates of release 1.3, their
  enable proofs, the testbench, equivalence, coverage and mutants.
- ``lowpower-stop-restart.rst``: the stop-and-restart bench over every
  clock gate and the trace of the unit gates' clocks.
- ``lowpower-flow.rst``: the part's synthesis, outline, placement with the
  gated clock nets weighted, clock tree trials, the router's aim, repair
  cells by cause and the crosstalk flags.
- ``lowpower-closure.rst``: release 1.3's sign-off, release run, own checks,
  power against release 1.1 by category and register group, area, extra DRC
  rules.
- ``grade140-figures.rst``: release 1.2's static drop and floorplan
  utilization, read from a rebuild of the grade.
- ``unit-benches-patched.rst``: the unit testbenches on the sources of
  releases 1.2 and 1.3, and the corrections they needed.
- ``signoff-onepiece.rst``: ``make signoff`` from clean clones, timed in one
  piece, last with releases 1.0 to 1.6 and the listed misses.
- ``spare-hold-reading.rst``: the hold cells of releases 1.1, 1.3 and 1.4
  read by class and by the clock branches they sit between.
- ``spare-flow.rst``: the placement and clock tree trials of release 1.4
  (the part with spare cells), and the hold goal that they miss.
- ``spare-closure.rst``: release 1.4's sign-off, release run, own checks,
  spare islands, cells and hold cells by class, power, extra DRC rules and
  the timed rebuild from a clean clone.

``layout.png`` is the routed layout of release 1.1 (eco1), made by ``make
eco1-layout-image`` (``flow/picture.tcl``), and ``lowpower-layout.png`` that
of release 1.3 (``make lowpower-layout-image``), and ``spare-layout.png`` that of
release 1.4 (``make spare-layout-image``). ``signoff.csv`` holds the figures that the sign-off
runs recorded.

RTL freeze
----------

The RTL is frozen at commit 0c07a9f, the last change to ``rtl/`` and
``design.json``. The full sign-off, the stop-and-restart bench and the scan
shift simulation of route-3 ran on it and called for no change. A later
change to the RTL needs a reason from a report, a review finding or a failing
test, and is recorded here with that reason.

The RTL changed once after the freeze, at commit 84b6b85. A testbench case
showed that a FIFO side could take a stale acknowledge after its own reset
and let the other side miss that reset (``fifo-reset.rst``). The change adds
seven flops to the two FIFO sides and touches no other module.

Release 1.1 changes the RTL again, by ``eco/rtl.patch`` on a copy, with the
reason from a report: the timing report listed ten reset pins of the fabric
link senders with no removal check in ``shift`` (``eco1.rst``). Release 1.2,
the 140 MHz grade, adds ``grade140/rtl.patch`` on top of release 1.1's copy:
the FIFO read becomes a two-cycle path, as its plan asks. No other RTL change
was made for the grade. Release 1.3, the low-power part, adds
``lowpower/rtl.patch`` on top of release 1.1's copy: unit clock gates on the
register groups that load on one exact condition, as its plan asks. The
release-1.0 sources in ``rtl/`` stay as they are, so that they rebuild the
release-1.0 layout on which the ECO is made. Release 1.4, the part with spare
cells, lays out release 1.3's synthesized netlist again and changes no RTL.
