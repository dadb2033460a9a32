Hold cells of releases 1.1, 1.3 and 1.4 by class and clock branch
==================================================================

This reading sorts every hold cell (``hold<number>``) of the two released
layouts by what its buffer chain finally drives and by the clock branches of
the flops at either end. It serves the hold goal of the spare-cell part
(Badile-MTC architecture, "Low-power part with spare cells", "Hold repair at
its cause"). Both layouts were read as they stand, and nothing was rebuilt.

``make hold-reading`` reads release 1.3: ``build/lowpower/final.def``, the
netlist of its sign-off run (``build/signoff-lowpower/layout/final.v``), the
functional SDC of its sources and sign-off's fast-corner SPEF. ``make
hold-reading-base`` reads release 1.1 in the same way: ``build/eco/final.def``,
the sign-off netlist and fast SPEF of the ``badile_mtc_eco1`` run of the
clean-checkout build (``HOLD_BASE_SIGNOFF``), and the ECO's functional SDC.
The runs took 47 s and 64 s on one core. The results go to
``build/hold-reading/release-1.3`` and ``release-1.1``, as ``classes.txt``
and ``cells.tsv`` (one row per hold cell).

Method
------

``scripts/hold_classes.py`` follows each hold cell forward through the
buffers in series after it to the pins that the chain drives, and classes it
by those pins. A chain that reaches several classes takes the first of
shift, removal, SRAM input, data and output port. Shift means a scan flop's
``SCD`` pin or a ``scan_out`` port. Removal means a flop's ``RESET_B`` pin or
a reset select whose loads are mostly reset pins. The launch is found by
following the chain back through buffers. Where the driver is logic, the
first flops of its fan-in cone are taken, and the capture flops of a chain
that ends on logic are the first flops of the fan-out cone. Each flop's clock
is traced back to the nearest unit gate (``*u_gate_*``), else to its
domain's root gate (ungated), else to the port (the synchronizers, release
flops and link receivers, which sit ahead of the root gate).

``scripts/hold_arrivals.tcl`` reads the layout, the SDC and the fast SPEF in
OpenSTA and writes the rising clock arrival at every register clock pin,
macro clock pin and clock tree output, counted from the port edge. It writes
three figures: nominal (no derates), early and late (with the SDC's 5%
derates). Two figures are given for each hold cell. The nominal one is the
latest capture arrival less the earliest launch arrival. The derated one is
the late capture arrival less the early launch arrival, less the pessimism
on the tree that the two paths share, which is what the hold check charges.
That figure was checked against the timer's own path report for two cells:
``hold27455`` (a shift path between two final-entry gates) gives 0.108 ns,
as the report does (capture 1.0670 ns, launch 0.9310 ns, pessimism removal
0.0277 ns). ``hold26116`` (a FIFO ``A_DIN`` input) gives −0.014 ns, as the
report does.

Results by class
----------------

Every hold cell of each layout is classified: 2,922 in release 1.3 and 1,584
in release 1.1. These are the totals of the repair-cell reading.

===========  =========  ==========  =========  ==========  =====
Class        1.1 cells  1.1 um2     1.3 cells  1.3 um2     Added
===========  =========  ==========  =========  ==========  =====
shift        195        2,037.6     797        7,099.7     602
removal      2          29.0        6          58.1        4
SRAM input   757        11,381.7    844        12,697.2    87
data         618        7,043.5     1,263      13,549.9    645
output port  12         87.1        12         87.1        0
total        1,584      20,578.9    2,922      33,492.0    1,338
===========  =========  ==========  =========  ==========  =====

Masters in release 1.3: shift buf_1 630, dlygate4sd1_1 71, dlygate4sd3_1 57
and dlygate4sd2_1 39. SRAM input dlygate4sd3_1 696, buf_1 111 and 37 others.
Data buf_1 751, dlygate4sd3_1 386 and 126 others. Of the shift cells, 78 in
release 1.3 and 70 in release 1.1 sit on a flop output that drives a scan
input and a data pin both. Without them the shift counts are 719 and 125,
which are the repair-cell reading's "scan nets" counts.

By branch pair, with the mean capture less launch clock arrival in ns at the
fast corner (nominal / derated less pessimism removal):

============  ==========================  =====================  =====================
Class         Branch pair                 Release 1.1            Release 1.3
============  ==========================  =====================  =====================
shift         same gate group             none                   0
shift         gate A to gate B            none                   482 (0.007 / 0.065)
shift         ungated to gated            none                   154 (0.011 / 0.073)
shift         gated to ungated            none                   72 (0.016 / 0.078)
shift         ungated to ungated          54 (0.011 / 0.058)     17 (0.011 / 0.064)
shift         port clock and the rest     141                    72
removal       port clock to ungated       2 (0.011 / 0.086)      2 (0.006 / 0.068)
removal       other                       0                      4
SRAM input    ungated to ungated          757 (−0.120 / −0.090)  163 (−0.043 / −0.015)
SRAM input    gated to ungated            none                   19 (−0.042 / 0.021)
SRAM input    launch through logic        none                   662 (−0.028 / 0.033)
data          gate A to gate B            none                   149 (0.030 / 0.097)
data          ungated to gated            none                   160 (0.019 / 0.083)
data          gated to ungated            none                   12 (0.019 / 0.091)
data          port clock to gated         none                   225 (0.027 / 0.102)
data          ungated to ungated          209 (−0.047 / −0.014)  39 (−0.002 / 0.044)
data          launch through logic        288 (0.019 / 0.084)    492 (0.016 / 0.075)
data          launch from a port          100 (not timed)        124 (not timed)
data          other                       21                     62
============  ==========================  =====================  =====================

In release 1.1 the SRAM inputs' launch cones are all under the root gates,
so they count as ungated to ungated there.

Scan order across gate groups
-----------------------------

The reading also takes every shift path from flop to flop, whether it has a
hold cell or not. Both layouts have 12,502.

====================  =================  =================
Branch pair           1.1 paths (held)   1.3 paths (held)
====================  =================  =================
same gate group       none               7,434 (0)
ungated to ungated    12,214 (49)        1,572 (16)
ungated to gated      none               395 (113)
gated to ungated      none               397 (63)
gate A to gate B      none               2,427 (390)
port clock, crossing  72 (72)            51 (48)
port clock only       216 (7)            226 (0)
====================  =================  =================

A crossing port clock path runs between a flop on the port clock and one
below the root gate.

Not one of the 7,434 shift paths inside a gate group has a hold cell, while
16 to 29% of the 3,219 paths that cross a gate boundary do. The crossing
paths carry 708 of release 1.3's 797 shift cells. The nominal skew of those
pairs is small (0.007 to 0.016 ns on average). What costs the margin is the
derated skew less pessimism removal: 0.002 ns inside a group, whose flops
share the tree down to the gate's own buffer, and 0.033 to 0.052 ns over all
crossing paths, whose clocks part near the root. This supports the plan's
first cause. Stitching each band by gate group first removes the crossings,
and balancing nominal arrivals would not, because the pessimism lies on the
unshared tree.

Reset release
-------------

Release 1.3 has 6 removal hold cells, all on ``clk_fab``. Three are launched
by ``u_clock_fab.u_reset_sync.rst_out_n``, through the scan-mode reset
select, at 0.006 ns nominal and 0.068 ns derated. The other three are
launched by the host slave's link-sender synchronizers (``u_ahb_slave``,
``u_core_sender.u_request_reset_sync``, ``u_core_sender.u_target_reset_sync``
and ``u_tdc_sender.u_target_reset_sync``), at −0.003 to 0.000 ns nominal and
0.005 to 0.013 ns derated. No removal hold cell is launched by a core
release flop or by the core or TDC synchronizer. Release 1.1 has 2, one from
``u_core_resets.u_release_engine`` through its select and one from
``u_release_count`` (−0.008 and 0.029 ns nominal).

The release flops already sit at about the mean arrival of their loads'
clock pins (nominal, fast corner, ns):

==================================  ===========  =====  =====  =====  =====
Flop                                Reset pins   1.1    Loads  1.3    Loads
==================================  ===========  =====  =====  =====  =====
``u_core_resets.u_release_engine``  333          0.822  0.826  0.961  0.980
``u_core_resets.u_release_count``   297          0.822  0.826  0.957  0.967
``u_core_resets.u_release_fifo``    65           0.826  0.820  0.961  0.968
``u_clock_tdc.u_reset_sync``        386          0.731  0.761  0.797  0.814
``u_clock_fab.u_reset_sync``        145 and 135  0.717  0.717  0.704  0.710
``u_clock_core.u_reset_sync``       11           0.826  0.804  0.956  0.904
==================================  ===========  =====  =====  =====  =====

The loads' figure is the mean over the flops whose reset pins the flop
drives, and the fabric synchronizer drives 145 of them in release 1.1 and
135 in release 1.3.

The plan's second cause does not appear in the final layout of release 1.3.
The loads are not 0.3 to 0.8 ns deeper, and the removal paths hold 6 cells.
Balancing the release flops' clocks can remove at most those 6. (The reading
of run 4, with 1,066 hold loads on reset pins, came before the tree of
``buf_8`` and ``buf_16`` that release 1.3 was built with.)

SRAM inputs
-----------

Release 1.3 has 844 hold cells on macro inputs against release 1.1's 757, 87
more.

==============  ===  ===
Pins            1.1  1.3
==============  ===  ===
A_DIN           616  638
A_ADDR          69   117
A_BM            41   45
B_ADDR          25   26
A_MEN           2    8
A_REN           0    6
A_WEN           2    3
A_MEN, A_WEN    2    1
==============  ===  ===

By macro, the count macros take 557 and 609, the FIFO macros 107 and 149,
and the window macros 93 and 86. At the fast corner the macro clocks arrive
earlier than the launch flops in both layouts, by 0.120 ns nominal in
release 1.1 and by 0.028 to 0.043 ns in release 1.3. None of these cells has
a later capture clock, so the macros' own hold time is their cause, as the
plan states.

Data paths
----------

The data class grew by 645 cells and is the largest increase. At least 546
of release 1.3's data cells lie between flops on opposite sides of a gate
boundary. Of these, 225 run from the TDC link receivers (on the port clock)
to the ingress settings registers behind ``u_gate_settings``. The plan names
no cause for this class. The mechanism is that of the shift paths, since
their derated skews (0.083 to 0.102 ns) are at least those of the held
crossing shift paths (0.065 to 0.078 ns).

What was not checked
--------------------

* Only the fast corner was read. Hold is also checked at the slow corner,
  where the macros' input hold is about 1.0 ns, and that corner was not
  read.
* No hold slack was read per cell, so whether each cell is still needed at
  sign-off is not known. For example, ``hold27455`` leaves 0.320 ns of slack
  at the fast corner, with 0.246 ns of delay of its own.
* Launches through logic are the first flops of the fan-in cone found by
  structure, not the timer's worst path. The 124 data cells launched from
  input ports and the 12 on output ports have no clock arrival at their
  outer end and are not timed.
* A chain that reaches several classes is counted once, in the first class
  of the order above (78 shift and 6 SRAM cells in release 1.3 also reach
  data pins, and 1 removal cell does too).
* ``make test-hold-reading`` fails, each with its own message, on a cut DEF,
  a missing netlist, a hold cell joined to a scan enable pin (a load without
  a class), a cut arrivals table and a missing SPEF for the timer.

Release 1.4
-----------

``make spare-hold-reading`` reads release 1.4 in the same way: its final DEF,
the netlist of its sign-off run and the fast SPEF of ``make
spare-parasitics``. The spare flops' clock pins, tied low, are left out of
the arrivals (99 pins). Every one of the 2,265 hold cells is classified.

===========  =========  ==========  =========  ==========
Class        1.3 cells  1.3 um2     1.4 cells  1.4 um2
===========  =========  ==========  =========  ==========
shift        797        7,099.7     98         947.1
removal      6          58.1        4          36.3
SRAM input   844        12,697.2    904        13,836.6
data         1,263      13,549.9    1,242      13,945.5
output port  12         87.1        17         123.4
total        2,922      33,492.0    2,265      28,888.9
===========  =========  ==========  =========  ==========

Chains walked by gate group put 10,088 of the 12,504 shift paths inside one
group (4 held) and 149 between two groups (11 held), against 7,434 and 2,427
(390 held) in release 1.3. The data class is about as large as in release
1.3: 237 cells between two gate groups, 178 from the link receivers ahead of
the root gate into gated registers, and 493 launched through logic, with a
derated capture-less-launch of 0.06 to 0.11 ns against nominal figures under
0.04 ns. The SRAM inputs took 60 more cells than in release 1.3.
