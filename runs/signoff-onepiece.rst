Make signoff in one piece
=========================

``make signoff`` builds every release from a clean checkout and signs each
off, beside the project's own checks and the view checks. It was run from
clean clones with an empty build folder and the locked files beside the
checkout, at 8 threads (``THREADS=8 SIGNOFF_THREADS=8``), on a machine shared
with other runs, so the times are upper bounds for an idle machine.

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
