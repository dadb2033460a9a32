140 MHz grade: route
====================

Each run of the grade's flow routes the whole block in about three minutes
on 8 threads (``make grade140-final``); the records here are of run 8, the
layout that was signed off. Global routing ended with 6 tracks of overflow
on 5 gcell edges and no edge short of tracks, and detailed routing with no
marker and no wiring fault. The router's last stage (``route_eco``) evens
out the count offsets on its own extraction (``runs/grade140-clock-tree.rst``),
routes the four changed nets again, and repairs timing on the routed wires
with its aim at sign-off (factor 1.01, ``runs/grade140-placement.rst``), which
ended with no setup miss and 0.06 ns of hold slack on its own figures.

.. list-table:: Routed layout
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Grade, run 8
   * - Design area (µm², macros included)
     - 2,478,618 (59%)
     - 2,493,202 (59%)
   * - Worst setup slack, router (ns)
     - 0.25 at 8.695 ns
     - 0.06 at 7.142 ns
   * - Worst hold slack, router (ns)
     - 0.07
     - 0.06

Run 8 on sign-off's parasitics (``make timing-report``, 6 sessions, every
figure at or above its bound):

.. list-table:: Worst slack, ``func`` (ns)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - Slow
     - Typical
     - Fast
   * - Setup ``clk_core``
     - 0.174
     - 1.690
     - 2.150
   * - Hold ``clk_core``
     - 0.375
     - 0.212
     - 0.124
   * - Recovery ``clk_core``
     - 3.873
     - 5.064
     - 5.722
   * - Removal ``clk_core``
     - 0.846
     - 0.495
     - 0.301
   * - High pulse ``clk_core`` (bound 3.214)
     - 3.311
     - 3.410
     - 3.460

The worst setup path is a window read (``u_window_0`` to
``u_window_stage.capture[4]``), the worst count read has 0.196 ns and the
two-cycle FIFO read 3.771 ns. The sign-off figures of every mode, corner and
check are in ``runs/grade140-closure.rst``.
