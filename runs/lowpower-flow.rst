Low-power part: synthesis, outline, placement, clock trees and route
====================================================================

The part's sources are release 1.1's with the clock-gating patch
(``lowpower/rtl.patch``, ``runs/lowpower-gating.rst``). Its flow is the 140
MHz grade's, with ``clk_core`` at 8.695 ns, in an outline of its own and with
the settings of ``LP_FLOW`` in ``make/lowpower.mk``. Each stage runs in a few
seconds to a minute at 8 threads, so trials went from the saved global
placement or power grid of the current netlist to the clock tree (about one
minute) or to the final layout with sign-off's timing (about ten). Trials ran
at 4 or 6 threads; the committed flow runs at 8, so its figures differ from a
trial's by a few picoseconds. Figures below name their run.

Synthesis and outline
---------------------

Synthesis of the part's copy at 8.695 ns (``make lowpower-synth``) gave, with
all 192 unit gates:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Netlist
     - Release 1.1
     - Release 1.3
   * - Cells (registers)
     - 47,214 (12,557)
     - 39,289 (12,557)
   * - Area with macros (µm²)
     - 2,158,036
     - 1,960,861
   * - Slack by synthesis's layout estimate (ns)
     - met
     - met by 0.001

.. list-table:: Synthesis by unit (``make eco1-size-by-unit`` and ``make lowpower-size-by-unit``)
   :header-rows: 1
   :widths: 34 14 16 16 16

   * - Unit
     - Registers
     - Cells, 1.1
     - Cells, 1.3
     - Area, 1.3 (µm²)
   * - ingress
     - 1,015
     - 4,721
     - 3,007
     - 69,661
   * - FIFO write side
     - 60
     - 137
     - 135
     - 3,757
   * - FIFO read side
     - 188
     - 540
     - 539
     - 12,407
   * - scheduler and level state
     - 5,219
     - 24,511
     - 12,228
     - 326,606
   * - window stage
     - 1,198
     - 6,536
     - 4,591
     - 89,850
   * - lanes
     - 392
     - 5,195
     - 5,132
     - 64,070
   * - count stages
     - 3,395
     - 16,255
     - 9,810
     - 227,187
   * - engine control
     - 225
     - 1,148
     - 961
     - 17,968
   * - host side
     - 854
     - 3,486
     - 2,835
     - 60,307
   * - clocking and resets
     - 11
     - 33
     - 33
     - 901
   * - design units
     - 12,557
     - 62,562
     - 39,271
     - 872,717

A register behind a gate whose enable is its own load condition loses its
``sg13g2_a22oi_1`` and inverter hold pair, which the smaller area shows.
Synthesis reports 125 nets that drive up to 65 data pins (a level's new bin
into its newest-bin registers, for example), whose buffers it leaves to the
layout; its own slack counts them unbuffered (-1.28 ns), and its layout
estimate meets the clock.

The floorplan script derives the outline from the synthesized area as for
release 1.0: 873,069 µm² of cells and 1,088,071 µm² of macros at 52%
starting utilization, 1.2 to 1, with the 300 µm keep-out in the north-east
corner. The die is 2,169.92 x 1,811.72 µm (3.931 mm², 9.0% below release
1.1's 4.319 mm²), at 52.16% utilization by the floorplan check. In release
1.1's outline the part would start at about 47%, outside the check's one
point.

The pins keep release 1.1's edges and their order along each edge
(``FLOORPLAN_PIN_ORDER``, read from release 1.1's hand-off LEF). A first
try handed the slots that ``place_pins`` found on each edge out in release
1.1's order; on the south edge that put ``scan_en`` outside the foot of the
spine, since the scan outputs had moved between the root pins. The script now
moves each pin group with its region (tag pins in the gap between the fifo
macros, root pins at the foot of the spine, bus pins below the keep-out),
squeezes a group only where its region got shorter, and maps the other pins
of an edge linearly between the groups, two tracks apart at least. The
floorplan check and sign-off's ``frozen`` check (ports and pin order against
release 1.1's final DEF) pass, and the LEF comparison in pin-order mode
(``make lowpower-lef-match``) matches all 182 pins by edge and order.

Placement: gated groups gathered
--------------------------------

On the first placement (patch with 111 unit gates) the registers of one
gated group spread over 800 to 2,200 µm (half perimeter), since the
datapath runs by bit across the levels and no data net keeps a level's
registers together. Every gate's tree then spanned the die: the clock tree
step built 3,338 ``clk_core`` tree cells with 529,000 µm of wire, and hold
repair added 5,049 buffers. The gated clock nets are now weighted in global
placement (``flow/gate_groups.tcl``); the trials, to the clock tree step:

.. list-table:: Gated clock net weight, 111 unit gates, clock tree step
   :header-rows: 1
   :widths: 20 16 14 16 14 20

   * - Trial
     - Timing-driven placement
     - ``clk_core`` tree cells
     - Tree wire (µm)
     - Hold buffers
     - Latency (ps)
   * - weight 1 (first run)
     - yes
     - 3,338
     - 529,401
     - 5,049
     - 2,184 to 2,469
   * - w1nt: weight 1
     - no
     - 3,928
     - 561,108
     - 3,671
     - 2,192 to 2,422
   * - w8: weight 8
     - yes
     - 2,049
     - 265,052
     - 2,061
     - 2,085 to 2,240
   * - w8nt: weight 8
     - no
     - 1,732
     - 236,041
     - 2,110
     - 1,985 to 2,255
   * - w16: weight 16
     - yes
     - 1,458
     - 220,566
     - 1,846
     - 2,100 to 2,339
   * - w32: weight 32
     - yes
     - 1,422
     - 191,229
     - 2,019
     - 1,928 to 2,101

A weight of 32 is kept. Without timing-driven placement the placement
repair inserted 8,593 buffers in place of the placer's (1,534 with it), and
utilization rose, so timing-driven placement stays (see the repair cells
below). Each gate is then moved to the centre of its registers and drives
one ``sg13g2_buf_8`` beside it (``flow/clock_gates.tcl``), which carries the
tree below; the gate's output holds one input pin and a short wire.

Clock trees
-----------

The grade's tree settings (cells picked by the builder, mostly inverters,
balanced to 0.3 ns without useful skew) were kept at first. With the last
netlist (192 unit gates) they built ``clk_core`` 20 levels deep, and in
trial ``rep`` the clock report on sign-off's parasitics read a latest
insertion of 2.829 ns at the slow corner, over the 2.7 ns bound; the tree
step had reported 2,439 to 2,686 ps. Trees of ``sg13g2_buf_8`` and
``sg13g2_buf_16`` alone (trial ``fA``, 18 levels) fixed that:

.. list-table:: Clock tree cells, slow corner on sign-off's parasitics
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - Trial
     - ``clk_core`` insertion (ns)
     - ``clk_core`` skew (ns)
     - Narrowest ``clk_core`` high pulse (ns)
     - Power (mW)
   * - run 4, builder's cells, 187 unit gates
     - 2.213 to 2.560
     - 0.346
     - 4.047
     - 29.5
   * - rep, builder's cells, 192 unit gates
     - 2.421 to 2.829 (fails 2.7)
     - 0.408
     - not measured
     - not measured
   * - fA, ``buf_8`` and ``buf_16``, 192 unit gates
     - 2.069 to 2.396
     - 0.327
     - 4.090
     - 34.6

The larger tree cells cost about 5 mW of clock power against the builder's
inverters, well inside the 70 mW goal, and leave more of the pulse margin
(3.913 ns is 45% of the period). The narrowest high pulse lies on an
ungated FIFO flop, not behind a unit gate.

Route and the router's timer
----------------------------

Detailed routing ends with no marker. The router's timer aims at sign-off
with a factor of 1.01 on late data, as for the grade. On run 4's routed
layout (``tools/aim_compare.tcl``, its own extraction) the aim read every
class of endpoint within 0.14 ns of the timer without it, and both lie near
sign-off's worst setup slack of 1.19 ns:

.. list-table:: Worst setup slack by endpoint class, run 4, slow corner (ns)
   :header-rows: 1
   :widths: 30 20 20

   * - Endpoints
     - Aim 1.01
     - No aim
   * - Count reads (``capture``)
     - 1.106
     - 1.216
   * - FIFO reads (``data``)
     - 1.033
     - 1.177
   * - Other ``clk_core``
     - 1.557
     - 1.780
   * - ``clk_tdc``
     - 3.201
     - 3.619
   * - ``clk_fab``
     - 6.429
     - 6.870

Repair cells
------------

``make lowpower-repair-reading`` (``tools/repair_cells.py``) counts the
layout's added cells by class, as ``runs/lowpower-measure.rst`` does for
release 1.1. On run 4's layout:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.1
     - Release 1.3, run 4
     - Release 1.3, run 7 (released)
   * - Repair buffers, timing (placement's ``rebuffer`` cells)
     - 10,966
     - 7,364
     - 7,449
   * - Repair buffers, hold (of them on scan nets)
     - 1,584 (125)
     - 3,639 (850)
     - 2,922 (719)
   * - Tie buffers
     - 2,045
     - 1,915
     - 2,006
   * - Tie cells
     - 1,650
     - 1,654
     - 1,653

Run 7's counts are those of ``make lowpower-size-by-unit``, which classes
the cells as the repair reading does.

* The timing repair buffers come from timing-driven global placement, for
  the slew, load and fanout limits (the kit's fanout limit is 8) on select
  and enable nets. Without timing-driven placement (trial w8nt) the
  placement's own repair inserted more (8,593 against 1,534), so their cause
  is the electrical limits that sign-off also checks, and they stay. The
  router's aim was set from the comparison above.
* Tie buffers fan each tie cell out to the reset pins of flops that have no
  reset (every flop of the kit has a reset pin); the fanout limit needs them.
* Hold buffers: a hold margin of 0.05 ns in place of 0.1 ns (trial h05)
  removed 69 of 3,639 and cost 0.022 ns of sign-off's hold slack (0.118 to
  0.096 ns), so the margin stays. Their loads are flop data pins 1,488, logic
  1,172, asynchronous reset pins 1,066, scan inputs 917 and SRAM inputs 941.
  Shift paths from flop to flop have no logic between them, and a gated
  branch that arrives later than its neighbour's asks for a buffer on each
  such path. With the ``buf_8``/``buf_16`` tree the count fell to 2,922
  (trial fA, and run 7 alike; 719 of them on scan nets). These were not
  removed further.

Crosstalk on kept nets
----------------------

The reset trees and the scan enable tree are kept from the repairs, so the
router cannot mend them. In runs 4 to 6 the router flagged the FIFO band's
reset root net (``_22771_``, one ``sg13g2_buf_16`` driving a single load
about 1.1 mm away): by the router's estimate, switching neighbours could
move it by 0.76 of the supply at the clock tree step and 0.71 at global
route. Double spacing on the trees'
upper nets alone (trial ``ndr``) left it flagged after the last repair (0.63).
Repeaters every 400 µm between each root and its band's top buffer
(``RESET_TREE_REPEATERS``; two each for the FIFO and engine bands) left no
net flagged after the last repair (trial ``rep``); a count band net was still
flagged at global route (0.64) and not after. ``make lowpower-crosstalk-flags``
reads the last repair's log and fails on any flagged net, and fails on two
bad copies of the log. The router's flags are its own estimate; sign-off has
no crosstalk check.
