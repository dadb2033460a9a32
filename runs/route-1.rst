First route to GDS
==================

The flow ran from the clock tree of cts-2 through global route, antenna
repair, detailed route, the routed repair, fill and final extraction, and the
GDS was merged in KLayout. Every stage ran with 8 threads.

Power grid blocked vertical routing
-----------------------------------

The first global route, on the place-2 placement, ended with 58,466 tracks of
overflow, almost all of them vertical and on Metal2 and Metal4:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          201106        117117           58.24%             0 / 15 / 25815
   Metal4          585159        157320           26.89%             0 / 10 / 30714
   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 124% near (1972.8, 633.6) um.

Metal4 was only 27% used, so the overflow was not demand. In the congestion
report 9,626 of the 10,124 vertical entries had a capacity of 0, and they lay
on horizontal lines across the whole die at y = 308.6, 342.6, 369.1, 403.1,
429.6 µm and so on, which are the centre lines of the Metal5 straps (two nets,
16 rows apart). Each strap lies along a Metal1 rail of its own net, and the
grid joined Metal1 to Metal5. pdngen then placed one via array under the full
length of every strap, with landing metal on Metal2 to Metal4, which closed
those layers to vertical wires every 30 µm.

Two other grids were tried first and failed in pdngen: without the Metal1 to
Metal5 connection, and with the straps moved to the middle of a row. Both
stopped with PDN-0179 on rail pieces beside the macros, east of the count and
window macros and between ``u_fifo_hi`` and the keep-out, which then had no
way up. The grid now keeps the aligned straps and the connection, but with at
most four cuts a via (``-max_columns 4``). Both supply nets passed
check_power_grid. The stages from the power grid on were run again.

.. list-table:: Global route before and after the grid change
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Via arrays along the straps
     - Four cuts a via
   * - Overflow (tracks)
     - 58,466
     - 76
   * - Wire length (m)
     - 7.42
     - 6.11

Global route
------------

The remaining 76 tracks lay at the west ends of ``u_window_0`` and
``u_count_0`` and exceeded only the reserve taken off Metal2 (0.65). Real
tracks were free there. With 0.4 on Metal2 and Metal3 and 0.15 on Metal4 and
Metal5, the router reports 14 gcell edges over the reserve by 15 tracks, all at
the gcells that the macro corners cut, and none over the real tracks. The
stage runs the global route without accepting congestion, so real overflow
stops it. Trunk nets are kept on Metal4 and Metal5.

The picture of the routed layout (``runs/layout.png``, made by ``make
layout-image`` with ``flow/picture.tcl``) shows the band structure. Metal5
fills the three logic bands, and vertical wires cross the macro rows only in
the west channel, the spine and the east column.

Antenna repair, detailed route and the routed repair
----------------------------------------------------

Antenna repair after global route found 22 violations and placed 22 diodes,
after which the technology LEF's rules found none. Detailed routing ended in
10 s with no marker and no wiring fault:

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:00:41, elapsed time = 00:00:08, memory = 1161.27 (MB)
   detailed_route: 0 markers and 0 wiring faults left
   [INFO ANT-0002] Found 0 net violations.

The routed repair added 62 hold buffers, and 206 buffers for long wires and
slew, then rerouted. The layout tool's extraction reaches its timer only
through a SPEF, so the routed stages write the SPEF and read it back. The
first final report before that change timed unannotated wires and is not
used.

Results
-------

Timing from the layout tool, with sign-off's factors on, on extracted wires.

.. list-table:: route-1, extracted wires
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - clk_core
     - clk_tdc
     - clk_fab
   * - Setup slack, slow (ns)
     - 0.23
     - 1.98
     - 4.55
   * - Hold slack, slow (ns)
     - 0.23
     - 0.33
     - 0.32
   * - Hold slack, fast (ns)
     - 0.07
     - 0.08
     - 0.10

Total negative slack is zero. The layout has 77,941 instances besides the
129,501 fill cells (the eight macros and 34 diodes among them), 4.57 m of
routed signal wire and 600,688 vias, and 59% utilization. The stages from the power grid to the final database took
under nine minutes.

Sign-off
--------

The full sign-off run took 27 minutes with 8 cores, without the kit's extra
DRC rules (``[decks] extra_rules = false``, as a release run of a block over
10,000 cells also leaves them out) and without density rules. It ended in
SIGNOFF FAIL, with 25 checks passed. Setup slack was 1.337 ns and hold slack
0.117 ns over both modes and corners. DRC, LVS, routing, antennas, the grid
check, the clock checks and the bench on RTL passed.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 338 s
           fail port_buffers: 24 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[1], ...
   FAIL  gatesim      23 of 24 items passed, 1208 s
           fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL: registers: bus outputs
           changed 13.5 ns after the rising clk_fab edge at 26707.0 ns
   FAIL  rtl          5 of 6 items passed, 1290 s
           fail registers: 3356 of 10721 registers' next states differ from the RTL
   FAIL  ir           0 of 2 items passed, 1338 s
           fail drop/VDD: 3.8356 % (at most 3), 46 mV at u_engine.u_count_bank.g_stage[1]... (2217.17, 914.268)
           fail drop/VSS: 3.0991 % (at most 3), 37.2 mV at u_engine.u_scheduler.g_level[6]... (19.736, 343.677)
   SIGNOFF FAIL badile_mtc (not signed off): 25 passed; failed: gatesim, rtl, ir, electrical

The port misses come from the placement stage, which never buffered the ports.
Under its sign-off aim the layout tool leaves out ports that have a delay and
a driver. The static drop came from the grid change above. In the voltage map,
cells on the same 20 µm of a row read either 0.3 mV or up to 46 mV. The bad
ones sit on the rails under the Metal5 straps, such as the VDD rail at
y = 913.4 µm. A strap blocks its rail's stacks to TopMetal1, and with four
cuts a via that rail joined its strap at one point per row piece, so its
current ran along the rail from the middle of the die. Both are mended in
route-2. The other two misses do not come from the layout. The register names
of the level state are already flat in the synthesized netlist
(``g_level[k].newest[N]`` for ``newest[c][b]``), and the output, clock, reset
and macro input comparisons of the same check pass. The gate-level miss is
open, see route-2.
