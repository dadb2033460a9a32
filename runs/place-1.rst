First placement of the full RTL
===============================

The flow ran from the synthesized netlist of the first full synthesis (see
the first synthesis record, LANES = 8) through floorplan, scan swap, power
grid, global placement, scan stitching, repair and detailed placement. It
stopped twice on its own checks before it completed, and both faults were
mended in the flow scripts. Timing is at the slow corner with ideal clocks,
because the clock tree is not built yet.

Power grid channels
-------------------

The first power grid stopped because rails in the spine and in the strip
beside the keep-out had no via up for one of the two nets. Two causes were
found in the layout. The Metal5 straps of the core grid lay across Metal1 rails
of the other net and blocked every via stack from those rails to TopMetal1.
A TopMetal1 pitch of 75.6 µm also left channels of 110 µm with a strap of one
net only. The straps now sit on a rail of their own net (16 rows apart, the
second net 7 rows above the first) and connect to it, and the TopMetal1 pitch
is 37.8 µm. With the full RTL the core grew, and a row piece of 22 µm between
the halo of ``u_fifo_hi`` and the keep-out lost its VSS connection in the same
way. Row pieces narrower than a 40 µm channel are now removed.

Constraints
-----------

The first placed design failed the flow's constraint check, because the reset
ports had a maximum delay but no input delay. Each reset port now has an input
delay of zero on its own clock, and its bound still governs the path. The
scan-in ports had been given their shift budget of 10 ns in the functional
mode as well, which is longer than the core period, so every chain head
missed setup by 3.7 ns. The scan ports now take the budget of the functional
ports on their clock in that mode.

Root clock gates
----------------

The placer first put the three root gates 800 µm up the east side of the
core, far from their clock pins at the foot of the spine, so every tree would
have started with a long trunk back to the south edge. The floorplan now
places each ``sg13g2_slgcp_1`` in the south strip right above its clock pin
and fixes it there. The setup slack of clk_core after placement moved from
0.76 to 0.52 ns with this change, and the
buffers and inverters fell from 26,204 to 24,358.

Results
-------

.. list-table:: Placement, slow corner, ideal clocks
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - clk_core
     - clk_tdc
     - clk_fab
   * - Worst setup slack (ns)
     - 0.52
     - 2.21
     - 6.38
   * - Worst hold slack (ns)
     - -0.58
     - -0.56
     - 0.27

Total negative setup slack is zero. The hold misses are all at SRAM data and
address inputs, which ask for about 1 ns of hold at the slow corner. They are
left to the repair after the clock tree, where the macro clock pins get their
real latency.

.. code-block:: text

   max_delay/setup group clk_core
   u_engine.u_window_stage.group_product[311]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.10    7.58    0.52 (MET)
   min_delay/hold group clk_core
   u_engine.u_count_2.u_sram/A_DIN[51] (RM_IHPSG13_1P_512x64_c2_bm_bist)    0.97    0.39   -0.58 (VIOLATED)

.. list-table:: Size
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Standard cells after placement
     - 66,257
   * - of which buffers and inverters
     - 24,358
   * - of which tie cells
     - 1,650
   * - Scan flops in 8 chains
     - 11,006
   * - Utilization at the floorplan
     - 52.16%
   * - Utilization after placement
     - 57%

The floorplan check passed at both stages (utilization, outline, keep-out,
pins, macro rows and orientations, channels, the eight chains and the scan
enable tree). The early sign-off run passed its lock, constraint, exception
and constraint-completeness checks. Routing, the clock tree and static IR drop
were not run.

Equivalence
-----------

The first equivalence runs of the placed netlist against the RTL ended
without a proof after six to nine minutes. The checker could not pair the
registers of ``mtc_window_stage``, where a signed size cast can index below
the start of an array (lines 221 and 226 of that module). The reference then
holds an unknown value there, synthesis chose one, and with unknowns of the
reference held to all values no netlist can match. The job now lets such an
unknown take any value, and the reference names array bits as synthesis
does. The check then proved the placed netlist equal in 13 s. A copy of the
netlist with one NAND gate changed to a NOR gate was reported as not
equivalent (exit 1) in 4.5 minutes.

The out-of-range index is left to the RTL's owner, since a read past an
array's end is also an unknown in simulation.
