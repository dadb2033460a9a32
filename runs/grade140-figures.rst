Release 1.2: floorplan utilization and static drop
==================================================

The records of the 140 MHz grade's release gave neither its utilization at
the floorplan nor its static drop, which the other releases state. Both were
read afterwards from the released layout in ``build/grade140`` as it stands.
Its final DEF has md5 97dda447814fd95bd866f4dcf399a73c, the released one,
and nothing was rebuilt.

Utilization at the floorplan
----------------------------

``make grade140-check-floorplan GRADE_CHECKS_DIR=build/grade140-figures/checks``
ran the floorplan check on ``build/grade140/floorplan.def`` and on the placed
layout, in 45 s, with its logs in ``build/grade140-figures/checks/floorplan``.
Its lines:

.. code-block:: text

   info: die 2274.56 x 1898.66 um, 4.3186 mm2; core 2254.08 x 1874.88 um, 4.2261 mm2
   pass: utilization 52.10%, target 52% within one point
   check_floorplan floorplan: 46 passed, 0 failed
   check_floorplan placed: 55 passed, 0 failed

Static drop
-----------

The drop was read from sign-off's own power and drop checks on the grade's
configuration, with its parasitics extracted afresh in the same run:

.. code-block:: text

   signoff run signoff/badile_mtc_140.toml --only parasitics,power,ir --out build/grade140-figures/signoff -j 2

It took 525 s and ended ``SIGNOFF PARTIAL badile_mtc_140 (not signed off): 3
passed``, the verdict of any run that leaves checks out. The workload ran on
the final netlist with ``clk_core`` at 7.142 ns, at the typical corner. Lines
from the run, and the items of its ``ir`` check in ``report.json``:

.. code-block:: text

   PASS  power        5 of 5 items passed, 382 s
   PASS  parasitics   3 of 3 items passed, 392 s
   PASS  ir           2 of 2 items passed, 524 s
           note: static, with ideal supplies: VDD over its 25 pin shapes on TopMetal2; VSS over its 25 pin shapes on TopMetal2
   drop/VDD: 0.066833 % (at most 3), 0.802 mV at _094015_ (148.32, 385.066)
   drop/VSS: 0.06425 % (at most 3), 0.771 mV at count1_tap29082 (1395.12, 313.35)

The power of this run, 97.644 mW, is the one that the release run recorded
in ``runs/signoff.csv``, so the drop is that of the released workload.

.. list-table:: Release 1.2 beside releases 1.1 and 1.3, run grade140-figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Utilization at the floorplan (%)
     - 52.04
     - 52.10
     - 52.16
   * - Static drop, VDD / VSS (%)
     - 0.055 / 0.055
     - 0.0668 / 0.0643
     - 0.077 / 0.068
   * - Static drop, VDD / VSS (mV)
     - not recorded
     - 0.802 / 0.771
     - 0.93 / 0.81
   * - Power, typical corner, workload (mW)
     - 87.8
     - 97.6
     - 34.6

The figures of release 1.1 are those of its release notes and of
``runs/signoff.csv``, and those of release 1.3 come from its closure record
and the same file.

Not run
-------

Only the three checks above ran. The drop is static, at the typical
corner's workload power, with ideal supplies at the pins. Current density was
not judged, and no share of the chip's drop budget was checked at this
level.
