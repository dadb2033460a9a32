140 MHz grade: first synthesis
==============================

The grade's copy of the sources (release 1.1 with ``grade140/rtl.patch`` and
``grade140/constraints.patch``) was synthesized at 7.142 ns with the same
script, libraries and register policy as release 1.1 (``make
grade140-synth``, slow corner, LANES = 8).

The first run missed the estimate by 0.18 ns on the FIFO read
(``u_fifo_hi`` ``B_DOUT`` to ``u_read_side.data[40]``, -0.36 ns at the
register): the multicycle path named its capture flops with a regular
expression that synthesis matched against no register, so it dropped both
lines of the exception with a warning. With the flops named by the pattern
``u_tag_fifo.u_read_side.data[*]*``, which synthesis, the router and sign-off
all match to the 41 read data flops, the estimate meets the clock and the
latest path is a count read, which the clock offset of the layout is there
to pay for.

.. list-table:: Synthesis, slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 at 8.695 ns
     - Grade at 7.142 ns
   * - Cells
     - 62,580
     - 62,749
   * - Registers
     - 12,557
     - 12,558 (``read_late``)
   * - Area (µm², macros included)
     - 2,158,036
     - 2,157,774
   * - Estimate against the clock
     - met by 0.02 ns
     - met by 0.01 ns
   * - Latest path
     - scheduler weight to a pending weight
     - ``u_count_3`` ``A_DOUT[0]`` to ``g_stage[3].u_stage.capture[0]``

Synthesis of the grade takes 15 s on 8 threads. The cells by unit of the
synthesized and the routed netlist are in ``runs/grade140-closure.rst``.
