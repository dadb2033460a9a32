Building, testing and signing off
=================================

Every release of ``badile_mtc`` implements the same specification and the
same ports and registers, and every release builds from the same checkout.
Release 1.6 is signed off, with SIGNOFF PASS in its ``--release`` run.
Releases 1.0 to 1.4 are not signed off at this commit: they carry the FLUSH
and RESTART faults that releases 1.5 and 1.6 mend, and their sign-off ends
OPEN on them. Release 1.5 is not signed off, since it misses its area goal.
The histories of the releases and of their runs are in the release notes.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 10 44 12 34

   * - Release
     - Change
     - Commit
     - Sign-off configuration
   * - 1.0
     - First layout, ``clk_core`` at 115 MHz
     - 19e28d1
     - ``signoff/badile_mtc.toml``
   * - 1.1
     - ECO on the routed database of release 1.0: in scan mode every
       asynchronously reset flop takes the reset port of its own domain
     - bc761f9
     - ``signoff/badile_mtc_eco1.toml``
   * - 1.2
     - ``clk_core`` at 140 MHz, laid out anew in the outline and pins of
       release 1.1, with a two-cycle FIFO read
     - 441f5ba
     - ``signoff/badile_mtc_140.toml``
   * - 1.3
     - Low-power part at 115 MHz, with clock gates by register group, in an
       outline of its own at 52%
     - f8004c7
     - ``signoff/badile_mtc_lp.toml``
   * - 1.4
     - The low-power part laid out again in release 1.3's outline and pins,
       with islands of spare cells and scan chains stitched by clock gate
       group
     - 01368f9
     - ``signoff/badile_mtc_sp.toml``
   * - 1.5
     - Release 1.4's flow on release 1.3's sources with the FLUSH and
       RESTART mend (``mend/lowpower.patch``), in release 1.3's outline and
       pins
     - cdda15e
     - ``signoff/badile_mtc_15.toml``
   * - 1.6
     - Release 1.2's flow on its sources with the FLUSH and RESTART mend
       (``mend/grade140.patch``), in release 1.1's outline and pins
     - c3451ec
     - ``signoff/badile_mtc_16.toml``

The sources of releases 1.1, 1.2 and 1.3 are those of release 1.0 with the
patches in ``eco/``, then ``grade140/`` or ``lowpower/`` applied to a copy in
the build folder, so that every earlier release still rebuilds from the same
checkout. Release 1.4 takes release 1.3's sources, constraints and
synthesized netlist unchanged, and changes only the layout flow's settings
(``SP_FLOW`` in ``make/spare.mk``). Releases 1.5 and 1.6 add the patch in
``mend/`` to the copies of releases 1.3 and 1.2, and run the targets of
releases 1.4 and 1.2 with their own folders and configurations
(``make/repair.mk``): ``make part15-X`` runs ``spare-X`` and ``make
grade16-X`` runs ``grade140-X``.

Tools
-----

The project needs the installed sign-off command ``signoff`` (the project's
sign-off; only SIGNOFF PASS is signed off), the synthesis, place-and-route,
simulation and equivalence tools named in ``tools/README.rst``, OpenROAD and
KLayout, and the IHP SG13G2 PDK under ``$PDK_ROOT``.

Continuous integration
----------------------

The test command, which continuous integration runs from ``.ci/run``::

    make test

It makes the patched source copies of releases 1.1, 1.2, 1.3, 1.5 and 1.6
first, then runs seven lanes side by side and logs each target to
``build/test``.

.. list-table:: Lanes of ``make test``
   :header-rows: 1
   :widths: 16 84

   * - Lane
     - Targets
   * - Function
     - Sign-off's lock, design and bench checks on the release-1.0 RTL, the
       unit benches and their faults, the four-state reset check, the
       stop-and-restart bench, the top-level, stop-and-restart and FIFO benches
       at a 7.142 ns core period with the three FLUSH and RESTART runs as listed
       misses, the fault of the bench's release check and the test of the
       listed misses on release 1.6's sources, the long testbench runs on the
       release-1.0 RTL with the same listed misses and the test of those on
       release 1.5's sources, the test of the own checks' listed misses, the
       unit benches on the gated sources with their faults, and sign-off's
       lock, design, bench, coverage and mutants checks on release 1.5's
       sources
   * - Flow
     - Release 1.0's flow through placement with the equivalence check and its
       fault, the early sign-off, the floorplan check and the scan shift
       simulation with its fault; the low-power part's flow through global
       placement with its early sign-off, the floorplan check at 52% and the
       unit gate trace; the README table check with its bad inputs
   * - Releases 1.2 and 1.4
     - The flows of the 140 MHz grade and of the part with spare cells through
       placement, each with its early sign-off, the floorplan and chain check
       on the placed layout with its three bad layouts (a pin moved off its
       edge, a cell in the keep-out, a design flop taken off its chain), and
       the equivalence of the placed netlist with the release's RTL; the spare
       part's with the spare distance check and its bad cases
   * - Releases 1.5 and 1.6
     - The same flows and checks on the mended sources
   * - Release 1.1
     - Sign-off's design and bench checks on the patched sources, the formal
       checks of the patched link sender and of mutant 32 with their bad
       copies, and the part's stop-and-restart bench over every clock gate in
       both cases, with the check that every unit gate pulsed and its bad case,
       and its faults
   * - Grade
     - The grade's lock, design and bench checks, its FIFO unit bench with the
       two-cycle model of the macro and the three bad read sides, and the
       top-level bench on a read side that reads on two cycles in a row, which
       the assertion must stop, and sign-off's lock, design, bench, coverage
       and mutants checks on release 1.6's sources
   * - Low-power part
     - The part's lock, design and bench checks on the gated sources, the
       proofs of its gate enables with their faults, the four-state reset
       check of the gated RTL with its fault, the proof of mutant 31 on the
       gated slave with its control copy, and the equivalence of the final
       patch with release 1.1 with its fault

The equivalence checks of the placed netlists have their bad case in
``equivalence-fault``, which CI runs on release 1.0's placed netlist, and it
failed as it must on the placed netlists of releases 1.5 and 1.6
(``runs/repair-closure.rst``). Sign-off's coverage and mutant checks need
every run of the testbench to pass, so they run in CI on the sources of
releases 1.5 and 1.6 alone. The other releases' sources carry the FLUSH and
RESTART faults, and three runs fail on them. Each own check has a target that
sees it fail on a bad input. On a clean clone of 89dc66a with an empty
``HOME``, ``.ci/run`` passed 50 of 50 targets in 915 s (15 minutes 15
seconds), on a machine shared with a run of ``make signoff``.

Listed misses
-------------

A miss that can't be met at this commit is listed with its figure, and the
check that it belongs to still runs:

- Sign-off's misses stand in ``signoff/pending``, a row for each failing item
  of each configuration, with the case that fails and its figure. Releases
  1.0 to 1.4 list the three runs of the FLUSH and RESTART cases in the bench
  and gate-level checks and the coverage and mutant checks that end in ERROR
  on them; release 1.5 lists its area goal.
- The testbench runs of the own checks and of CI (``bench-long`` and
  ``bench-period``) take ``restart``, ``reset_tdc`` and ``reset_core`` as
  listed misses on the sources of releases 1.0 to 1.4: each passes only when
  the run fails on the lines of ``tests/bench/flush_restart_misses.txt``
  alone. Releases 1.5 and 1.6 empty the list, and every run must pass.
  ``test-bench-long-misses`` and ``test-bench-period-misses`` see the checks
  fail on the mended sources.
- An own check may be a listed miss of one release: a file
  ``tests/own_misses/<release>/<check>.txt`` gives the reason and figures in
  comments and the only FAIL, Error or non-zero exit lines that the check may
  print. ``scripts/listed_miss.py`` judges the failed check's log, and the own
  checks count a listed miss that passes, or that fails with another line or
  another figure, as failed. Release 1.6 lists its ``clk_core`` tree bounds.
  ``test-own-check-misses`` sees the judge fail on bad logs and a listed miss
  that passes fail.

Whole sign-off
--------------

``make signoff`` builds releases 1.0 to 1.6 from a clean checkout and signs
each off. It rebuilds release 1.0 to the filled GDS (``flow/metal_fill.py``),
applies the ECO of release 1.1 to its routed database (``make eco1``) and
fills the ECO's GDS. It extracts the parasitics of both layouts with a first
sign-off run each and builds the hand-off views from the ECO's (``make
eco1-views``). It then runs the whole sign-off of release 1.1 with its
figures recorded in ``runs/signoff.csv`` and, beside it, the project's own
checks on the ECO's layout and netlist and the patched sources (``make
eco1-own-checks``): the clock report, the floorplan check, the equivalence
check against the patched RTL, the stop-and-restart bench, the scan shift
simulation, the four-state reset check and the scan-mode reset case of the
ECO netlist, the formal checks of the patched sender and of mutant 32, the
timing report with its reset-pin list and the pulse-width check at every mode
and corner, the size by unit and the long testbench runs. The whole sign-off
of release 1.0 and the checks on the views (``make eco1-check-views``)
follow. Last it builds the 140 MHz grade and runs its sign-off (``make
grade140-signoff``): its sources, synthesis at 7.142 ns and layout to the
filled GDS, sign-off's parasitics, its views, its whole sign-off with
``--record`` beside its own checks (``make grade140-own-checks``), and the
view checks with the comparison of its LEF against release 1.1's. At 8
threads the whole target took 4,595 s with every layout already built, before
the low-power part was added. Then comes the low-power part (``make
lowpower-signoff``) in the same way, with its LEF compared to release 1.1's by
pin edge and order, and last the part with spare cells (``make
spare-signoff``), with release 1.3's own checks, the spare distance check and
the spare exceptions of the checks that read every flop, and its LEF compared
to release 1.3's. Releases 1.5 and 1.6 follow in the same way (``make
part15-signoff``, ``make grade16-signoff``). A sign-off that ends OPEN, with
every failing item on the pending list, exits 0, and so do own checks whose
only failure is a listed miss. From a clean clone of 89dc66a it ended with
exit 0 after 14,192 s at 8 threads: releases 1.0 to 1.4 SIGNOFF OPEN on the
FLUSH and RESTART runs in bench, gatesim, coverage and mutants, release 1.5
OPEN on its area goal, release 1.6 SIGNOFF PASS with its clock-tree bounds a
listed miss of its own checks, every own check and view check passing
otherwise, and every final DEF as released (``runs/signoff-onepiece.rst``).
Only SIGNOFF PASS is signed off.

Targets of each release
-----------------------

Each release has its own targets to build it, sign it off and release it:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Release
     - Build to the filled GDS
     - Sign-off
     - Release run
   * - 1.0
     - ``make final gds metal-fill``
     - ``make signoff`` (whole sign-off of ``signoff/badile_mtc.toml``)
     - ``signoff run signoff/badile_mtc.toml --release --out
       build/signoff-release``
   * - 1.1
     - ``make eco1 eco1-fill``, after release 1.0
     - ``make signoff``
     - ``make release``
   * - 1.2
     - ``make grade140-metal-fill``
     - ``make grade140-signoff``
     - ``make grade140-release``
   * - 1.3
     - ``make lowpower-metal-fill``
     - ``make lowpower-signoff``
     - ``make lowpower-release``
   * - 1.4
     - ``make spare-metal-fill``
     - ``make spare-signoff``
     - ``make spare-release``
   * - 1.5
     - ``make part15-metal-fill``
     - ``make part15-signoff``
     - ``make part15-release``
   * - 1.6
     - ``make grade16-metal-fill``
     - ``make grade16-signoff``
     - ``make grade16-release``

On a clean clone of 01368f9, ``make spare-release`` rebuilt releases 1.0 and
1.3 (their final DEFs byte for byte as released) and the part, whose views
came out as committed, signed the part off and ran its ``--release`` run,
SIGNOFF PASS with 32 checks: exit 0 after 4,341 s at 8 threads, beside a
second clean clone running ``make signoff`` (``runs/spare-closure.rst``).

On a clean clone of ca93451, ``make lowpower-release`` rebuilt releases 1.0
and 1.1 (their final DEFs byte for byte as before) and the part, signed the
part off and ran its ``--release`` run, SIGNOFF PASS with 32 checks: exit 0
after 2,859 s at 8 threads (``runs/lowpower-closure.rst``).

The rules of release 1.3 are in ``make/lowpower.mk`` and
``make/lowpower_checks.mk``; its floorplan takes release 1.1's pin order from
``views/badile_mtc.lef``, and its sign-off compares its ports and pin order
with release 1.1's final DEF, which ``make lowpower-signoff`` builds first.
``make release`` runs ``make signoff`` and then the release-1.1
sign-off with ``--release``. The 140 MHz grade needs neither of the other
layouts to build, as its floorplan takes outline and pins from
``views/badile_mtc.lef``. Its sign-off compares it with release 1.1's final
DEF, which ``make grade140-signoff`` builds first, and ``make
grade140-release`` does the same from a clean checkout and adds the grade's
``--release`` run. The kit's extra DRC rules, which a release run of
over 10,000 cells leaves out, run on their own with ``make eco1-extra-drc``,
``make grade140-extra-drc``, ``make lowpower-extra-drc``, ``make
spare-extra-drc``, ``make part15-extra-drc`` and ``make grade16-extra-drc``.

The formal checks of the FIFO handshake and of its read-side mutants run
with ``make formal-fifo`` (``tests/formal/fifo_reset``,
``tests/formal/fifo_mutants``, ``runs/fifo-reset.rst``), and on the grade's
read side with ``make grade140-formal-fifo-handshake``,
``grade140-formal-fifo-pointers``, ``grade140-formal-fifo-safety`` and
``grade140-formal-fifo-mutants``.

Targets table of the README
---------------------------

The README's table of targets against measured results is generated by
``scripts/targets_table.py`` (``make readme-table``), with one column for
each release, and is written as a CSV table with one row per source line.
The head of each column names the release's commit and its run in the table
of runs, and the script fails on a run that the table of runs does not list.
The targets are the specification's limits as each release's sign-off
configuration includes them (``signoff/*.limits.toml``), and the
specification's rules for pulse width, skew, insertion and utilization,
which those files do not hold. The figures are those that sign-off recorded
in ``runs/signoff.csv`` for each configuration, and those of the run records
listed under the table. The build reports of the release-1.1 run were not
kept, so its clock, pulse, drop, utilization and die figures are read from
the table of that run in the release notes. Timing figures are slack in ns
on sign-off's parasitics with 5% OCV.

The columns come from the script's list of releases, in order. A later
release is added as one more entry of that list with its sign-off
configuration, and its column reads "not run" while its configuration has no
row in ``runs/signoff.csv``. Once it has rows, the script needs its commit,
its run and a record for each remaining figure, and fails until all are
named. A missing file, table, row or passage also fails it, as does a
configuration in ``runs/signoff.csv`` that is no release of the table.

``make readme-table`` writes the table into the README between its two
markers, and ``make readme-table-check`` fails when the committed table
differs from what the script writes. ``make test-readme-table`` sees the
comparison fail on a copy with one figure changed, and the script fail on
figures without release 1.1's setup slack, on figures of a configuration
that is no release of the table, and on a table of runs without release
1.1's run. A release with figures but no commit named also fails it; that
case was seen to fail before release 1.3's commit was named, and has no bad
input of its own now.

Layout of the repository
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Content
   * - ``rtl/``
     - SystemVerilog, one module per file, top ``badile_mtc``
   * - ``tb/``
     - Reference model and the self-checking testbench
   * - ``tests/``
     - Unit benches, the stop-and-restart, reset and scan checks, formal
       harnesses, bad cases
   * - ``constraints/``
     - SDC for the modes ``func`` and ``shift``
   * - ``flow/``
     - One layout script per stage, and the ECO of release 1.1 (``eco1.tcl``)
   * - ``eco/``
     - Patches of release 1.1 to the RTL, tests and constraints, applied to a
       copy by ``make eco-source``
   * - ``grade140/``
     - Patches of the 140 MHz grade (release 1.2) on top of release 1.1's,
       applied to a copy by ``make grade140-source``
   * - ``lowpower/``
     - Patches of the low-power part (release 1.3) on top of release 1.1's,
       applied to a copy by ``make lowpower-source``; release 1.4 uses the
       same copy
   * - ``scripts/``
     - Own checks and reports on the layout: clock report, floorplan check,
       timing report, pulse width, size by unit, tables
   * - ``make/``
     - Make includes of the fill stage, the views, the own checks, the formal
       checks, the ECO, each later release and the README table
   * - ``views/``
     - Committed hand-off views (LEF, Liberty, SDC) of release 1.1, those of
       the 140 MHz grade in ``views/grade140/``, of the low-power part in
       ``views/lowpower/`` and of the part with spare cells in
       ``views/spare/``, and their scripts
   * - ``tools/``
     - Everything that names the tools: make include, synthesis script, hooks
   * - ``signoff/``
     - Sign-off configurations of releases 1.0 to 1.4, the locked limits and
       the pending list
   * - ``doc/``
     - Specification, interface, sizes and margins, review table,
       integration and firmware notes, release notes
   * - ``runs/``
     - Table of runs and a record of each run that decided something
