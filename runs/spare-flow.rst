Release 1.4: placement and clock tree trials
============================================

Release 1.4 is release 1.3's synthesized netlist (the same file, byte for
byte) laid out again in release 1.3's outline, with its pins taken shape for
shape from release 1.3's abstract (``FLOORPLAN_OUTLINE``), islands of spare
cells, and the hold repair that the clock gates caused removed where the
reading found its cause (``runs/spare-hold-reading.rst``). The tree settings
of release 1.3 (``sg13g2_buf_8`` and ``sg13g2_buf_16``, a skew bound of
0.3 ns without useful skew) and its hold margin of 0.1 ns are kept. Every
trial below was judged at the clock tree step by the router's hold repair
count, and the kept ones through the routed repair. Hold cells are those
named ``hold*``; area is the standard cells' of the final DEF.

Trials
------

.. list-table:: Hold cells inserted by the clock tree step, global route and the routed repair
   :header-rows: 1
   :widths: 34 12 10 10 14 20

   * - Trial
     - Tree step
     - Global route
     - Final total
     - Cell area (µm²)
     - Kept
   * - release 1.3 (run 7)
     - 2,457
     - 462
     - 2,922
     - 1,287,340
     - reference
   * - 1: chains stitched by gate group in band order, release flops balanced, no spares
     - 1,495
     - 382
     - 1,879
     - 1,279,912
     - stitching changed, see 4
   * - 2: as 1, tree skew bound 0.15 / 0.20 / 0.40 ns
     - 1,961 / 2,032 / 1,849
     - 721 / 415 / 612
     - not routed
     - not measured
     - no
   * - 3: as 1, ``sg13g2_buf_4`` added to the tree cells
     - 1,730
     - 366
     - not routed
     - not measured
     - no
   * - 4: as 1, with 99 spare islands and the smaller scan enable tree
     - 1,603
     - 347
     - 1,953
     - 1,288,857
     - no, area over the goal
   * - 5: as 4, chains walked to the nearest flop of the group (final)
     - 2,043
     - 220
     - 2,265
     - 1,286,919
     - yes
   * - 6: as 5, unit gates moved up the tree towards the ungated arrival
     - 2,073
     - 281
     - 2,360
     - not measured
     - no

Stitching. Release 1.3 stitched each domain along 40 µm bands before the
clock trees were built, so neighbours in a chain sat below different unit
gates: 2,427 of its 12,502 shift paths ran between two gate groups and 390
of them needed a hold cell. Trial 1 orders each domain by gate group, the
groups in the band order of their centres. The shift hold cells at the tree
step fell from 658 to 25, but the jumps between groups lengthened the scan
wire from 240 mm to 361 mm (458 hops over 100 µm), and in trial 4 the
placement's slew repair put 206 more buffers on scan data nets (load-slew
buffers 810 to 1,209, +5,142 µm²), which took the cell area 1,457 µm² over
the goal. Trial 5 walks from each flop to the nearest one left in its group
and from a finished group to the nearest flop of another, with the ungated
flops grouped in 200 µm tiles. Its chains hold 190 mm of wire (172 hops over
100 µm), 10,332 shift paths run inside one gate group and 149 between two,
and the load-slew buffers fell back to 771.

Reset release. ``flow/reset_balance.tcl`` measures, after the tree, each
core release flop and the TDC and fabric reset synchronizers against the mean
clock arrival of the flops on the reset pins that they reach, and adds
``sg13g2_buf_2`` cells on their clock pins up to that mean. On these layouts
the release flops already arrive within 0.04 ns of their loads' mean (2.41
against 2.38 ns at the slow corner in trial 1), so the script added no cell
in trial 1 and one cell each to the three core release flops and the fabric
synchronizer in trial 5. The reading of release 1.3 found only six removal
hold cells, none launched by a core release flop, so this cause named by the
plan does not show on these layouts.

Tree settings. A tighter skew bound made the builder add delay on the fast
branches and the timer's spread did not narrow with it: the hold count at
the tree step rose in every case. Adding ``sg13g2_buf_4`` also raised it.
Release 1.3's settings stay.

Unit gates. After the tree, the mean clock arrival of each unit gate's
registers was compared with that of its domain's ungated registers (trial
6, ``clk_core`` at the slow corner): the gated means lie between 2.30 and
2.42 ns with a median of 2.349 ns, against 2.343 ns for the ungated
registers. The gated branches are not late on average, and only one gate
met the 0.05 ns tolerance for a move. The data paths' hold cells come from
the timing derates on the long unshared parts of the tree between two
branches, which the reading measures at 0.065 to 0.10 ns against nominal
skews under 0.03 ns, not from a late branch. The script was not kept.

Area. The spare islands take 17,783 µm². The scan enable tree, which case
analysis holds constant in both modes, is built of ``sg13g2_buf_2`` leaves
and ``sg13g2_buf_4`` levels in place of ``sg13g2_buf_4`` and
``sg13g2_buf_8`` (2,304 cells, -13,470 µm²), and the hold cells give back
4,603 µm².

.. list-table:: Standard-cell area by name prefix, final DEF (µm²)
   :header-rows: 1
   :widths: 30 18 18 14

   * - Class
     - Release 1.3
     - Release 1.4
     - Change
   * - Spare islands
     - 0
     - 17,783
     - +17,783
   * - Scan enable tree
     - 37,444
     - 23,974
     - -13,470
   * - Hold cells
     - 33,492
     - 28,889
     - -4,603
   * - Clock tree leaves and buffers
     - 43,718
     - 43,255
     - -463
   * - Timing repair (rebuffer, clone, fanout, load and length)
     - 115,173
     - 115,577
     - +404
   * - All standard cells
     - 1,287,340
     - 1,286,919
     - -421

Not run
-------

- The hold goal of 1,600 cells is missed (2,265). The shift class is fixed
  at its cause. What is left is data paths between clock branches, whose
  cells follow the derates on the unshared tree, and the SRAM inputs, which
  the plan keeps. No trial that moves registers of communicating gate groups
  onto one upper branch of the tree was built.
- Trials 2, 3 and 6 were judged at the tree step and global route only.
