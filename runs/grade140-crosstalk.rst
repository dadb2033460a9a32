140 MHz grade: crosstalk flags of the router
=============================================

The grade keeps the nets of the core reset trees (``flow/reset_trees.tcl``)
and of the scan enable tree (``flow/scan_enable_tree.tcl``) from the repairs,
together with the 1,972 cells and 1,973 nets of the ``clk_core`` tree that
the count offsets fix. The router's repair also looks for nets that switching
neighbours could flip or throw late, and buffers them where it may. This
record reads run 10's logs and its final database for those flags, and
measures the coupling of every kept, clock, reset, scan enable and macro
input net on the router's final extraction (``make
lowpower-crosstalk-reading``, output in ``build/lp-measure/crosstalk/``).
Sign-off has no crosstalk check.

Flags in the logs
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Flag
   * - place
     - 32 nets ahead of set or reset pins or into blocks
   * - clock tree
     - 1 net ahead of reset pins that the step could not cure, ``_009710_``,
       estimated to move by 0.73 of the supply
   * - global route
     - 7 nets ahead of set or reset pins or into blocks
   * - route_eco (end)
     - 6 nets whose coupling could move their timing further than sign-off
       lets pass, such as ``net37409``

Release 1.0's flow found 42 such nets at placement and 21 at global route,
and the grade's run 8 found 19 at global route.

The 7 nets of the global route are only counted, and neither the log nor the
database names them. The comparison of the databases before and after that
step shows 306 new buffers (257 ``fanout``, 48 ``load_slew``, 1 ``max_cap``)
and no cell with a name of its own for a noise cure, so the 7 cannot be told
apart from the design-rule repair. No warning of an uncured net follows at
that step, whereas the clock tree step names the one net that it could not
cure. This
suggests that the 7 were buffered and that no kept net was among them, but
it was not shown.

``_009710_`` is a kept net. It is the root net of the FIFO band's reset tree,
from ``fifo_reset_root`` to the next ``sg13g2_buf_16`` level. The clock tree
step's repair could not buffer it, and nothing later touched it. No scan
enable net and no clock net is named in any of the grade's logs.

``net37409`` runs from a ``max_length`` buffer to a ``rebuffer`` cell on a
data path, and is none of the kept kinds.

Coupling on the final extraction
--------------------------------

Coupling ratio is the net's coupling capacitance over its total capacitance
in ``final.spef`` of run 10 (the router's full extraction, 1,155,813 coupling
capacitors).

==================  =====  =====  ==========  =========  ========
Class               Nets   Kept   Mean ratio  Max ratio  Over 30%
==================  =====  =====  ==========  =========  ========
clock               2,338  1,973  27.7%       69.8%      941
core reset tree     162    162    37.3%       68.9%      119
scan enable tree    2,342  2,342  39.2%       74.9%      1,852
reset pins (other)  2,021  0      39.0%       79.6%      1,564
macro inputs        3,614  0      37.6%       82.9%      2,411
==================  =====  =====  ==========  =========  ========

=============================  ========  ==========  ===========  =====  ========================
Net                            Class     Total (fF)  Coupl. (fF)  Ratio  Largest single (fF)
=============================  ========  ==========  ===========  =====  ========================
``_009710_``                   reset     137.49      41.69        30.3%  5.54 (``fifo_reset_0``)
``count_reset_028892``         reset     37.82       26.07        68.9%  3.79
``engine_reset_128861``        reset     57.08       35.52        62.2%  4.11
``scan_enable_029766``         scan en.  92.17       69.07        74.9%  5.93
``scan_enable_030734``         scan en.  212.24      158.04       74.5%  6.08
``clknet_10_0_0_clk_core``     clock     10.66       7.45         69.8%  3.77
``clknet_10_214__f__000576_``  clock     107.68      72.10        67.0%  4.84 (a scan enable net)
``net37409``                   data      35.32       25.17        71.3%  4.11
=============================  ========  ==========  ===========  =====  ========================

The flagged reset root has a lower coupling ratio than most kept nets, and
its largest neighbour is another net of the same reset tree, which switches
with it. Its flag comes from its length and its single ``sg13g2_buf_16``
driver, which the router reads as a move of 0.73 of the supply. The
reset trees and the scan enable tree are static in function mode (the
release is synchronous to ``clk_core``, and ``scan_en`` is 0), so a flip on
them matters only at the release edge and in shift.

Not run
-------

- The names of the 7 nets flagged at global route: the router reports them
  by count only, and a rerun of that step with the kept nets released was
  not made.
- A noise analysis with timing windows and driver strength. The ratios above
  are plain capacitance shares from the router's extraction, not sign-off's
  parasitics, and say how much of each net's load switches with neighbours,
  not how far its voltage moves.
