First synthesis of the full RTL
===============================

The first synthesis that read every module of the RTL gave the cell count and
area below at the slow corner, with the register policy that keeps source
names and the technology LEF for wire estimates. The standard-cell area
replaces the estimate of 0.90 mm² in the outline derivation, and the
floorplan stage sizes the core from it.

The committed top did not yet elaborate against ``mtc_domain_clock`` (it still
named a ``run_always`` port) and left ``scan_mode`` of ``mtc_ahb_slave``
unconnected. The run therefore used a local copy of the top with the three
domain clock instances given the module's ``ALWAYS_RUNNING`` parameter and
``scan_mode`` connected. Every other file was the working tree's. The figures
will move once the integrated top lands and the submodules settle.

.. list-table:: Synthesis, slow corner, LANES = 8
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells
     - 55,651
   * - Registers
     - 11,048
   * - Standard-cell area (µm²)
     - 941,694
   * - Macro area (µm²)
     - 1,088,071
   * - Core at 52% (µm)
     - 2,186.4 x 1,822.0

Lane count
----------

The lane count was then synthesized and placed at each end of its accepted
range, on the same RTL. Placement adds the scan swap, tie cells for the
unreset flops and the repair buffers.

.. list-table:: Cells by lane count
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - LANES
     - Cells after synthesis
     - Cells after placement
     - Standard-cell area after synthesis (µm²)
     - clk_core slack after placement (ns)
   * - 4
     - 53,283
     - 63,339
     - 918,785
     - 0.52
   * - 8
     - 55,651
     - 66,257
     - 941,694
     - 0.52
   * - 16
     - 60,609
     - 71,397
     - 988,411
     - 0.43

No lane count comes near 31,000 placed cells, since the lanes are less than a
tenth of the logic. The flops of the level state and of the count and window
stages dominate. The library has no flop with an enable, so each enabled flop
also takes an AND-OR gate and an inverter, and each unreset flop shares a tie
cell for its reset pin. Four lanes would come nearest, but they save 6%
of the cells and make a visit four cycles long, which by the throughput
budget of the plan misses the specification's 1,600 thousand tags per second.
LANES stays at 8. The choice is open for the specification's owner to
confirm.

