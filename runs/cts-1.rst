First clock tree
================

The clock tree stage ran once on the placement of ``place-1``, with the
library's buffers up to ``sg13g2_buf_16``, clusters of at most eight sinks
(the fanout limit of the library) and clock wires estimated on Metal5. The
constraints were then read again so that the port budgets count from the
mean clock arrival, and setup and hold were repaired with a hold margin of
0.1 ns.

.. list-table:: Clock tree, slow corner, estimated wires
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - clk_core
     - clk_tdc
     - clk_fab
   * - Worst setup slack (ns)
     - 0.77
     - 1.71
     - 5.84
   * - Worst hold slack (ns)
     - 0.10
     - 0.10
     - 0.11
   * - Latency, shortest to longest sink (ns)
     - 1.39 to 2.41
     - 1.10 to 2.02
     - 1.20 to 1.39

The latencies of clk_core and clk_tdc spread over 1.02 and 0.92 ns, against
the specification's 0.6 ns, because the tree reaches the macros' clock pins
(the count macros and ``u_fifo_hi``) well before the latest flops. The longest insertion, 2.41 ns, is inside the 2.7 ns limit.
Skew was read from the tree tool's latency report, which takes macro pins and
the root gate's clock pin as sinks. A measurement over the registers alone and
the fast corner were not run. This stage is not yet
part of the continuous integration flow, and the tree settings are a first
cut.

Once the port budgets follow the tree, the constraint check also lists the
AHB-Lite inputs that the slave ignores (``ahb_hburst``, ``ahb_hprot``,
``ahb_hmastlock`` and ``ahb_htrans[0]``) as unconstrained endpoints. They
drive nothing, and OpenROAD's own check of the same layout and constraints
was clean. The flow's check now passes over input ports that drive nothing
and still fails on every other finding.
