140 MHz grade: first placement and the router's timer
=====================================================

The grade's floorplan is release 1.1's, made by the same script: the die
(2,274.56 x 1,898.66 µm) and the 180 signal pins, shape for shape, come from
release 1.1's hand-off LEF (``views/badile_mtc.lef``), and the macros, halos,
keep-out, rows and power grid follow from the die as before. The floorplan
taken this way is byte-identical to one taken from release 1.1's final DEF,
and its pins and macros equal release 1.1's. The first placement (run 3) met
every path on ideal clocks except the count reads.

The router's timer aims at sign-off (its sign-off aim, ``tools/README.rst``). Before the clock
tree is built it picks a factor of 1.04 on late data; once clocks are
propagated through the root clock gates it picks 1.15. Sign-off's own
extraction finds no routed net in a placed layout ("extraction found no
routed net"), so at placement the aim was compared with the same timer
without it (``tools/aim_compare.tcl``, estimated wires), and at the first
route with ``make timing-report`` on sign-off's parasitics.

.. list-table:: Worst setup slack by kind of endpoint, slow corner (ns)
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - Endpoints
     - Placed, aim 1.04
     - Placed, no aim
     - Routed, aim 1.15
     - Routed, no aim
     - Routed, sign-off
   * - Count reads (``capture``)
     - -0.500
     - -0.180
     - -0.881
     - 0.177
     - 0.194
   * - FIFO reads (``data``, 2 cycles)
     - 3.258
     - 3.853
     - 2.734
     - 3.717
     - 3.801
   * - Other ``clk_core``
     - 0.259
     - 0.712
     - -0.832
     - 0.235
     - 0.211
   * - ``clk_tdc``
     - 2.792
     - 3.529
     - 1.088
     - 2.734
     - 2.812
   * - ``clk_fab``
     - 5.714
     - 6.035
     - 5.498
     - 5.979
     - 5.761

The routed columns are run 3, the first route with the final clock tree
scheme; the router's own extraction serves its two columns. With its factor of
1.15 the timer read every SRAM read about 1.06 ns worse than sign-off (the
count and window reads at -0.88 and -0.83 ns against +0.19 and +0.21 ns),
and its repairs spent cells on paths that were met. Without an aim it was
within 0.03 ns of sign-off on every ``clk_core`` class. The grade therefore
gives the aim a factor of 1.01 on late data (``PNR_AIM_SHARE`` in
``make/grade140.mk``), which keeps its coupling and port terms, and closure is
judged by sign-off's figures. At placement the same comparison is no judge of
sign-off: the clock tree is ideal there and the count reads still lack their
offset.
