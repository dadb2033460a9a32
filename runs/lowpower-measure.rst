Release 1.1: power by register group and repair cells
=====================================================

These readings replace the estimates of the low-power part's plan (Badile-MTC
architecture, "Low-power part at 115 MHz", "Power budget" and "Area"). They
read release 1.1 as ``make signoff`` left it on a clean checkout of 0afcf92:
sign-off's power run of the ECO configuration (``badile_mtc_eco1``: its
``report.json``, the per-instance power table, the workload activity and the
exported netlist), the ECO's final DEF and release 1.0's flow logs. Nothing
was rebuilt. ``make lowpower-power-reading`` and ``make
lowpower-repair-reading`` (``LP_SIGNOFF`` names the sign-off folder) write
``build/lp-measure/power.txt``, ``flops.tsv`` and ``repair.txt``.

Power
-----

Sign-off gives 87.87 mW at the typical corner over a 2.898 ms workload
(2 x 0.8 million tags per second). The instance table adds up to the same
figure, and the clock category is exactly the 2,367 clock tree buffers and
the three root gates (25.002 mW), so the flops alone make up the sequential
category.

=============  =====  ====
Category       mW     %
=============  =====  ====
clock          25.00  28.5
sequential     56.22  64.0
combinational  2.77   3.1
macro          3.88   4.4
=============  =====  ====

Of the clock tree's 24.99 mW, half is internal power of the buffers and half
is the switching of the clock nets, flop clock pins included (12.50 and
12.49 mW). The 12,859 timing repair buffers take 1.89 mW and all other
repair, hold and tie cells 0.32 mW together.

A flop whose D and Q never move in the workload takes 43.0 fJ per clock
cycle in sign-off's figure (4.94 µW on ``clk_core``, 4.30 µW on
``clk_tdc``, 2.15 µW on ``clk_fab``), and the mean flop of each domain takes
no more (4.64, 3.78 and 2.15 µW). A fit of flop power against output toggles
per cycle puts the data part at under 0.5% of a flop's power, and Q
switching at 0.12 mW over all 12,557 flops. When a flop's clock stops, leakage
and the D-side internal power are all that stays, so gating removes the
whole flop power of the cycles it closes. The plan's 26 fJ per flop and
cycle, counted from the clock pin's internal power and capacitance, is
below the 43 fJ that sign-off charges (the Q pin's internal power on each
clock edge comes on top), and the pin capacitance (2.9 fF) is charged to the
leaf buffers.

Load duty is the fraction of a register's clock cycles in which its hold
path is not selected. Synthesis holds an unloaded register through an
``sg13g2_a22oi_1`` and an inverter, and the probability of one of the hold
select, from the workload's activity, gives the duty of each register that
has this pair. A register without feedback from its own Q loads every cycle.
Registers that feed back through other logic (counters, flags, set-and-clear
bits) have no duty here. The leaf column is the power of the buffers that
drive the group's clock pins directly, split by sink count. The tree column
adds every buffer above, split the same way.

============================  =========  =========  =======  ======  ======  ======
Group                         Clock      Registers  Flop mW  Leaf    Tree    Duty
============================  =========  =========  =======  ======  ======  ======
Level state, newest bins      core       1,568      6.805    2.047   3.049   0.0043
Level state, pending weights  core       744        3.531    0.973   1.454   0.0034
Level state, final bins       core       1,488      6.466    1.936   2.811   0.0086
Level state, final weights    core       744        3.533    0.961   1.383   0.0072
Level state, flags (3 kinds)  core       188        0.846    0.249   0.375   (1)
Scheduler pipeline            core       487        2.288    0.652   0.975   0.61
Count-stage queue entries     core       1,648      7.847    2.117   3.125   0.0106
Count-stage queue valid bits  core       64         0.255    0.091   0.133   0.0144
Count-stage pipelines         core       1,683      8.026    2.264   3.460   0.30
Window stage and lanes        core       1,590      7.801    2.137   3.218   0.58
Engine control and counters   core       225        1.073    0.298   0.448   0.13
Ingress capture and offset    tdc        141        0.484    0.169   0.289   1.0
Ingress queues                tdc        752        2.685    0.830   1.353   0.0077
Ingress merge                 tdc        122        0.433    0.140   0.234   0.027
TDC-side settings, counters   tdc        306        1.294    0.356   0.600   0.16
Tag FIFO sides                core, tdc  248        1.037    0.340   0.556   0.77
Host registers                fab        298        0.638    0.185   0.348   0.16
Command links                 core, tdc  250        1.114    0.437   0.927   0.38
Clocking and resets           all        11         0.060    0.043   0.158   1.0
All registers                            12,557     56.216   16.223  24.896
============================  =========  =========  =======  ======  ======  ======

(1) The window, pending and final flags load on several conditions (a visit,
a release, a stale entry, a restart), so they have no single hold select.
Their Q outputs toggle in 0.1 to 0.3% of cycles.

The newest bin and pending weight of level k and channel c load on
``visit_slot[k][c]``, and the final entries of level k on a visit of level
k - 1 by either channel. The probability of one of the 64 ``visit_slot``
flops gives the same duty as the hold selects:

===============  ====================  =====================
Group            Duty from visit_slot  Duty from hold select
===============  ====================  =====================
Newest bins      0.00429               0.00426
Pending weights  0.00346               0.00337
Final bins       0.00875               0.00857
Final weights    0.00692               0.00723
===============  ====================  =====================

Levels 0 to 12 are visited in 0.58 to 0.61% of core cycles per channel,
level 16 in 0.47%, level 20 in 0.07%, and levels 27 to 31 never in this
workload, so the level state loads in 0.3 to 0.9% of cycles. In all, 0.215
visits are issued per core cycle.

The load conditions as synthesized are narrow. A level's newest bins take
394 distinct hold select nets (3.9 registers each), the count-stage queue
entries 343 (4.7 each) and the ingress queues 156 (3.8 each), because
synthesis duplicates and splits the enable terms. Only a few nets hold eight
registers or more, so the gates must take their enables from the RTL terms,
not from the netlist.

The level state (4,544 registers without the flags) takes 20.3 mW in its
flops and 5.9 mW in the leaf buffers below it, against the plan's 14 mW. At
a duty under 1% a gate on each group removes nearly all of it. The
count-stage queue entries (7.8 + 2.1 mW), the ingress queues (2.7 + 0.8 mW)
and the host registers (0.6 + 0.2 mW) follow. The ingress capture and offset
registers load every cycle as written, so the plan's 1.6% per tag does not
apply to them without a change of their RTL condition.

Repair cells
------------

``make lowpower-repair-reading`` counts the cells of the release-1.1 DEF by
name prefix and by the unit table's classes, and follows each repair buffer
up to the cell that drives it and down to the pins it serves.

=============  ======  =========  ===============================================
Prefix         Cells   Area µm²   Masters
=============  ======  =========  ===============================================
rebuffer       14,882  106,860.9  buf_1 6,662, inv_1 5,866, buf_2 713, inv_2 690
clkbuf         2,367   41,377.4   buf_4 1,910, buf_8 325, buf_16 132
hold           1,584   20,578.9   dlygate4sd3_1 789, buf_1 526, dlygate4sd2_1 157
fanout         1,337   9,874.0    buf_1 1,279, buf_2 52
load_slew      580     6,472.0    buf_1 210, buf_2 160, buf_4 142, buf_8 42
max_length     171     1,625.7    buf_1 101, buf_2 35, buf_4 30
input, output  162     1,730.9    buf_1 95, dlygate4sd3_1 48
tielo, tiehi   1,650   11,975.0   (design cells by name)
=============  ======  =========  ===============================================

By class, the unit table (``scripts/size_by_unit.py``) gives 10,966 timing
repair buffers (80,720.8 µm²) outside the scan nets and 1,893 more on them,
1,459 hold buffers (19,430.4 µm²) and 125 on scan nets, 2,045 tie buffers
(13,782.2 µm²) and 1,650 tie cells. The plan's figures for the same layout
(10,947 timing repair buffers, 1,731 hold buffers, 2,060 tie buffers) differ
by under 1% except the hold buffers, 147 more than the 1,584 cells named
``hold``. Where that difference comes from was not traced.

Stage. The ``rebuffer`` cells were not added by the timing repair.
Timing-driven global placement ran ``repair_design`` at its first timing
iteration (GPL-0107: +118,237 µm², +9.9%) and again at the second
(-6,579 µm²), and the router notes that this area went into buffers and
sizes for the clock and for slew, load and fanout limits (GPL-9047). The
worst slack at that point was +0.79 ns on the router's timer. The netlist
after scan stitching already holds 15,304 of them, and 14,882 remain in the
final DEF. Placement then added 1,787 design-rule buffers, 162 port buffers
and the 1,650 tie cells, the clock tree step removed 969 buffers and added
794 in its setup repair, and added 1,463 hold buffers, global routing added
303 design-rule and 121 hold buffers, and the routed repair 171 more.

Where they sit. Below the ``rebuffer`` cells lie 44,524 logic inputs, 14,880
scan pins, 5,317 reset pins and 98 flop D pins, mostly in the level state
(27,992) and the count stages (17,143). The largest trees hang from a few
select and enable nets: three ``sg13g2_mux2_1`` outputs drive 73, 63 and 51
of them (385, 333 and 297 end loads), and the ``candidate_hot`` flops of the
scheduler drive up to 22 each. These are fanout trees, not buffers on
failing paths. The hold buffers sit mostly ahead of SRAM inputs (616 on
``A_DIN``, 164 on ``A_BM``, 94 on address pins) and flop D pins (439). The tie
buffers fan the tie-high cells out to the reset pins of the unreset
registers (13,447 reset pins below them): 11,315 of the 12,557 registers
have their reset held by a tie cell, because the kit has no flop without a
reset pin, and the placement's fanout repair buffers each tie net to its
limit.

Timing need. Sign-off reads 1.414 ns of setup slack on this layout where the
router's timer ended near +0.25 ns, and the global placement added its
buffers while its own timer read +0.79 ns. Setup did not call for the
``rebuffer`` trees. Whether sign-off's slew, capacitance and fanout limits
need them was not tested: no layout without them was built or timed here.

Not run
-------

- A layout or timing run without the ``rebuffer`` trees, or with the
  placement's timing-driven repair off. The reading above says which stage
  added them and what they drive, not that sign-off passes without them.
- The duty of registers that feed back through other logic (the flags,
  counters and part of the pipelines) was not measured with a counter bound
  into the RTL. Their Q toggle rate per cycle is listed in ``power.txt`` and
  is only a lower bound.
- The split of upper tree buffers by group assumes that a buffer's power
  follows its sink count.
