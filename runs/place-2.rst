Placement of the integrated top
===============================

Once the top and design.json were committed, the continuous integration flow
(``make ci-flow``) ran on them unchanged, through synthesis, floorplan, scan
swap, power grid, global placement, scan stitching, repair and detailed
placement, in 14.7 minutes including the equivalence check.

.. list-table:: Placement, slow corner, ideal clocks
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - clk_core
     - clk_tdc
     - clk_fab
   * - Worst setup slack (ns)
     - 0.79
     - 1.42
     - 6.02
   * - Worst hold slack (ns)
     - -0.67
     - -0.55
     - 0.27

.. list-table:: Size
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Cells after synthesis
     - 61,650
   * - Registers after synthesis
     - 12,374
   * - Standard-cell area after synthesis (µm²)
     - 1,051,472
   * - Core (µm)
     - 2,245.4 x 1,871.1
   * - Utilization at the floorplan
     - 52.07%
   * - Standard cells after placement
     - 73,716
   * - Utilization after placement
     - 57%

The worst setup endpoints of clk_core and clk_tdc are scan outputs, so every
functional path of those clocks has more slack than the figures above. The
hold misses are again at SRAM inputs before the clock tree.

The run renamed the link words and run flops in the RTL (``core_op``,
``core_address``, ``core_data`` in the slave, ``running`` in the domain clock),
so the crossing entries of the sign-off configuration were updated. Sign-off's
crossing check then passed on this placement (10 of 10 items).

The equivalence check of the placed netlist ended without a proof (exit 2)
after about 14 minutes, with points that differ in the scheduler's
``final_bin_view`` and 39 registers of the reference unresolved. This is an
open item: no proof is a failure, and the continuous integration flow fails
on it. The synthesized netlist, before any layout step, ended the same way after
13 minutes, so the layout is not the cause. The next attempts are to name
the resets in the job and to pair registers by name.
