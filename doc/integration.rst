Integration
===========

Badile-MTC is delivered to the chip top as one hard block, ``badile_mtc``,
with its own clocks, resets, power grid and scan chains. The chip places the
process and temperature monitor inside the block's keep-out. Ports,
registers and bus behaviour are specified in `Interface <interface.rst>`__,
and the design itself in `Specification <specification.rst>`__.

The figures on this page come from run release-1.0, in which ``make release``
built the layout, the fill and the views from a clean checkout and ran
sign-off and the project's own checks on them. Each table names the report
that gave its figures. Release 1.1 is an ECO on that layout that adds two
cells and routes 11 nets again, and the views under ``views/`` are built from
it. Its own figures are in ``runs/eco1.rst``; no worst slack of the timing
report moved by more than 0.12 ns.

Views
-----

``make views`` writes the hand-off views of the routed layout to
``build/views``. The sizes are those of release-1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 54 16

   * - File
     - Content
     - Size (bytes)
   * - ``badile_mtc.gds``
     - Copy of the filled GDS that sign-off checked, with the standard
       cells, SRAM macros and fill
     - 148,719,314
   * - ``badile_mtc.lef``
     - Abstract of the routed layout with the outline, the signal pins with
       their layer and shapes, the 25 TopMetal2 pin shapes of each supply
       and obstructions on every routing layer. Below TopMetal1 the
       obstructions are cut back around the keep-out. The script stops
       without writing the view if any shape of the layout below TopMetal1
       lies in the keep-out
     - 93,347
   * - ``badile_mtc_slow.lib``, ``badile_mtc_typ.lib``,
       ``badile_mtc_fast.lib``
     - Timing model of the ``func`` mode at each corner, written from the
       routed layout with that corner's parasitics and the ``func`` SDC
       view less its driving cells. The arcs include the clock insertion
     - 595,404, 597,176, 590,776
   * - ``badile_mtc.v``, ``badile_mtc_power.v``
     - Routed gate netlist with the scan chains stitched, without the filler
       and decap cells, without and with supply pins
     - 11,921,261, 14,281,875
   * - ``badile_mtc_slow.spef``, ``badile_mtc_typ.spef``,
       ``badile_mtc_fast.spef``
     - Copies of sign-off's own extraction at each corner, taken only once
       its report shows that it was extracted from this layout
     - 85,504,566, 85,504,563, 85,504,566
   * - ``badile_mtc_func.sdc``, ``badile_mtc_shift.sdc``
     - Standalone constraints of each mode. The port budgets are plain
       numbers plus each clock's insertion at the corner chosen by
       ``badile_mtc_corner`` (slow unless it is set)
     - 6,436, 6,265

The constraints in ``constraints/`` take the port budgets from the clock
arrival of the loaded layout, through a procedure of the sign-off installation.
The SDC views hold the same budgets as numbers, with the insertion that
``make views`` measured on the routed layout with sign-off's parasitics, so
they can be read without it. The LEF, Liberty and SDC views are also
committed under ``views/``, and those copies are identical to the
release-1.0 views.

``make check-views`` holds the views against the layout and sign-off. The
LEF check compares the outline, every pin's direction, layer and shapes with
the layout, checks each pin against its required side and the keep-out
against obstructions and pins below TopMetal1. The timing check runs OpenSTA
on the netlist, slow SPEF and SDC view of each mode and compares the worst
slack of each kind with sign-off's at the slow corner, within 2% of the
shortest clock period. The Liberty check times each model and the netlist
with the same constraints and compares the setup and hold slack of every
input port and the setup and hold of every output, which follow the
clock-to-output arcs, within 2% of the period of the checking clock. The
setup arcs of the three reset ports are not compared, because the
``func`` constraints bound them with ``set_max_delay -ignore_clock_latency``,
which a model whose arcs include the insertion cannot follow.

.. list-table:: View checks, release-1.0
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - LEF
     - 10 of 10 passed, 182 pins as in the layout
   * - Timing, ``func`` and ``shift``
     - every kind within its tolerance, at most 0.094 ns from sign-off in
       ``func`` (output setup) and 0.086 ns in ``shift`` (recovery). Pulse
       width is not compared
   * - Liberty, three corners
     - 117 inputs and 46 outputs compared at each corner, at most 8.4 ps
       apart (input hold, slow corner)

Each check failed on a bad copy of its view (``make test-check-views``, six
cases, release-1.0).

Outline and pins
----------------

The die is 2,274.56 x 1,898.66 µm with its origin at the south-west corner.
The core sits about 10 µm inside the die edge. There are 180 signal pins and
one pin for each supply net. The positions below are pin centres, read from
the release-1.0 layout.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Ports
     - Layer
     - Position (µm)
   * - North
     - ``tag_valid``, ``tag_channel``, ``tag_time[39:0]``,
       ``tag_micro[11:0]``
     - Metal2
     - x = 1,141.0 to 1,191.8, between the FIFO macros
   * - East
     - ``ahb_*``
     - Metal3
     - y = 11.3 to 1,577.1, below the keep-out. The transfer pins lie
       between y = 929.5 and 1,010.9. ``ahb_hburst``, ``ahb_hmastlock`` and
       ``ahb_hprot[1:0]`` sit at the south-east corner, and
       ``ahb_hprot[3:2]`` and ``ahb_htrans[0]`` just below the keep-out.
       The slave does not read these
   * - South
     - ``clk_core``, ``clk_fab``, ``clk_tdc``, ``rst_core_n``,
       ``rst_fab_n``, ``rst_tdc_n``, ``scan_mode``
     - Metal2
     - x = 1,206.2 to 1,212.0, at the foot of the spine
   * - South
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``stat_*``
     - Metal2
     - ``scan_en`` at x = 1,062.2, ``scan_out[7:0]`` at x = 1,128.5 to
       1,140.0, ``stat_*`` at x = 1,245.6 to 1,574.9, ``scan_in[2:0]`` at the
       south-west corner and ``scan_in[7:3]`` at the south-east corner
   * - West
     - None
     -
     -

Signals are routed on Metal2 to Metal5, and TopMetal1 and TopMetal2 carry
only the power grid and fill.

Keep-out
--------

The 300 x 300 µm region at the north-east corner of the die (x = 1,974.56
to 2,274.56 µm, y = 1,598.66 to 1,898.66 µm) is left to the monitor. The
block has a placement blockage and routing blockages on Metal1 to Metal5
there, and its rows stop at the region. The block's TopMetal1 and TopMetal2
supply straps, the vias between those two layers and the block's TopMetal1
and TopMetal2 fill cross the region. Nothing of the block below TopMetal1
lies there. A count by layer of the shapes over the region in the
release-1.0 filled GDS found none on Metal1 to Metal5, on the vias up to
TopMetal1, or on Activ and GatPoly.

The monitor is placed inside the region, and it keeps itself and its own
wiring below TopMetal1 there, because the block's top metals cover the
region. Its wiring leaves the region across the north and east edges, which
are the block's die edges. In the LEF view the region has no obstruction
below TopMetal1.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM periphery and
array supplies (``VDD!`` and ``VDDARRAY!``) are joined to ``VDD`` inside the
block. Metal1 rails reach vertical TopMetal1 straps (2.2 µm wide, 37.8 µm
pitch) through via stacks. Horizontal TopMetal2 straps carry the block pins,
and Metal5 straps lie only over the macros.

.. list-table:: Supply pins, release-1.0 layout
   :header-rows: 1
   :widths: 12 16 14 58

   * - Net
     - Pin shapes
     - Layer
     - Shapes
   * - ``VDD``
     - 25
     - TopMetal2
     - Horizontal, 2.2 µm wide, x = 10.08 to 2,264.16 µm, centres at
       y = 62.74 to 1,877.14 µm every 75.6 µm
   * - ``VSS``
     - 25
     - TopMetal2
     - Horizontal, 2.2 µm wide, x = 10.08 to 2,264.16 µm, centres at
       y = 24.94 to 1,839.34 µm every 75.6 µm

Four straps of each net cross the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - Figure
     - Value
     - Run
   * - Power, workload, typical corner (estimate)
     - 87.8 mW
     - release-1.0 sign-off
   * - Mean supply current at 1.2 V (estimate)
     - 73.2 mA
     - release-1.0 sign-off, power over 1.2 V
   * - Static drop on ``VDD`` inside the block (estimate)
     - 0.055% (0.655 mV)
     - release-1.0 sign-off
   * - Static drop on ``VSS`` inside the block (estimate)
     - 0.055% (0.665 mV)
     - release-1.0 sign-off

The workload is two channels of 0.8 million photons per second each, with
all three clocks running. Its power is a mean over 2.9 ms of simulated time,
with no glitch power, and the current is that mean divided by the supply.
The static drop is computed at the same power, with every one of the 25 pin
shapes of a net held at the ideal supply along its whole length.

The specification limits the static drop to 3% on each rail, and the drops
of the block and of the chip grid add. The chip grid may therefore drop up
to 2.94% of the supply on each rail at the block's pins, which is 35.3 mV at
1.2 V. A chip grid that feeds fewer straps, or feeds them at a few points
only, adds the drop along the straps to its own share.

Clocks
------

Each clock enters on the south edge and drives a root clock gate, which
drives the domain's tree. The block stops the TDC and core trees itself on a
firmware command, so all three port clocks must run whenever the block is in
use, within the period range given in `What the chip top provides`_. The
domain links and run flops work on the ungated clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Port
     - Functional
     - Shift
     - Source
   * - ``clk_core``
     - 115 MHz (8.695 ns)
     - 40 ns
     - Clock pad
   * - ``clk_tdc``
     - 100 MHz (10.000 ns)
     - 40 ns
     - TDC front end, with the tag bus
   * - ``clk_fab``
     - 50 MHz (20.000 ns)
     - 40 ns
     - Bus fabric

The three clocks are asynchronous to each other, and every crossing is
inside the block, so no path between two of them needs a chip-level
constraint.

The insertion delay of a sink is the late arrival of the rising edge, with
the 5% late derate, counted from the edge at the clock port. The root
buffer and the root gate lie on every gated path. The figures were measured
by ``make clock-report`` on the release-1.0 layout with sign-off's
parasitics of each corner and the ``func`` constraints, which drive each
clock port from an ``sg13g2_buf_2`` (run clock-arrival). The corners are slow
(1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast (1.32 V, -40 °C for the
cells and -55 °C for the macros).

.. list-table:: Clock insertion and skew per corner (ns), make clock-report on release-1.0 (run clock-arrival)
   :header-rows: 1
   :widths: 13 11 11 11 11 11 11 11 11

   * - Clock
     - Slow min
     - Slow max
     - Typ min
     - Typ max
     - Fast min
     - Fast max
     - Skew slow
     - Skew fast
   * - ``clk_core``
     - 1.635
     - 2.080
     - 1.054
     - 1.308
     - 0.721
     - 0.902
     - 0.445
     - 0.182
   * - ``clk_tdc``
     - 1.469
     - 1.818
     - 0.966
     - 1.170
     - 0.669
     - 0.810
     - 0.348
     - 0.141
   * - ``clk_fab``
     - 1.661
     - 1.757
     - 1.081
     - 1.104
     - 0.746
     - 0.758
     - 0.096
     - 0.012

The specification allows 0.6 ns of skew and 2.7 ns of insertion. The typical
corner's skew is 0.254 ns (core), 0.204 ns (TDC) and 0.023 ns (fabric). The
earliest sinks of ``clk_core`` and ``clk_tdc`` are macro clock pins, which
the tree delivers early for hold. The trees have 10,720 sinks on
``clk_core`` (8 of them macro clock pins), 1,547 on ``clk_tdc`` (2) and 300
on ``clk_fab``. The wires are those of the routed layout, without the fill.

The chip top balances each clock to the mean clock arrival at the block's
registers, given below for each corner, and not to the latest sink above.
The port budgets are counted from this mean. It is the mean, over the
rising-edge registers of the domain without the macros and clock gates, of
the middle of the early and late arrivals. Sign-off measured it as follows.
The clock report prints the same figures, and the SDC views carry the mean
that ``make views`` measured in the same way, both within 1 ps.

.. list-table:: Mean clock arrival at the registers (ns), release-1.0 sign-off
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk_core``
     - 1.878
     - 1.210
     - 0.829
   * - ``clk_tdc``
     - 1.693
     - 1.099
     - 0.760
   * - ``clk_fab``
     - 1.598
     - 1.037
     - 0.715

The mean lies 0.04 to 0.20 ns before the latest sink, because it leaves out
the derate and the spread of the tree. Both figures hold for a clock port
driven by an ``sg13g2_buf_2``. A chip driver with a sharper edge gives an
earlier arrival. With an ideal edge at the port the mean of ``clk_tdc`` at
the slow corner is 1.587 ns instead of 1.693 ns (run clock-arrival).

The chip top times its paths to and from the block with the Liberty view,
which is written without the driving cells and so follows the chip's own
edge at the pin. Its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
give the earliest and latest sink without the derate (1.294 and 1.626 ns for
``clk_tdc`` at the slow corner and the sharpest edge), not the mean. A chip
tree builder that takes a block's insertion from these arcs must be given
the mean instead, as the insertion of the block's clock pins.

The release-1.0 clock report timed the trees without wire parasitics and
read up to 0.335 ns earlier than sign-off's mean (``clk_tdc``, slow). The
figures above are from the corrected report, and the run record Clock
arrival against the clock report gives the cause and the figures before and
after.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Clocks and settings
     - Port budgets
   * - ``func``
     - The three clocks at their functional periods. ``scan_mode`` and
       ``scan_en`` at 0. Setup uncertainty 3% of each period, hold 50 ps,
       5% OCV derates
     - Tag bus input 4.5 ns on ``clk_tdc``, AHB-Lite 10 ns each way on
       ``clk_fab``, status outputs 4.0 ns on ``clk_core``. The scan ports
       take the budgets of the functional ports of their clock. The reset
       ports are bounded by one period of their own clock from the port
   * - ``shift``
     - All three clocks at 40 ns. ``scan_mode`` and ``scan_en`` at 1. Setup
       uncertainty 1.2 ns, hold 50 ps, 5% OCV derates
     - ``scan_in`` and ``scan_out`` 10 ns each way on the clock of their
       chain. The reset ports change within the first 10 ns after their
       own clock's edge (see `Reset timing`_). The functional ports keep their
       ``func`` budgets

For example, the new value of a tag bus input must reach its pin within
4.5 ns after the ``clk_tdc`` edge reaches the port registers, which at the
slow corner is 1.693 + 4.5 = 6.19 ns after the edge at the port, and the old
value must hold until the edge reaches those registers.

.. list-table:: Port slack per interface in func (ns), make timing-report on release-1.0
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Setup, slow
     - Hold, fast
   * - Tag bus inputs
     - 2.815
     - 0.295
   * - AHB-Lite inputs
     - 5.684
     - 0.224
   * - AHB-Lite outputs
     - 7.100
     - 0.227
   * - Status outputs
     - 2.679
     - 0.337
   * - Scan inputs
     - 2.258
     - 0.308
   * - Scan outputs
     - 2.392
     - 0.265

Sign-off of release-1.0 gave a worst setup slack of +1.414 ns at the slow
corner, in ``func``, and a worst hold slack of +0.118 ns at the fast corner,
in both modes.

Resets
------

``rst_core_n``, ``rst_tdc_n`` and ``rst_fab_n`` are active low. Each is
asserted asynchronously and released through the domain's reset synchronizer
on its ungated clock, so the release takes effect at the second edge of that
clock after the port rises and needs no timing relation to it. The port
clock must run for the release to complete.

At power-up all three resets are held low while the clocks run and are then
released. After the release ``ahb_hreadyout`` rises two ``clk_fab`` edges
after ``rst_fab_n``, and the core clears both count halves in 512 core cycles
before it takes a tag. The chip's reset controller may then assert any of
the three resets alone while the others run, in any order and at any time,
as long as the port clocks keep to the range in `What the chip top
provides`_. What each reset does, and how firmware follows it, is given in
the domain resets table of `Interface <interface.rst>`__ and in
`Firmware sequences <firmware.rst>`__.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Reset sequence
     - Run that exercises it
   * - All three low for 200 ns with the clocks running, released in the
       order fabric, TDC, core
     - Every testbench run and ``make stop-restart``
   * - All three low from time zero, released one after the other, with
       every control output checked for an unknown value afterwards
     - ``make reset-x``
   * - Each domain reset alone, in traffic, with an access at the first
       edge after the release
     - ``+test=reset_tdc``, ``+test=reset_core``, ``+test=reset_fab``,
       ``make stop-restart`` (20 of each)
   * - Three TDC resets within ten edges of a 160 ns core clock (outside the
       clock range, at the phases that the run sets), and a TDC reset with the
       core clock stopped
     - ``+test=reset_tdc``
   * - TDC and core resets overlapping, in either order
     - ``+test=reset_core``

The testbench runs apply domain resets from 2 ns to 6 µs long. In functional
use ``scan_mode`` and ``scan_en`` are held at 0.

Reset timing
~~~~~~~~~~~~

In ``func`` the chip top does not time the reset ports against any clock.
Assertion is asynchronous and may come at any time. Inside the block each
port reaches only the two stages of its domain's synchronizer and, in the
core domain, the three release flops, and the ``func`` constraints bound
that path by one period of the port's clock. The rest of the domain is reset
from those flops. The release takes effect at the second rising edge of the
port's clock after the port rises, or one edge later if the first stage goes
metastable, so the chip top can declare the three ports asynchronous in its
own constraints.

In ``shift`` the reset ports are timed like ``scan_in``. A reset port changes
only within the first 10 ns after the rising edge of its own domain's shift
clock, counted from the mean clock arrival at that domain's registers, and
holds its value for the rest of the 40 ns cycle. This applies to assertion
and release alike, because in ``scan_mode`` the port drives every
asynchronously reset flop of its domain directly, past the synchronizer and
the release flops, and recovery and removal are timed there against the
window. From release 1.1 each reset port reaches only the flops of its own
domain in ``scan_mode``. The three ports are then independent, and each is
timed against its own shift clock alone.

In release 1.0 ``rst_core_n`` and ``rst_tdc_n`` also reached the reset flops
of their fabric link senders (``request``, ``u_request_reset_sync`` and
``u_target_reset_sync``) in ``scan_mode``. These run on ``clk_fab``, and
their reset paths were bounded only as clock crossings, by one shift period.
With release 1.0 a change of either port in ``scan_mode`` therefore also
resets or releases those fabric flops, untimed against ``clk_fab``.

.. list-table:: Reset ports in shift, slack (ns), make timing-report on release-1.0
   :header-rows: 1
   :widths: 25 25 25 25

   * - Port
     - Recovery, slow
     - Removal, slow
     - Removal, fast
   * - ``rst_core_n``
     - 23.771
     - 0.588
     - 0.239
   * - ``rst_tdc_n``
     - 23.187
     - 1.649
     - 0.664
   * - ``rst_fab_n``
     - 25.254
     - 0.373
     - 0.136

The fabric link-sender paths of release 1.0 had 25.030 ns of slack against
their 40 ns bound at the slow corner (``rst_core_n`` to
``u_ahb_slave.u_core_sender.u_target_reset_sync``).

The specification sets no minimum reset width, and neither sign-off nor the
project's timing report checks a pulse width at the reset ports. The reset
pins of the kit's flops ask for a low pulse of 0.17 ns at the slow corner
with a sharp edge, and 0.85 ns with a 0.5 ns edge. In ``func`` the chip top
holds a reset low for at least 2 ns, the shortest pulse that the testbench
runs applied. In ``shift`` a pulse starts and ends within the window, so it
lasts at least 30 ns.

The views carry little of this. The Liberty views model ``func`` only. Each
reset port there has one ``setup_rising`` arc against its own clock, on the
rising (release) edge, which is the recovery of the synchronizer's first
stage as the model sees it through the clock insertion. At the slow corner
with the sharpest edges it is 0.521 ns for ``rst_tdc_n``, -0.227 ns for
``rst_core_n`` and -0.787 ns for ``rst_fab_n``. They carry no arc for the
assertion, no hold or removal arc (the constraints set hold false from the
ports), no minimum pulse width and nothing of ``shift``, and the view check
does not compare them. Because the release is synchronized, the chip top can
leave this arc untimed. The ``func`` SDC view keeps the one-period bound
from each port. The ``shift`` SDC view holds the window as input delays of 0
and 10 ns on the port's own clock, each plus the domain's mean arrival at
the corner that ``badile_mtc_corner`` selects, so the chip top times the reset
ports in ``shift`` with that view and the netlist.

Scan
----

The block has eight chains, each within one clock domain, so no lockup latch
is needed. For shift, ``scan_mode`` and ``scan_en`` are 1 and all three
clocks run at 40 ns (25 MHz). In ``scan_mode`` the root clock gates are open
and every band reset is taken straight from its reset port, past the release
flops and synchronizers. ``scan_out[i]`` shows the bit applied at
``scan_in[i]`` exactly ``L`` rising edges of the chain's clock earlier.

.. list-table:: Chains, make scan-shift on the release-1.0 netlist
   :header-rows: 1
   :widths: 20 25 25 30

   * - Chain
     - Clock
     - Length ``L``
     - Ports
   * - 0, 2, 4
     - ``clk_core``
     - 1,782 each
     - ``scan_in[i]``, ``scan_out[i]``
   * - 1, 3, 5
     - ``clk_core``
     - 1,783 each
     - ``scan_in[i]``, ``scan_out[i]``
   * - 6
     - ``clk_tdc``
     - 1,531
     - ``scan_in[6]``, ``scan_out[6]``
   * - 7
     - ``clk_fab``
     - 289
     - ``scan_in[7]``, ``scan_out[7]``

``make scan-shift`` traced each chain through the final netlist, found all
12,515 scan flops in a chain, and shifted 5,541 cycles of fixed and random
data through all eight chains with no mismatch. In that simulation the three
clocks run in phase, ``scan_in`` changes at the falling edge and
``scan_out`` is sampled before the rising edge. The first stages of the
synchronizers and the three core reset release flops are in no chain. The
chain order comes with the stitched netlist.

The reset ports are held high (released) while the chains shift, because in
``scan_mode`` a low reset port clears the scan flops of its domain directly.
A reset in ``scan_mode`` is applied between shifts and changes only within
the window given in `Reset timing`_. From release 1.1 it clears only its own
domain's chains. In release 1.0 ``rst_core_n`` and ``rst_tdc_n`` also
cleared the fabric link-sender flops of chain 7.

The constraints time shift only. Capture with ``scan_en`` at 0 in
``scan_mode`` is not a timed mode of the block. Before functional use after
scan, the chip leaves ``scan_mode`` and then holds all three resets low
together, each over at least two edges of its own clock, as at power-up. The
formal check of the link senders after scan (``make eco-formal-sender``)
assumes exactly this sequence. ``+test=registers`` sets
``scan_mode``, pulses each reset, leaves ``scan_mode`` and runs the power-up
reset, after which the block reads its reset values.

SRAM models and estimates
-------------------------

The PDK ships Liberty views of the three SRAM macros used here at the slow,
typical and fast corners, each with tables of its own. Every timing figure on
this page, and the Liberty views of the block, use the macro view of their
own corner, so no timing figure rests on a typical-only macro model. The fast
corner pairs macro views at -55 °C with cell views at -40 °C, as the PDK
provides them.

The macro power in those views is a fixed energy for each kind of access,
with no leakage. The power figure of 87.8 mW, of which the macros take
3.9 mW, is therefore an estimate, and so are the supply current and the
static drop, which are computed from it. The testbench runs and the
stop-and-restart bench simulate the macros with the PDK's behavioural models
and no delays, so the bench's narrowest gated clock pulse (50% of the period,
``make stop-restart`` on the release-1.0 netlist) holds for the logic and not
for the clock gate's timing.

What the chip top provides
--------------------------

* ``clk_core`` from the clock pad, ``clk_tdc`` from the TDC front end with
  the tag bus, and ``clk_fab`` from the bus fabric, each running freely to
  its port on the south edge.
* Port clocks with no period more than three times another's, the range
  within which the domain resets and their handshakes hold (`Specification
  <specification.rst>`__, section "Resets").
* Active-low resets that may be asserted asynchronously and alone, each
  held low for at least 2 ns, and in ``shift`` changed only within the
  window of `Reset timing`_.
* A tag bus that meets its budget and presents tags in time order, as
  `Interface <interface.rst>`__ requires.
* An AHB-Lite interconnect that holds the first address phase after a fabric
  reset until ``ahb_hreadyout`` is 1, and that does not time out a transfer
  held in wait states by ``RESTART`` or by the clear of both halves after a
  core reset.
* ``scan_mode`` and ``scan_en`` at 0 in functional use.
* The monitor in the keep-out, with its own wiring below TopMetal1, leaving
  the region across the north and east edges.
* Supply to the 25 TopMetal2 pin shapes of each net within the chip's share
  of the static drop.
* Firmware that follows `Firmware sequences <firmware.rst>`__.

The 140 MHz grade (release 1.2)
-------------------------------

Release 1.2 is a second grade of the block with ``clk_core`` at 7.142 ns,
laid out anew in the outline, pins and keep-out of release 1.1, so that the
chip top can place either grade in the same place. Its views are in
``views/grade140/`` (``make grade140-views``); its LEF matches release 1.1's
in size, every pin and the obstructions (``make grade140-lef-match``, 11 of
11). Every other clock, budget and protocol on this page holds for it as it
stands. What differs for the chip top, from the grade's release run
(``runs/grade140-closure.rst``):

* ``clk_core`` at up to 140 MHz. The core clock insertion that the grade's
  SDC views carry, the mean arrival at the registers that the chip top
  balances to, is 1.753, 1.139 and 0.787 ns at the slow, typical and fast
  corners (release 1.1: see its views); ``clk_tdc`` 1.560, 1.015 and
  0.702 ns and ``clk_fab`` 1.331, 0.866 and 0.600 ns. The latest ``clk_core``
  sink arrives at 2.199 ns at the slow corner, on derated arrivals.
* The read of the tag FIFO takes two core cycles (`Specification
  <specification.rst>`__, section "Tag FIFO"); throughput in the bench's
  workload is 2,155 thousand tags per second of busy time at 140 MHz.
* The scan enable port drives a ``sg13g2_buf_16`` and a buffer tree six
  cells deep to its 12,516 scan flops. ``scan_en`` is held constant in both
  timed modes, so its delay from the port is not timed, in this grade as in
  release 1.1; at the 40 ns shift clock the chip top changes it well away
  from the clock edges.
* Power at the typical corner in the workload is 97.6 mW (release 1.1:
  87.8 mW), from the same kind of estimate as above.

The low-power part (release 1.3)
--------------------------------

Release 1.3 is the 115 MHz design of release 1.1 with 192 unit clock gates on
the register groups that load on one exact condition, laid out anew in an
outline of its own. Function, ports, registers, cycle counts, clocks, budgets
and protocols on this page hold for it as they stand. Its views are in
``views/lowpower/`` (``make lowpower-views``). What differs for the chip
top, from its release run (``runs/lowpower-closure.rst``):

* Outline. The die is 2,169.92 x 1,811.72 µm (3.931 mm², release 1.1:
  4.319 mm²), derived at 52% starting utilization of the part's own
  synthesized area, 1.2 to 1, with the 300 x 300 µm keep-out in its
  north-east corner. The 180 signal pins keep release 1.1's edges and their
  order along each edge, at new positions; the LEF comparison by pin order
  (``make lowpower-lef-match``) holds the pin names, directions, layers,
  shape sizes, edges and order and the keep-out, and reports the size. The
  chip top's routes to the block keep their order but not their positions.
* Clock insertion. The mean arrival at the registers that the SDC views
  carry is 2.190, 1.426 and 0.986 ns for ``clk_core`` at the slow, typical
  and fast corners, 1.814, 1.180 and 0.814 ns for ``clk_tdc`` and 1.589,
  1.037 and 0.712 ns for ``clk_fab``. The latest ``clk_core`` sink arrives at
  2.396 ns at the slow corner, behind a unit gate or not.
* Clock gates. Each unit gate takes its domain's clock after the root gate,
  its enable from its own domain, and ``scan_en`` on its test enable, so
  every chain shifts while ``scan_en`` is high. In the scan capture mode
  (``scan_mode`` high, ``scan_en`` low) a unit gate follows its enable, as in
  function; the specification's table of gated groups lists them. Nothing
  changes at the block's ports.
* Power at the typical corner in the workload is 34.6 mW (release 1.1:
  87.9 mW), from the same kind of estimate as above: clock 14.9, sequential
  14.0, combinational 1.8 and macros 3.9 mW. The static drop is 0.077% on
  ``VDD`` and 0.068% on ``VSS``.

The low-power part with spare cells (release 1.4)
--------------------------------------------------

Release 1.4 is release 1.3's synthesized netlist laid out again in release
1.3's outline with release 1.3's pins, shape for shape, and with islands of
spare cells for later metal-only changes. Function, ports, registers, clocks,
budgets and protocols are those of release 1.3. Its views are in
``views/spare/`` (``make spare-views``). The chip top can take release 1.4 in
place of release 1.3 without moving or rerouting anything: sign-off's frozen
check holds the outline, ports, pin shapes and pin order to release 1.3's
final DEF, and the LEF comparison by pin order (``make spare-check-views``)
holds the abstract to release 1.3's. What differs for the chip top, from its
release run (``runs/spare-closure.rst``):

* Clock insertion. The mean arrival at the registers that the SDC views
  carry is 2.163, 1.400 and 0.963 ns for ``clk_core`` at the slow, typical
  and fast corners, 1.990, 1.299 and 0.903 ns for ``clk_tdc`` and 1.570,
  1.020 and 0.698 ns for ``clk_fab``.
* Scan chains. The eight chains keep their ports and domains, but each is
  stitched by clock gate group, so the order of the flops along a chain
  differs from release 1.3. Test patterns must be generated from release
  1.4's netlist.

Spare cells
~~~~~~~~~~~

Ninety-nine islands sit over the logic bands, in rows fitted to each band
between the macro strips (one row in the south strip, two, three and two rows
in the bands above it) with islands added in the columns beside the macros,
so that every standard-cell site of the bands lies within 150 µm, by
Manhattan distance, of a spare of each kind (``make spare-distance``). An
island is three rows high and 16.8 µm wide and holds the cells below, 180 µm²
in all. No island lies in a macro strip, a halo or the keep-out.

.. list-table:: Cells of an island
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Instance names
   * - ``sg13g2_inv_2``
     - 2
     - ``spare_N_inverter_0``, ``spare_N_inverter_1``
   * - ``sg13g2_nand2_1``
     - 2
     - ``spare_N_nand_0``, ``spare_N_nand_1``
   * - ``sg13g2_nor2_1``
     - 2
     - ``spare_N_nor_0``, ``spare_N_nor_1``
   * - ``sg13g2_a21oi_1``
     - 1
     - ``spare_N_aoi``
   * - ``sg13g2_mux2_1``
     - 1
     - ``spare_N_mux``
   * - ``sg13g2_xor2_1``
     - 1
     - ``spare_N_xor``
   * - ``sg13g2_buf_2``
     - 1
     - ``spare_N_buffer``
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - ``spare_N_flop``
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1, 2
     - ``spare_N_tie_high``, ``spare_N_tie_low_0``, ``spare_N_tie_low_1``

Every input is tied by the island's own tie cells (nets
``spare_N_tie_high_net``, ``spare_N_tie_low_0_net`` and
``spare_N_tie_low_1_net``) and every output is left open. The flop's clock,
data and scan pins are tied low and its reset is tied high, so it is on no
scan chain and no clock tree. The checks that read every flop (the chain
trace, the clock report, the reset-pin list and the floorplan check) name
these flops as spares and fail on any other flop off a chain or a tree.
The base layers stay as they are in a metal-only change. A change picks the
nearest island, disconnects the pins it needs from their tie net and
connects them to the design's nets, and routes only the changed nets again:
an incremental global route of those nets, then detailed routing with the
other wires kept. A register added by a change takes a spare flop, with its
clock pin on a leaf net of its domain's tree, its reset pin on the band's
reset tree, its scan enable on the nearest leaf of the scan enable tree, and
its scan data pin between two neighbouring flops of a chain of its own
domain, so that it joins that chain.

Releases 1.5 and 1.6
--------------------

Releases 1.5 and 1.6 are releases 1.4 and 1.2 with ``FLUSH`` and
``RESTART`` mended: both commands now complete while tags keep arriving, and
a reset of a target domain between their steps ends them in ERROR, as the
interface specifies. Ports, registers, clocks, budgets and every other
behaviour are those of the release each replaces, and so are the outline,
the pin shapes and the pin order, which sign-off's frozen check holds to
release 1.3's and release 1.1's final DEFs. The views are in
``views/part15/`` and ``views/grade16/``. What differs for the chip top:

* Clock insertion. The mean arrival at the registers that the SDC views
  carry is, at the slow, typical and fast corners, 2.414, 1.546 and 1.051 ns
  for ``clk_core`` in release 1.5 (1.767, 1.145 and 0.792 ns in release
  1.6), 1.881, 1.248 and 0.875 ns for ``clk_tdc`` (1.498, 0.970 and
  0.670 ns) and 1.619, 1.042 and 0.705 ns for ``clk_fab`` (1.387, 0.901 and
  0.624 ns).
* Scan chains keep their ports and domains. The order of the flops along a
  chain is each release's own, so test patterns must be generated from its
  netlist.
* Release 1.5 keeps release 1.4's 99 spare islands in the same places.
* Release 1.5 is not signed off: its standard cells take 1,298,067 µm²
  against the goal of 1,287,400 µm² (``runs/repair-closure.rst``).

