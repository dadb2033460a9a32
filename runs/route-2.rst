Port buffers and a grid without core Metal5 straps
=================================================

Two misses of the route-1 sign-off were mended in the layout scripts, and the
flow ran again from the power grid to GDS.

Port buffers
------------

The placement stage now calls ``buffer_ports`` ahead of its repair. Under the
sign-off aim the layout tool skips ports that have a delay and a driver
(RSZ-9991, 109 ports), so a hook asks it to keep a buffer at every port. The
stage inserted 117 input and 46 output buffers. Only ``scan_en``, whose tree
starts at the port, and ``scan_mode`` still meet logic. Both are held constant
in both modes. A first layout with this change alone met timing (clk_core
setup slack 0.12 ns, hold 0.05 ns at the fast corner) and was not signed off.

Power grid
----------

The core grid has no Metal5 straps any more. Over the rows they only did harm.
A strap over a rail blocks the rail's via stacks to TopMetal1, and a strap
joined to its rail along the whole length closes Metal2 to Metal4 to vertical
wires. The rails now reach TopMetal1 by a via stack at every crossing of a
TopMetal1 strap of their net (every 37.8 µm). The macros keep their own grid
of Metal5 straps over their Metal4 supply pins. pdngen closed every channel
beside the macros, and both nets passed check_power_grid. The plan's grid
names Metal5 straps across the rows as well, so the plan needs the same
change.

.. list-table:: route-1 and route-2 layouts
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - route-1
     - route-2
   * - Global route, edges over the reserve / tracks
     - 14 / 15
     - 20 / 25 (14 / 14 after repair)
   * - Global route wire length (m)
     - 6.07
     - 6.05
   * - Antenna violations after global route / diodes
     - 22 / 22
     - 0 / 0
   * - Router markers after detailed route
     - 0
     - 0
   * - Routed signal wire (m) / vias
     - 4.57 / 600,688
     - 4.57 / 600,572
   * - Instances besides fill / fill cells
     - 77,941 / 129,501
     - 78,021 / 129,259
   * - Setup slack slow, core / tdc / fab (ns)
     - 0.23 / 1.98 / 4.55
     - 0.21 / 2.03 / 3.77
   * - Hold slack fast, core / tdc / fab (ns)
     - 0.07 / 0.08 / 0.10
     - 0.08 / 0.10 / 0.07
   * - Clock skew slow, core / tdc / fab (ns)
     - 0.49 / 0.37 / 0.24
     - 0.50 / 0.34 / 0.22
   * - Longest insertion slow, core / tdc / fab (ns)
     - 1.69 / 1.33 / 1.41
     - 1.68 / 1.35 / 1.41

Timing is the layout tool's on extracted wires with sign-off's factors on.
Clock figures are from ``make clock-report``. At the fast corner the skews
are 0.21, 0.15 and 0.09 ns and the longest insertion 0.72 ns. The stages from
the power grid to the final database took under two minutes, and the GDS
merge 25 s.
