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
  (``sg13g2_buf_8`` or ``sg13g2_buf_4``) while the spread does not grow, and
  their nets are routed again.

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
