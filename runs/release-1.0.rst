Release 1.0
===========

Release 1.0 is commit 19e28d1. It carries the FIFO handshake fix
(``runs/fifo-reset.rst``), the fill stage (``runs/fill.rst``), the reset
window in the shift constraints (``runs/exceptions.rst``) and the hand-off
views. The repository was cloned at that commit into a new folder with an
empty build folder, and ``make release`` ran there with 8 threads. It ran
``make signoff`` and then sign-off with ``--release``.

Flow
----

The flow reached the filled GDS in 6 minutes (synthesis 16:42, merged GDS
16:45, filled GDS 16:48). The final DEF and the synthesized netlist are
byte-identical to those of a trial build of the same commit's RTL and scripts
in another folder, so the layout repeats at 8 threads. Synthesis gave 62,525
standard cells and 12,557 registers, seven registers more than the frozen RTL,
and 78,670 cells were placed. The layout tool's own last report read 0.25 ns
of setup and 0.07 ns of hold slack with sign-off's factors on.

Sign-off
--------

``make signoff`` first ran sign-off's parasitics check alone (6 minutes), so
that ``make views`` could copy its extraction, and then the whole run with
``--record``, with the project's own checks beside it.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2523 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 2419 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS badile_mtc: 29 passed; not applicable: lock, frozen, levels, faults, record

The ``lock`` check reads the locked files from beside the project folder, and
the clone had none there, so it printed N/A. ``signoff lock`` in the
project's own folder at the same commit gave LOCK PASS.

.. list-table:: Main figures of the sign-off run
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - route-3 (signed off at e0c89fd)
     - release-1.0
   * - Setup slack, worst of modes and corners (ns)
     - 1.388
     - 1.414
   * - Hold slack, worst of modes and corners (ns)
     - 0.120
     - 0.118
   * - Exceptions, excepted endpoints
     - 40, 3,586
     - 34, 1,114
   * - Static drop, VDD / VSS
     - 0.057% / 0.059%
     - 0.055% / 0.055%
   * - Power, workload at the typical corner (mW)
     - 89.2
     - 87.8
   * - Cell area (µm²)
     - 1,396,714
     - 1,390,547
   * - Wire length (m)
     - 4.45
     - 4.41
   * - Synthesized standard cells
     - 62,541
     - 62,525
   * - Testbench, twelve runs together (s)
     - 32.1
     - 28.1
   * - Coverage, lines and branches
     - 99.4% and 99.4%
     - 99.4% and 99.4%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - DRC markers, density rules
     - not run
     - 0, density on

The mutant draw changed with the RTL. Its survivors are the read side's
``write_request_seen`` mutant (number 2), the read side's unreset request
synchronizer stage (16) and the core link sender's unreset reset
synchronizer stage (106). The first was caught on the frozen RTL by the reset
chain of ``+test=reset_tdc`` and survives the fixed handshake.

Own checks
----------

All 14 own checks passed beside the sign-off run, and the view checks passed
after it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``clock-report``, ``test-clock-report``
     - skew at the slow corner 0.457 / 0.314 / 0.305 ns (core, tdc, fab),
       longest insertion 1.660 ns; the bad layout failed as expected
   * - ``check-floorplan``, ``test-check-floorplan``
     - 46 of 46 at the floorplan, utilization 52.04%; both bad layouts
       failed as expected
   * - ``equivalence-final``
     - EQUIVALENT, final netlist against the RTL
   * - ``stop-restart-final``
     - BENCH PASS on the final netlist, narrowest gated pulse 50% at logic
       level
   * - ``scan-shift-final``
     - 8 chains pass: 1,782 / 1,783 / 1,782 / 1,783 / 1,782 / 1,783 on
       ``clk_core``, 1,531 on ``clk_tdc``, 289 on ``clk_fab``
   * - ``timing-report``, ``test-timing-report``
     - every figure at or above its bound in both modes at three corners;
       the cut period and the missing SPEF failed as expected
   * - ``pulse-width``, ``test-pulse-width``
     - narrowest pulse 4.030 ns on ``clk_core`` against 3.913 ns (45%) at
       the slow corner; the 55% bound and the distorted clock failed as
       expected
   * - ``size-by-unit``, ``test-size-by-unit``
     - totals agree with sign-off's; the three bad netlists failed as
       expected
   * - ``bench-long``
     - 13 runs pass in 62 s, 1,833 ktags/s over 33 ms of photons
   * - ``check-views``, ``test-check-views``
     - LEF 10 of 10; view slack within 0.095 ns of sign-off's in ``func``
       and 0.086 ns in ``shift``; Liberty ports within 8.4 ps of the
       netlist; the six bad views failed as expected

``make reset-x`` ran afterwards in the same build folder and passed.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - View
     - Size (bytes)
     - Made by
   * - ``badile_mtc.gds``
     - 148,719,314
     - copy of the filled GDS that sign-off checked
   * - ``badile_mtc.lef``
     - 93,347
     - ``views/scripts/lef.tcl``
   * - ``badile_mtc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 595,404, 597,176, 590,776
     - ``views/scripts/liberty.tcl``, one corner a session
   * - ``badile_mtc.v``, ``badile_mtc_power.v``
     - 11,921,261, 14,281,875
     - ``views/scripts/netlist.tcl``
   * - ``badile_mtc_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 85,504,566, 85,504,563, 85,504,566
     - copies of sign-off's extraction
   * - ``badile_mtc_func.sdc``, ``badile_mtc_shift.sdc``
     - 6,436, 6,265
     - ``views/scripts/sdc.tcl``

Release run
-----------

``signoff run signoff/badile_mtc.toml --release --out build/signoff-release``
ran on the same build folder after ``make signoff`` and took 47 minutes.

.. code-block:: text

   N/A   lock         (no locked files beside the clone, so nothing was compared)
   PASS  drc          3 of 3 items passed, 2407 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS badile_mtc: 30 passed; not applicable: lock, frozen, levels, faults

Its report has ``release`` set and nothing left unrun. Its figures equal
those of the sign-off run, and the ``record`` check held them to the ones
that run had written to ``runs/signoff.csv``. ``signoff/pending`` of the
release commit still held the project's own ``density-fill`` row, which no
sign-off check reads and which was removed afterwards, since the density
rules pass. The whole of ``make release`` took 6,010 s.

The same day, ``.ci/run`` on a clean clone of a later commit (4c5bfe6, which
adds only records and documents) with an empty ``HOME`` passed 11 of 11
targets in 995 s while the release run shared the machine.

Repeat with the locked limits
-----------------------------

A clean checkout of b7722ac (release 1.0 with later records only), with the
locked files beside it and an empty build folder, was built with
``make signoff`` at 8 threads. It gave SIGNOFF PASS with 30 checks, the
``lock`` check passing where the run above had N/A, the own checks 14 of 14,
the view checks passing with every bad view failing as expected, and
``runs/signoff.csv`` unchanged, in 64 minutes in all. Its logs were not kept
beside this record.

At commit bc24cdd the flow of the same sources and scripts was built again in
the project folder at 8 threads: its final DEF and final netlist are
byte-identical to those of the release run, and ``signoff run
signoff/badile_mtc.toml --only parasitics`` passed on it. That layout is the
start of release 1.1 (``runs/eco1.rst``).
