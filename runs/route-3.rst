Clean rebuild and the first sign-off pass
=========================================

The whole flow was rebuilt from an empty build folder, from synthesis to the
merged GDS, with the scripts of route-2 and the RTL of the freeze (commit
0c07a9f). Synthesis gave the same netlist as before (62,549 cells, 12,550
registers), and the flow took about 12 minutes with 8 threads.
``make signoff`` then ran the whole sign-off in both modes and at the three
corners, and the project's own checks on the final layout and netlist. The
configuration was that of commit 83f28fb.

Two misses of the route-1 run were gone without a change. The gate-level runs
passed on the final netlist from every start, and ``electrical`` passed once
the ports were buffered (route-2). The static drop fell from 3.8% to 0.06%
with the grid of route-2. The first sign-off run of this rebuild failed only
``rtl`` and ``record``.

RTL comparison
--------------

The register-by-register comparison found 48 registers whose next states
differed from the RTL, all in the four count stages:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2510 s
           fail registers: 48 of 12548 registers' next states differ from the RTL:
           u_engine.u_count_bank.g_stage[0].u_stage.first_address[7], ...first_address[8],
           ...queue_half[0], ...queue_half[1], ...queue_half[2] and 43 more

``queue_half`` and ``queue_sign`` are one-bit arrays with an ascending range
(``[DEPTH]``), and synthesis numbers their bits from the other end. In the
netlist the flop named ``queue_half[0]`` is loaded when the write pointer is 3,
so it holds element 3 of the RTL. Paired by name, the eight flops of the two
arrays and the half and sign bits of the two addresses loaded from them
compare different elements, which gives 12 registers in each stage. The
equivalence check proves the final netlist equal to the RTL from reset, with
registers related by the checker rather than by name
(``make equivalence EQUIVALENCE_STAGE=final``, 39 s). The registers are
listed under ``[[retimed]]`` in ``signoff/badile_mtc.toml`` with that reason,
and the RTL stays as it is. The check then passed, with the undecided lane
products left to its random runs.

``record`` failed because ``runs/signoff.csv`` still held the figures of
route-1. ``make signoff`` records the figures of this run.

Results
-------

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  electrical   19 of 19 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 0.057 % (at most 3), 0.684 mV
           pass drop/VSS: 0.057 % (at most 3), 0.683 mV
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS badile_mtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: route-3, sign-off figures
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit
   * - Setup slack, slow corner, worst of both modes (ns)
     - 1.388
     - 0
   * - Hold slack, fast corner, worst of both modes (ns)
     - 0.120
     - 0
   * - Power, workload at the typical corner (mW)
     - 90.2, and 89.2 with the shorter workload
     -
   * - Static IR drop, VDD / VSS (%)
     - 0.057 / 0.057
     - 3
   * - Die (µm)
     - 2,274.56 x 1,898.66
     -
   * - Routed signal wire (m)
     - 4.45
     -
   * - Coverage, lines / branches (%)
     - 99.4 / 99.4
     - 90
   * - Mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 85% / 70%

The project's own checks on the same layout (the typical corner of the clock
report was added after the run and measured on the same layout):

.. list-table:: route-3, own checks
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - Clock report, slow corner, insertion and skew (ns)
     - core 1.379 to 1.850, skew 0.471; tdc 1.206 to 1.590, skew 0.385;
       fab 1.098 to 1.384, skew 0.286
   * - Clock report, typical corner (ns)
     - core 0.880 to 1.160, skew 0.280; tdc 0.770 to 1.000, skew 0.230;
       fab 0.704 to 0.870, skew 0.165
   * - Clock report, fast corner (ns)
     - core skew 0.192, tdc 0.160, fab 0.117; longest insertion 0.794
   * - Equivalence of the final netlist with the RTL
     - proved (exit 0)
   * - Stop-and-restart bench on the final netlist
     - BENCH PASS, narrowest gated pulse 50% of the period
   * - Scan shift through the eight chains of the final netlist
     - pass, chains of 1,781 to 1,782 flops (core), 1,528 (tdc), 289 (fab)
   * - Floorplan check
     - 46 of 46 at the floorplan, 55 of 55 placed, utilization 52.03%

Left out or not checked: the kit's extra DRC rules (``[decks] extra_rules =
false``) and the density rules, which sign-off reports as not checked. The
density rules were run once on this GDS, with ``density = true`` added to a
local copy of the configuration (``--only drc``). They fail, because the
layout has filler cells but no Activ, poly or metal fill yet:

.. code-block:: text

   fail rule/AFil.g: Min. global Activ density [%]: 35.00
   fail rule/M1.j, M2.j, M3.j, M4.j, M5.j: Min. global MetalN density [%]: 35.00
   fail rule/M1Fil.h (2), M2Fil.h (20), M3Fil.h (19), M4Fil.h (20), M5Fil.h (20):
        Min. MetalN and filler coverage for any 800 x 800 µm2 window [%]: 25.00
   fail rule/TM1.c, TM2.c: Min. global TopMetalN density [%]: 25.00

A fill stage in tiles is needed before a release run. The
static drop is taken with ideal supplies on the 25 TopMetal2 pin shapes of
each net, as sign-off does by default. The stop-and-restart bench runs the
netlist without delays, so its pulse width figure holds for the logic, not for
the clock gate's timing.

Sign-off with the shorter testbench
-----------------------------------

The twelve testbench runs took about 105 s together on an idle machine, over
the 40 s asked for, because the workload simulated 33 ms of photons to show
the saturation of levels 29 to 31. The saturation case moved to a directed
stream in ``+test=overflow`` (4,162 tags whose times span the bins of levels
29 to 31, presented as fast as the design takes them), the workload was
shortened to 2.5 ms of photons, and streams that only repeat traffic were
trimmed. The runs now take 32 s together, and the bench, coverage and mutant
results are unchanged (the same three survivors).

``make signoff`` ran again on the same layout at commit e0c89fd and gave
SIGNOFF PASS with 29 checks passed, its figures recorded in
``runs/signoff.csv``. Only the figures that come from the workload moved:

.. list-table:: Figures that moved
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 33 ms workload
     - 2.5 ms workload
   * - Throughput (ktags/s)
     - 1,833
     - 1,834
   * - Power, typical corner (mW)
     - 90.2
     - 89.2
