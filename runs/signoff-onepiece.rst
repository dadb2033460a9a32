Make signoff in one piece
=========================

``make signoff`` builds every release from a clean checkout and signs each
off, beside the project's own checks and the view checks. It was run from
clean clones with an empty build folder and the locked files beside the
checkout, at 8 threads (``THREADS=8 SIGNOFF_THREADS=8``), on a machine shared
with other runs, so the times are upper bounds for an idle machine.

Releases 1.0 to 1.6, with the listed misses
-------------------------------------------

From a clean clone of 89dc66a, with the misses of releases 1.0 to 1.4 in
``signoff/pending`` and the listed misses of the own checks, ``make signoff``
ended with exit 0 after 14,192 s at 8 threads (``THREADS=8
SIGNOFF_THREADS=8``). A clean clone running ``.ci/run`` shared the machine
for 15 minutes during release 1.2's step. The times are those at which each
sign-off wrote its report, counted from the start; the own checks ran beside
each recorded run and the view checks after it.

.. list-table:: Steps and their verdicts, in the order run
   :header-rows: 1
   :widths: 34 12 54

   * - Step
     - Report at (s)
     - Verdict
   * - Release 1.0 built and filled, the release-1.1 ECO applied and filled,
       parasitics of both
     - 600
     - final DEFs md5 b2ef7734 (1.0) and 11729213 (1.1), as released
   * - Release 1.1 sign-off with ``--record``, beside its own checks
     - 1,874
     - ``SIGNOFF OPEN badile_mtc_eco1: 27 passed; open: bench, coverage,
       mutants, gatesim``; own checks 0 failed of 20
   * - Release 1.0 sign-off, then the release 1.1 view checks
     - 3,329
     - ``SIGNOFF OPEN badile_mtc: 26 passed; open: bench, coverage, mutants,
       gatesim``; view checks passed
   * - Release 1.2 built, filled and signed off with ``--record``, then its
       view checks
     - 5,488
     - final DEF md5 97dda447; ``SIGNOFF OPEN badile_mtc_140: 27 passed;
       open: bench, coverage, mutants, gatesim``; own checks 0 failed of 19;
       LEF comparison 11 of 11
   * - Release 1.3, the same
     - 7,485
     - final DEF md5 9dc39014, filled GDS b78c6e95; ``SIGNOFF OPEN
       badile_mtc_lp: 27 passed; open: bench, coverage, mutants, gatesim``;
       own checks 0 failed of 24; LEF comparison by pin order 8 of 8
   * - Release 1.4, the same
     - 9,345
     - final DEF md5 2c8874f2, filled GDS 768879a2; ``SIGNOFF OPEN
       badile_mtc_sp: 27 passed; open: bench, coverage, mutants, gatesim``;
       own checks 0 failed of 29; LEF comparison 8 of 8
   * - Release 1.5, the same
     - 11,497
     - final DEF md5 35d8385b, filled GDS 6c15af71; ``SIGNOFF OPEN
       badile_mtc_15: 30 passed; open: goals``; own checks 0 failed of 29;
       LEF comparison 8 of 8
   * - Release 1.6, the same
     - 13,736
     - final DEF md5 67a8d546, filled GDS d932347a; ``SIGNOFF PASS
       badile_mtc_16: 31 passed``; own checks 0 failed of 19, 1 listed miss;
       LEF comparison 11 of 11
   * - End
     - 14,192
     - ``make signoff: exit 0 after 14192 s``

Every open item of releases 1.0 to 1.4 is one of the rows in
``signoff/pending``, the same in each configuration:

.. code-block:: text

   OPEN  bench        14 of 17 items passed
   OPEN  gatesim      18 of 24 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed

In ``bench`` and ``gatesim`` the items that fail are runs ``restart``,
``reset_tdc`` and ``reset_core``, on the RTL and on the synthesized and
final netlists from every start; ``coverage`` and ``mutants`` end in ERROR
at run ``test=reset_tdc`` and give no figure. Release 1.5's open item is its
area goal (1,298,067 µm² against 1,287,400 µm²). Only release 1.6 is SIGNOFF
PASS in this run, and releases 1.0 to 1.4 keep the verdicts of their release
commits, given before the locked testbench had the FLUSH and RESTART cases.

The long runs among the own checks of releases 1.1 to 1.4 gave their three
listed misses (for example ``bench-long restart: listed miss, fails on the
FLUSH and RESTART cases alone (3 lines)``), and those of releases 1.5 and
1.6 passed all 13 runs. Release 1.6's listed miss:

.. code-block:: text

   own check grade140-clock-bounds: listed miss (tests/own_misses/grade16/grade140-clock-bounds.txt, 68 s)
     listed: ^FAIL: clk_core slow: latest insertion 2\.309 ns within the grade's 2\.30 ns$
     listed: ^FAIL: clk_core slow: nominal spread 0\.511 ns, 1\.688 to 2\.199 ns, within 0\.47 ns$
     listed: ^clock_report slow: exit 1$

The view checks ran with their bad copies, each failing as expected. The
recorded runs rewrote ``runs/signoff.csv`` in the clone, and one figure moved
against the committed file: release 1.1's ``power_mw`` read 87.8685 mW
against 87.8342 mW, as in both runs below. The committed file was left as it
is.

Releases 1.0 to 1.4
-------------------

From a clean clone of 3599ea9, where the target signs off release 1.4 after
the others, ``make signoff`` ended with exit 0 after 10,561 s. A clean clone
running ``make spare-release`` shared the machine for the first 72 minutes.
The times below are read from the end of each step's report.

.. list-table:: Steps and their verdicts, in the order run
   :header-rows: 1
   :widths: 34 12 54

   * - Step
     - Ended at (s)
     - Verdict
   * - Release 1.0 synthesized, laid out and filled; the release-1.1 ECO
       applied and filled; parasitics of both
     - 572
     - final DEFs md5 b2ef7734 (1.0) and 11729213 (1.1), as released
   * - Release 1.1 sign-off with ``--record``, beside its own checks
     - 1,973
     - ``SIGNOFF PASS badile_mtc_eco1: 31 passed; not applicable: levels,
       faults, record``; own checks 0 failed of 20
   * - Release 1.0 sign-off, then the release 1.1 view checks
     - 3,507
     - ``SIGNOFF PASS badile_mtc: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``; view checks passed
   * - Release 1.2 built, filled and signed off with ``--record``, beside its
       own checks, then its view checks
     - 5,981
     - final DEF md5 97dda447, as released; ``SIGNOFF PASS badile_mtc_140:
       31 passed; not applicable: levels, faults, record``; own checks 0
       failed of 19; LEF comparison with release 1.1's 11 of 11
   * - Release 1.3 built, filled and signed off with ``--record``, beside its
       own checks, then its view checks
     - 7,930
     - final DEF md5 9dc39014 and filled GDS md5 b78c6e95, as released;
       ``SIGNOFF PASS badile_mtc_lp: 31 passed; not applicable: levels,
       faults, record``; own checks 0 failed of 24; LEF comparison by pin
       order 8 of 8
   * - Release 1.4 built, filled and signed off with ``--record``, beside its
       own checks, then its view checks
     - 10,375
     - final DEF md5 2c8874f2 and filled GDS md5 768879a2, as in its release
       run; ``SIGNOFF PASS badile_mtc_sp: 31 passed; not applicable: levels,
       faults, record``; own checks 0 failed of 29; LEF comparison with
       release 1.3's by pin order 8 of 8
   * - End
     - 10,561
     - ``make signoff: exit 0 after 10561 s``

The view checks of each release ran with their bad copies, each of which
failed as expected. The recorded runs rewrote ``runs/signoff.csv``
in the clone. Its figures came out as committed but one: release 1.1's
``power_mw`` read 87.8685 mW against the committed 87.8342 mW (+0.04%), the
same value as in the run on d5a3223 below. The final DEF is the released one;
where the difference arises was not traced. The committed row was left as it
is, and the rows of the other releases did not move.

At 3599ea9 ``make spare-signoff`` did not yet build release 1.0's layout and
parasitics itself. Inside ``make signoff`` they are built first, so the run
is not affected; the change came with 01368f9, the release commit of release
1.4 (``runs/spare-closure.rst``).

Releases 1.0 to 1.3
-------------------

An earlier run, from a clean clone of d5a3223, before release 1.4 was added
to the target, ended with exit 0 after 7,300 s.

.. list-table:: Steps and their verdicts, in the order run
   :header-rows: 1
   :widths: 34 12 54

   * - Step
     - Ended at (s)
     - Verdict
   * - Release 1.0 synthesized, laid out and filled; the release-1.1 ECO
       applied and filled
     - 174
     - final DEFs md5 b2ef7734 (1.0) and 11729213 (1.1), as released
   * - Release 1.1 sign-off with ``--record``, beside its own checks
     - 1,452
     - SIGNOFF PASS, 31 checks; own checks 0 failed of 20
   * - Release 1.0 sign-off, then the release 1.1 view checks
     - 2,448
     - SIGNOFF PASS, 30 checks; view checks passed
   * - Release 1.2 built, filled and signed off, then its view checks
     - 4,287
     - final DEF md5 97dda447; SIGNOFF PASS, 31 checks; own checks 0 failed
       of 19; LEF comparison 11 of 11
   * - Release 1.3 built, filled and signed off, then its view checks
     - 6,617
     - final DEF md5 9dc39014 and filled GDS md5 b78c6e95; SIGNOFF PASS, 31
       checks; own checks 0 failed of 24; LEF comparison 8 of 8
   * - End
     - 7,300
     - ``make signoff: exit 0 after 7300 s``
