Cells by unit
=============

The synthesized netlist of the RTL freeze (commit 0c07a9f, LANES = 8) has
62,549 cells, twice the requirements' figure of about 31,000. The locked limits
plan 62,000 cells. This record splits the count, the registers and the area
by RTL unit, in the synthesized netlist and in the routed netlist.

Both netlists are those of run route-3: ``build/flow/synth/badile_mtc.v`` and
``build/flow/final.v`` with ``build/flow/final.def``. These are the same files
whose hashes the last full sign-off run recorded in its report (SHA-256
``17d7c936…`` for the synthesized netlist and ``fdb5b352…`` for the DEF).
``make size-by-unit`` ran ``scripts/size_by_unit.py`` on them and wrote
``build/size/synth.txt`` and ``build/size/final.txt``. Areas are the PDK's
Liberty areas of the typical views, which are equal at every corner. The
LEF size is used only for a cell that has no Liberty area, and no cell here
lacks one.

Method
------

Registers, clock gates and macros keep their RTL names in both netlists
(``u_engine.u_scheduler.g_level[3].…``), and so they fall into a unit by
name. Synthesis names every other cell by number only (``_073803_``), which
leaves 49,988 of the 62,549 cells without a hierarchy. The script therefore
places such a cell in the unit that reads its output, working back from the
registers. A load on a clock or reset pin counts for clocking and resets, a
load on a scan pin or scan port counts for scan, and the A and B ports of the
FIFO macros count for the write and read sides. In the synthesized netlist
49,749 cells were placed in this way, and 170 of them had loads in more than
one unit and went to the majority. Another 59 cells feed no register (31
drive nothing, in the carry logic of the count stages, and 28 feed only
those) and take the unit of their inputs. No cell is left in the ``other``
row of either netlist.

Cells that the layout adds are known by their Liberty kind (tie, antenna
diode, filler) or by the name that the layout tool gives them (``clkbuf_``,
``hold``, ``rebuffer``, ``fanout``, ``load_slew``, ``max_length``,
``input``, ``output``). A buffer that carries only a tie cell's constant is
counted as a tie buffer. An added buffer that serves only scan pins and scan
ports is counted under scan. Every swapped scan flop stays in its unit at the
area of its plain flop (``sg13g2_dfrbpq_1``, 48.99 µm²), and the difference to
the scan flop (``sg13g2_sdfrbpq_1``, 63.50 µm²) is counted under scan.

Results
-------

.. list-table:: Cells, registers and area by unit, LANES = 8
   :header-rows: 1
   :widths: 28 12 12 14 12 14

   * - Unit
     - Cells, synthesized
     - Registers
     - Area (µm²), synthesized
     - Cells, routed
     - Area (µm²), routed
   * - Ingress
     - 4,709
     - 1,015
     - 83,115
     - 4,264
     - 79,344
   * - FIFO write side
     - 129
     - 57
     - 3,578
     - 127
     - 3,569
   * - FIFO read side
     - 534
     - 184
     - 12,186
     - 492
     - 11,828
   * - Scheduler and level state
     - 24,503
     - 5,219
     - 429,188
     - 21,194
     - 397,519
   * - Window stage
     - 6,519
     - 1,198
     - 106,873
     - 5,893
     - 101,257
   * - Lanes (eight)
     - 5,193
     - 392
     - 64,714
     - 4,932
     - 62,778
   * - Count stages
     - 16,280
     - 3,395
     - 281,360
     - 14,624
     - 266,789
   * - Engine control (counters, status, readout)
     - 1,147
     - 225
     - 19,295
     - 1,071
     - 18,605
   * - Host side (AHB slave, TDC registers, links)
     - 3,487
     - 854
     - 65,778
     - 3,218
     - 64,009
   * - Clocking and resets
     - 30
     - 11
     - 864
     - 30
     - 866
   * - Other
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Design units
     - 62,531
     - 12,550
     - 1,066,949
     - 55,845
     - 1,006,564
   * - Scan
     - 0
     -
     - 0
     - 2,601
     - 200,479
   * - Clock tree buffers
     - 0
     -
     - 0
     - 2,501
     - 44,749
   * - Tie cells
     - 10
     -
     - 73
     - 1,650
     - 11,975
   * - Tie buffers
     - 0
     -
     - 0
     - 2,060
     - 13,980
   * - Repair buffers, hold
     - 0
     -
     - 0
     - 1,731
     - 22,633
   * - Repair buffers, timing (``rebuffer``)
     - 0
     -
     - 0
     - 10,947
     - 80,866
   * - Repair buffers, design rules
     - 0
     -
     - 0
     - 1,567
     - 13,517
   * - Port buffers
     - 0
     -
     - 0
     - 145
     - 1,366
   * - Antenna diodes
     - 0
     -
     - 0
     - 2
     - 11
   * - Standard cells
     - 62,541
     - 12,550
     - 1,067,022
     - 79,049
     - 1,396,139
   * - SRAM macros
     - 8
     -
     - 1,088,071
     - 8
     - 1,088,071
   * - All cells
     - 62,549
     - 12,550
     - 2,155,092
     - 79,057
     - 2,484,210
   * - Fill cells, apart from the design
     -
     -
     -
     - 130,520
     - 1,347,268

The routed netlist has the same 12,550 registers. The scan row holds the
added area of 12,508 swapped flops (181,563 µm²) and 2,601 cells of the scan
enable tree and the shift paths. Of the 1,650 tie cells, 1,649 hold the
macros' tied pins, one for each pin. The last one feeds the 2,060 tie
buffers, which hold the reset pins of the registers without a reset. The design units lose 6,686 cells in
layout. These are 6,223 of the 6,236 synthesis buffers and 463 inverters.
The placement's repair removed most of them and inserted its own buffers,
which stand in the repair rows, and two inverters that now serve only scan
pins stand under scan. The logic gates and registers of every unit are
unchanged. The repair buffers named ``rebuffer`` first appear in
the netlist after timing-driven global placement, and setup repair adds more
under the same name. IHP has no tap cell, so the fill row holds only filler
cells.

Checks against sign-off
-----------------------

The totals were compared with the figures of the last full sign-off run
(its report and ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Sign-off
     - This split
     - Agreement
   * - Synthesized cells (``synth_cells``)
     - 62,541
     - 62,541 standard cells
     - equal (sign-off leaves out the 8 macros)
   * - Registers
     - 12,550
     - 12,550
     - equal
   * - Cells, buffers and ties aside (size check)
     - 56,295
     - 62,541 − 6,236 buffers − 10 ties
     - equal
   * - Placed cells
     - 79,049
     - 79,049 standard cells
     - equal
   * - Cell area (µm²)
     - 1,396,714.2
     - 1,396,139.1
     - differs by 575.1, see below
   * - Macro area (µm²)
     - 1,088,071.0
     - 1,088,071.0
     - equal

The size check reads ``56295 cells (at most 93000), buffers and ties aside;
62000 planned`` and passes. The cell area differs because sign-off takes the
LEF size of each cell and this split the Liberty area, and the two views of
the kit disagree for two cells. ``sg13g2_a22oi_1`` is 10.886 µm² in the LEF
and 10.849 µm² in the Liberty (15,406 instances, +582.4 µm²), and
``sg13g2_sdfrbpq_2`` is 65.318 and 72.576 µm² (one instance, −7.3 µm²).
The synthesized total of 2,155,092.5 µm² equals the area in the synthesis
cell report, and the 209,577 components of the DEF equal the instances of the
routed netlist.

The script stops with a message and a non-zero exit when a master has no area
in the Liberty or LEF, when the rows do not add up to the instances read and
to the instance statements counted line by line, or when the DEF's
component count differs. ``make test-size-by-unit`` runs it on three bad
copies of the synthesized netlist, and each failed as expected:

.. code-block:: text

   size_by_unit: FAIL: no area in the Liberty or LEF for cell master(s): sg13g2_a21o_9
   unknown_master: failed as expected
   size_by_unit: FAIL: totals don't add up: 62551 cells in the rows, 62551 instances read, 62550 instance lines in the file
   two_on_one_line: failed as expected
   size_by_unit: FAIL: build/size/cases/cut_short.v: the netlist ends early at token 820498 ()
   cut_short: failed as expected

Why the count is twice the estimate
-----------------------------------

The registers and what the library makes them cost explain most of it. Of
the 62,531 design cells, 12,550 are registers, 11,609 inverters, 6,236
buffers and 32,136 other gates, or five cells per register.

- IHP has no flop with an enable. 11,159 of the 12,550 registers have one,
  and synthesis builds the hold path in front of each. For 8,669 of them it
  is an ``sg13g2_a22oi_1`` and an inverter, and the rest fold it into their
  own logic. The registers and these two gates alone come to about 30,000
  cells.
- Every flop has a reset pin. 11,315 registers have no reset in the RTL, yet
  each is a 49 µm² flop with its reset pin held high. Synthesis holds them all
  with one tie cell, and layout then spreads the constant with 2,060 tie
  buffers.
- Scan swaps every flop but 42 for the larger scan flop, and adds 2,601
  buffers, in layout only.
- LANES = 8 puts 5,193 cells in the lanes (8.3%), about 650 for each lane.
  The lane count is therefore a minor term, and four lanes would miss the
  throughput (``first-synthesis.rst``).

The scheduler and level state (39% of the cells) and the count stages (26%)
dominate, as the outline derivation expected for the flops. They have 4.7
and 4.8 cells per register, close to the 5.0 of the whole design.

Not done
--------

The split of the unnamed cells follows their loads and is not exact. A cell
that serves two units is counted once, in the unit that reads most of its
output. A hierarchical synthesis would give the exact split but was not run.
