140 MHz grade: clock tree
=========================

The grade's ``clk_core`` tree must clock the four count macros early and
their 256 read data capture flops late, with every other sink between them,
so that the count reads meet 7.142 ns without a second cycle (review G1 and
G2). Its bounds at the slow corner, read by ``make grade140-clock-report`` on
sign-off's parasitics, are a credit of 0.30 ns on each count read, a nominal
spread of 0.47 ns over the domain, and a latest insertion of 2.3 ns (G3).
The static pulse check (``make timing-report``, ``pulse`` section) ran on
every routed run.

The structure that closed (``flow/count_offset.tcl`` and
``flow/count_offset_eco.tcl``):

* The tree builder balances the domain to 0.2 ns without useful skew, from
  the cells that it picks itself, mostly inverters whose rise and fall
  mismatch cancels in pairs. Its few ``sg13g2_buf_4`` become
  ``sg13g2_buf_8``.
* Each count macro gets a branch buffer (``sg13g2_buf_16``) beside its clock
  pin, which drives the pin and, behind two ``sg13g2_buf_16`` stages and
  eight ``sg13g2_buf_8`` leaves, the macro's 64 capture flops. The branches
  split at that buffer, so pessimism removal covers all but the last wire.
* A tap buffer beside the driver of a nearby uninverted tree net feeds each
  branch buffer. Of the nets within 500 µm, the one kept leaves the least
  spread over the domain, counting what its load adds to the net's other
  sinks. The whole ``clk_core`` tree is then kept from the repairs.
* On the routed wires, the tap buffers of early branches are made smaller
  (``sg13g2_buf_8``, ``sg13g2_buf_4`` or ``sg13g2_buf_2``) where the
  router's timer sees the spread narrow by 1 ps or more, and their nets are
  routed again (since run 9; up to run 8 also where it stayed the same).

.. list-table:: Runs, slow corner, sign-off's parasitics
   :header-rows: 1
   :widths: 8 36 14 14 14 14

   * - Run
     - Tree
     - Credit (ns)
     - Nominal spread (ns)
     - Insertion (ns)
     - Narrowest high pulse (ns)
   * - 1
     - release 1.1's buffers (``buf_4/8/16``), branch moved up its own
       branch
     - setup 0.199
     - not measured
     - 2.274
     - 3.167 (fails 3.214)
   * - 3
     - builder's cells, taps on uninverted nets
     - 0.361 to 0.368
     - 0.427
     - 2.072
     - 3.348
   * - 5
     - run 3 with the reset trees and the router's aim at 1.01
     - 0.364 to 0.368
     - 0.504 (fails)
     - 2.166
     - 3.278
   * - 6
     - taps judged by the spread they leave, tree kept
     - 0.361 to 0.368
     - 0.480 (fails)
     - 2.207
     - not run
   * - 7
     - smaller taps chosen on estimated wires
     - 0.363 to 0.369
     - 0.479 (fails)
     - 2.201
     - not run
   * - 8
     - taps made smaller on the routed wires
     - 0.364 to 0.370
     - 0.461
     - 2.201
     - 3.311
   * - 9a
     - run 8 with the scan enable tree built at placement
     - not measured
     - 0.778 (fails)
     - 2.716 (fails)
     - not run
   * - 9b
     - the scan enable tree built after the clock trees
     - not measured
     - 0.471 (fails)
     - 2.225
     - 3.296
   * - 9
     - taps made smaller only where the spread narrows
     - 0.364 to 0.368
     - 0.469
     - 2.213
     - 3.334
   * - 10a
     - run 9 with the reset tree nets kept and scan enable leaves of eight
     - 0.363 to 0.372
     - 0.477 (fails)
     - 2.228
     - not run
   * - 10b
     - run 10a with ``sg13g2_buf_16`` capture leaves
     - 0.385 to 0.388
     - 0.492 (fails)
     - 2.243
     - not run
   * - 10
     - run 10a with taps reached up to 600 µm from the macro
     - 0.364 to 0.373
     - 0.447
     - 2.199
     - 3.334

Run 1 lost the pulse on ``sg13g2_buf_4`` stages, each of which took up to
0.056 ns off the high pulse at the slow corner (against about 0.02 ns for a
``sg13g2_buf_16``). Built from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone
(run 2, placed only), the tree came out about 0.1 ns later; with the
builder's timing off, later again. The builder's own cells gave the
earliest tree.

In run 5 the tree's upper levels hold ``sg13g2_inv_1`` cells, and a tap on
such a net slowed its 501 other sinks by up to 0.28 ns, past the capture
flops. Judging each tap by the spread it leaves fixed the order (0 other sinks
outside the macros and capture flops in run 6), but the estimated wires do not
tell the four branches apart within about 0.05 ns, so the macros ended
0.077 ns apart and the spread at 0.480 ns. Run 8 evens them out on the
router's extraction: ``u_count_0`` and ``u_count_2`` got ``sg13g2_buf_4``
taps, their macros moved from 1.619 and 1.618 ns to 1.691 and 1.693 ns, and
the spread fell to 0.461 ns.

.. list-table:: Run 8, each count macro, slow corner, nominal
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Macro
     - Clock pin (ns)
     - Capture flops (ns)
     - Offset (ns)
     - Credit, derated (ns)
   * - ``u_count_0``
     - 1.691
     - 2.074 to 2.083
     - 0.383 to 0.391
     - 0.364
   * - ``u_count_1``
     - 1.695
     - 2.082 to 2.097
     - 0.387 to 0.401
     - 0.367
   * - ``u_count_2``
     - 1.693
     - 2.083 to 2.093
     - 0.390 to 0.399
     - 0.370
   * - ``u_count_3``
     - 1.651
     - 2.037 to 2.048
     - 0.386 to 0.398
     - 0.367

In run 8, 269 of the 10,461 other sinks arrive before the earliest macro clock
pin (the earliest at 1.635 ns, 0.016 ns before ``u_count_3``), so the macros
are not strictly the earliest sinks. The bounds hold: derated skew 0.484 ns
within 0.6 ns at the slow corner, 0.308 ns at typical, 0.222 ns at fast.

Run 9
-----

Run 9 changes two things after run 8. The scan enable tree is built by hand
(``flow/scan_enable_tree.tcl``), after the clock trees: built at placement
(run 9a) it moved the flops so little that placement timing did not change,
but the tree builder then gave a ``clk_core`` tree about 0.15 ns later and
0.1 ns wider (other sinks 1.917 to 2.146 ns against 1.794 to 1.924 ns on
estimated wires), no uninverted tree net within reach brought the capture
flops into their window, and the spread on sign-off's parasitics came to
0.778 ns. Built after the trees (run 9b), it leaves the trees, the count
offsets and every tap as in run 8. In run 9b the routed step made three
taps smaller, each a change that the router's timer saw as leaving the
spread as it was (0.524 ns on its own timer before and after), and sign-off
read the delayed ``u_count_0`` branch as the latest: spread 0.471 ns
against 0.47. The router's timer and sign-off order the four branches
differently by up to about 0.02 ns, so a branch delayed up to the latest one
on the router's timer may be the latest at sign-off. Since run 9 a tap is
made smaller only where the router's timer sees the spread narrow by 1 ps or
more; in run 9 no tap changed, since no macro was the earliest sink there.

.. list-table:: Run 9, each count macro, slow corner, nominal
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Macro
     - Clock pin (ns)
     - Capture flops (ns)
     - Offset (ns)
     - Credit, derated (ns)
   * - ``u_count_0``
     - 1.646
     - 2.033 to 2.043
     - 0.387 to 0.397
     - 0.367
   * - ``u_count_1``
     - 1.705
     - 2.093 to 2.108
     - 0.388 to 0.403
     - 0.368
   * - ``u_count_2``
     - 1.639
     - 2.024 to 2.034
     - 0.385 to 0.395
     - 0.366
   * - ``u_count_3``
     - 1.648
     - 2.031 to 2.041
     - 0.383 to 0.393
     - 0.364

In run 9 none of the 10,461 other sinks arrives outside 1.639 to 2.108 ns,
the earliest macro clock pin and the latest capture flop, so the macros are
the earliest sinks and the capture flops the latest. The spread of 0.469 ns
is 1 ps inside its bound; ``u_count_1``'s branch, fed from a later net than
the other three, sets it. Derated skew 0.492 ns at the slow corner, 0.307 ns
at typical, 0.210 ns at fast; latest insertion 2.213, 1.408 and 0.951 ns.

Run 10
------

Run 10 keeps the nets of the core reset trees from the repairs as well as
their cells (``flow/reset_trees.tcl``), and builds the scan enable leaves
for eight pins, the repairs' fanout limit, in place of 16. With both (run
10a) the trees and taps were those of run 9, and ``u_count_1``'s branch set
the spread again: its macro clock pin arrived at 1.716 ns against 1.645 to
1.656 ns for the other three, and the spread came to 0.477 ns. Its tap fed
from a net driven by a ``sg13g2_inv_4``, the only uninverted net within
500 µm that did not put its capture flops far past the window; the
``sg13g2_inv_16`` net that feeds ``u_count_3`` lies 509 µm away. Larger
capture leaves (run 10b) lengthened every offset by about 0.02 ns, the
wrong way, and were dropped. With the reach at 600 µm (run 10),
``u_count_1`` taps the ``sg13g2_inv_16`` net, and on sign-off's parasitics
its macro arrives at 1.691 ns, 0.04 ns after the earliest.

.. list-table:: Run 10, each count macro, slow corner, nominal
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Macro
     - Clock pin (ns)
     - Capture flops (ns)
     - Offset (ns)
     - Credit, derated (ns)
   * - ``u_count_0``
     - 1.651
     - 2.043 to 2.052
     - 0.393 to 0.402
     - 0.373
   * - ``u_count_1``
     - 1.691
     - 2.081 to 2.095
     - 0.390 to 0.404
     - 0.371
   * - ``u_count_2``
     - 1.650
     - 2.034 to 2.044
     - 0.383 to 0.394
     - 0.364
   * - ``u_count_3``
     - 1.678
     - 2.064 to 2.074
     - 0.386 to 0.396
     - 0.367

In run 10, 10 of the 10,461 other sinks arrive before the earliest macro
clock pin, by up to 2 ps (the earliest at 1.648 ns); the latest capture flop
is the latest sink. Nominal spread 0.447 ns, derated skew 0.469 ns and latest
insertion 2.199 ns at the slow corner; at typical 0.271, 0.284 and 1.408 ns,
at fast 0.190, 0.200 and 0.959 ns. ``clk_tdc`` skew 0.060, 0.035 and 0.041 ns,
``clk_fab`` 0.009, 0.047 and 0.064 ns (slow, typical, fast), insertion at
most 1.676 and 1.402 ns.
