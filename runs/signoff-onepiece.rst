make signoff in one piece
=========================

``make signoff`` was run once from a clean clone of commit d5a3223 (the
release-1.3 sources and flow, with the lock of the spare-cell part beside
them), with an empty build folder and the locked files beside the checkout,
at 8 threads (``THREADS=8 SIGNOFF_THREADS=8``). At that commit the target
builds and signs off releases 1.0 to 1.3; release 1.4 was added to it later
(see below). The machine was shared with other runs during the whole time,
so the times are upper bounds for an idle machine.

It ended with exit 0 after 7,300 s.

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
     - ``SIGNOFF PASS badile_mtc_eco1: 31 passed; not applicable: levels,
       faults, record``; own checks 0 failed of 20
   * - Release 1.0 sign-off, then the release 1.1 view checks
     - 2,448
     - ``SIGNOFF PASS badile_mtc: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``; view checks passed
   * - Release 1.2 built, filled and signed off with ``--record``, beside its
       own checks, then its view checks
     - 4,287
     - final DEF md5 97dda447, as released; ``SIGNOFF PASS badile_mtc_140:
       31 passed; not applicable: levels, faults, record``; own checks 0
       failed of 19; LEF comparison with release 1.1's 11 of 11
   * - Release 1.3 built, filled and signed off with ``--record``, beside its
       own checks, then its view checks
     - 6,617
     - final DEF md5 9dc39014 and filled GDS md5 b78c6e95, as released;
       ``SIGNOFF PASS badile_mtc_lp: 31 passed; not applicable: levels,
       faults, record``; own checks 0 failed of 24; LEF comparison by pin
       order 8 of 8
   * - End
     - 7,300
     - ``make signoff: exit 0 after 7300 s``

The view checks of each release ran with their 23 bad copies, each of which
failed as expected. The recorded runs rewrote ``runs/signoff.csv`` in the
clone. Its figures came out as committed but one: release 1.1's
``power_mw`` read 87.8685 mW against the committed 87.8342 mW (+0.04%). The
final DEF was the released one; where the difference arises was not traced.
The committed row was left as it is, and the other releases'
rows did not move.

Release 1.4
-----------

``make signoff`` now runs ``make spare-signoff`` after release 1.3. That
longer run was not made in one piece. Its new part was run on its own:
``make spare-release`` from a clean clone, timed, in
``runs/spare-closure.rst``.
