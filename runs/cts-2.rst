Clock tree with a skew bound
============================

The first clock tree (cts-1) met the insertion limit but spread clk_core over
1.02 ns and clk_tdc over 0.92 ns, against the specification's 0.6 ns. The
earliest sinks were the macro clock pins. The tree builder spends skew on
timing unless it is bounded, and the SRAM read paths are the slowest in the
block (read data 6.4 to 6.6 ns after the clock), so it clocked the macros early
to help them. That direction also helps SRAM input hold, so it is kept, but
within a bound.

The clock tree stage now passes a skew bound of 0.45 ns to the tree builder
and lets it spend that much as useful skew. The remaining 0.15 ns is left for
routing and the fast corner. Trunk buffers may stand up to 1,000 µm apart on
Metal5, and the global route keeps trunk nets on Metal4 and Metal5. The stage
also loads the slow and the fast corner, so that hold is repaired at both with
the 0.1 ns margin.

Skew and insertion delay are now measured by ``make clock-report``, which
walks each tree from its port through buffers and the root gate to every
register and macro clock pin and reports the spread of the rising arrivals at
each corner. It fails when a figure is over its limit, when a load of the tree
is not a clock pin, or when a sink has no arrival. ``make test-clock-report``
clocks ``u_count_0`` straight from the port and checks that the report fails:

.. code-block:: text

   clock_report: clk_core slow insertion 0.053 to 1.703 ns, skew 1.650 ns
   FAIL: clk_core slow: skew 1.650 ns within 0.6 ns

Results
-------

The cts-1 figures come from the layout tool's latency report at the slow
corner. The others are from the clock report in OpenROAD, at placement
estimates for the clock tree stage and on extracted wires for the routed
layout of route-1.

.. list-table:: Skew / longest insertion delay (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - clk_core
     - clk_tdc
     - clk_fab
   * - cts-1, slow
     - 1.02 / 2.41
     - 0.92 / 2.02
     - 0.19 / 1.39
   * - cts-2 on the place-2 placement, slow
     - 0.50 / 2.57
     - 0.38 / 2.12
     - 0.17 / 1.95
   * - cts-2 on the place-2 placement, fast
     - 0.30 / 1.35
     - 0.20 / 1.16
     - 0.23 / 1.11
   * - route-1 clock tree stage, slow
     - 0.59 / 2.64
     - 0.39 / 2.11
     - 0.18 / 1.99
   * - route-1 clock tree stage, fast
     - 0.50 / 1.49
     - 0.19 / 1.16
     - 0.27 / 1.13
   * - route-1 routed, slow
     - 0.49 / 1.69
     - 0.37 / 1.33
     - 0.24 / 1.41
   * - route-1 routed, fast
     - 0.20 / 0.73
     - 0.16 / 0.57
     - 0.09 / 0.61

On the routed layout the SRAM clock pins are still the earliest sinks of
clk_core and clk_tdc (``u_fifo_lo`` port B and port A), and the latest are
flops of the domain links. Routed insertion delay is about 0.9 ns below the
estimate, because the estimate prices clock wire at the platform's mean
resistance and the trunks route on Metal4 and Metal5.

Open points
-----------

- The layout tool's own latency report on the cts-2 database read
  ``u_count_0`` port A at 0.75 ns, where OpenROAD's timer reads 2.07 ns on the
  same layout. The cause was not found. The figures above are OpenROAD's, and
  sign-off's clock check reads the routed layout on its own.
- At the clock tree stage on the route-1 placement, clk_core came within
  0.014 ns of the limit by the placement estimate. The routed figure is what
  counts, but the margin is small if a later tree runs without the trunk
  layers.
