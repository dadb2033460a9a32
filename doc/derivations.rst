Sizes and margins
=================

The outline, the SRAM timing margins, the clock insertion budget, the
throughput and the port clock ratio of the domain resets of Badile-MTC are
derived here. The macro figures come from the LEF and Liberty views of the
SG13G2 SRAM macros in the PDK, and the cell figures from the PDK's
standard-cell Liberty views, at the corners named in each table. No figure on
this page comes from a layout run. Measured figures replace them in runs/ as
the flow reaches each stage, and the cell area below is an estimate until the
first synthesis run.

Outline
-------

Utilization is the area of the standard cells and macros over the core area
less the 300 x 300 µm keep-out. It is 52% at the floorplan, and the core has a
width to height ratio of 1.2.

.. list-table:: Macro area (LEF sizes)
   :header-rows: 1
   :widths: 38 8 22 16 16

   * - Macro
     - Count
     - Size (µm)
     - Each (µm²)
     - Total (µm²)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2
     - 685.49 x 219.77
     - 150,650
     - 301,300
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - 784.48 x 118.78
     - 93,181
     - 186,361
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - 784.48 x 191.34
     - 150,102
     - 600,410
   * - All macros
     - 8
     -
     -
     - 1,088,071

.. list-table:: Core area
   :header-rows: 1
   :widths: 44 18 38

   * - Item
     - Area (mm²)
     - Source
   * - Macros
     - 1.088
     - LEF sizes above
   * - Standard cells
     - **0.900**
     - **Estimate.** Replaced by the cell area of the first synthesis run
   * - Cells and macros
     - 1.988
     - sum
   * - Core less keep-out
     - 3.823
     - 1.988 / 0.52
   * - Keep-out
     - 0.090
     - 0.3 x 0.3
   * - Core
     - 3.913
     - 3.823 + 0.090
   * - Width x height
     - 2.167 x 1.806 mm
     - height = (3.913 / 1.2)\ :sup:`1/2`, width = 1.2 x height

Every 0.1 mm² of cells above the estimate adds 0.19 mm² of core, which is
about 53 µm of width and 44 µm of height. The keep-out lies in the corner of
the die, so with the 10 µm core margin only 290 x 290 µm of it is inside the
core. The difference of 5,900 µm² is below 0.2% of the core and is ignored
here.

The estimate is dominated by flops. Every SG13G2 flop has a reset pin, so a
flop without a reset is a scan flop (``sg13g2_sdfrbpq_1``, 63.50 µm²) with its
reset tied high (``sg13g2_tiehi``, 7.26 µm²). Counting one tie cell for each
flop, which is pessimistic, gives about 71 µm² per flop. The level state alone
takes 4,764 flops, or 0.34 mm².

.. list-table:: Level state flops
   :header-rows: 1
   :widths: 40 30 30

   * - Field
     - Bits per channel
     - Sum over levels
   * - Window valid flag, levels 0 to 31
     - 1
     - 32
   * - Newest bin, levels 0 to 31
     - 40 - k
     - 784
   * - Pending weight and valid, levels 0 to 30
     - 13
     - 403
   * - Final bin, weight and valid, levels 1 to 31
     - (40 - k) + 13
     - 1,147
   * - One channel
     -
     - 2,366
   * - Two channels and 32 saturation flags
     -
     - 4,764

The pending bin is not stored, since it is always the newest bin shifted right
by one. Storing it would add 744 flops per channel.

The macro rows fit the core width as follows, with 20 µm halos and the 150 µm
spine between the two macros of each row.

.. list-table:: Macro rows (µm)
   :header-rows: 1
   :widths: 22 52 13 13

   * - Row
     - Width used
     - Used
     - Spare
   * - FIFO
     - 20 + 685.49 + 150 + 685.49 + 20 + 300 (keep-out)
     - 1,861
     - 306
   * - Window, count
     - 20 + 784.48 + 150 + 784.48 + 20
     - 1,759
     - 408

With the spine on the centre line of the core, the halo of ``u_fifo_hi`` ends
3 µm short of the keep-out and the east column beside the window and count
rows is 204 µm wide. Moving the spine west widens that column by the same
amount. The four macro rows and their halos take 881 µm of the 1,806 µm
height, which leaves 925 µm for bands A, B and C and the south strip.

Planned size
------------

The planned size of Badile-MTC is 62,000 cells with LANES = 8, the figure
locked in the sign-off limits. It takes over from the requirements' figure of
about 31,000 cells and from the 0.90 mm² estimate above as the plan. It rests
on the synthesis of the frozen RTL (commit 0c07a9f) in run route-3, which
gives 62,549 cells. These are 62,541 standard cells with 12,550 registers and
1.067 mm² of area, and the eight macros. The sign-off size check counts the
cells with buffers and ties aside (56,295 in that run) and allows 1.5 times
the plan.

Each register falls into its unit by its RTL name, and each gate that
synthesis left unnamed falls into the unit that reads its output
(``make size-by-unit``, recorded in ``runs/size.rst``).

.. list-table:: Synthesized cells by unit, LANES = 8, run route-3
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Cells
     - Registers
     - Area (µm²)
     - Share of cells
   * - Ingress
     - 4,709
     - 1,015
     - 83,115
     - 7.5%
   * - FIFO write side
     - 129
     - 57
     - 3,578
     - 0.2%
   * - FIFO read side
     - 534
     - 184
     - 12,186
     - 0.9%
   * - Scheduler and level state
     - 24,503
     - 5,219
     - 429,188
     - 39.2%
   * - Window stage
     - 6,519
     - 1,198
     - 106,873
     - 10.4%
   * - Lanes (eight)
     - 5,193
     - 392
     - 64,714
     - 8.3%
   * - Count stages
     - 16,280
     - 3,395
     - 281,360
     - 26.0%
   * - Engine control (counters, status, readout)
     - 1,147
     - 225
     - 19,295
     - 1.8%
   * - Host side (AHB slave, TDC registers, links)
     - 3,487
     - 854
     - 65,778
     - 5.6%
   * - Clocking and resets
     - 30
     - 11
     - 864
     - 0.05%
   * - Tie cells
     - 10
     -
     - 73
     - 0.02%
   * - Standard cells
     - 62,541
     - 12,550
     - 1,067,022
     - 100%

Layout adds to this count. The routed netlist of route-3 has 79,049 standard
cells and 1.396 mm² of them. Scan adds 2,601 buffers and 0.182 mm² of scan
flop area over the plain flops, the clock trees 2,501 buffers, tie cells and
the buffers that spread their constants 3,710 cells, and repair and port
buffers 14,390. In exchange the placement removes 6,686 of the synthesized
buffers and inverters. Fill cells come on top and are not counted.

The estimate was low. It priced each flop well, but not the logic that the
library puts around it. IHP has no flop with an enable, and 11,159 of the
12,550 registers have one, so synthesis places a hold multiplexer in front of
each. For 8,669 of them this is an ``sg13g2_a22oi_1`` and an inverter. The
registers and these two gates alone come to about 30,000 cells, the whole of
the old estimate, before any datapath logic. Every flop also has a reset
pin, so the 11,315 registers without a reset are full reset flops whose pin is
held high, through one tie cell after synthesis and 2,060 tie buffers after
layout. Scan and the clock trees add cells only in layout. The lanes are a
small term of about 650 cells each. The whole design has five cells per
register, and the level state and count stages, which hold 69% of the
registers, have 4.7 and 4.8.

SRAM read path
--------------

At the slow corner the read data of the macros appear well into the core
period. The table values are for a clock transition of 0.1 to 0.2 ns and a
load of 5 to 10 fF.

.. list-table:: Read data delay after the clock, slow corner
   :header-rows: 1
   :widths: 46 27 27

   * - Macro
     - Rise (ns)
     - Fall (ns)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 6.61 to 6.63
     - 6.49 to 6.52
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 6.47 to 6.50
     - 6.35 to 6.38
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 5.20 to 5.24
     - 5.09 to 5.12

.. list-table:: Read path budget, core clock, slow corner
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ns
     - Left (ns)
   * - Period
     - 8.695
     - 8.695
   * - Setup uncertainty, 3% of the period
     - 0.261
     - 8.434
   * - Capture flop setup (``sg13g2_sdfrbpq_1``)
     - 0.36
     - 8.074
   * - Read data 6.6 ns with 5% OCV derate
     - 6.93
     - 1.144
   * - Skew between macro and flop, at the domain limit
     - 0.6
     - 0.544

One level of logic costs 0.15 to 0.3 ns at this corner, so logic before the
first flop would leave almost nothing for skew and wire. Every read data bit
therefore goes straight into a flop placed at the macro's pins. The window
macros are 1.4 ns faster, and the same rule keeps all eight macros alike.

SRAM input hold
---------------

The macros' input hold is long compared with a flop's clock-to-output delay.
For the data and mask inputs it is about 1.0 ns at the slow corner and 0.4 ns
at the fast corner (fast corner at 1.32 V, -55 °C for the macros and
-40 °C for the cells). The address inputs need about 0.85 and 0.35 ns. The
fix has two parts. The clock tree delivers the macro clock pins earlier than
the flops that launch into them (useful skew), and a delay cell is added on
each input that still fails.

.. list-table:: Hold at the macro data inputs
   :header-rows: 1
   :widths: 56 22 22

   * - Item
     - Slow (ns)
     - Fast (ns)
   * - Macro input hold
     - 1.00
     - 0.41
   * - Hold uncertainty
     - 0.05
     - 0.05
   * - Required after the clock
     - 1.05
     - 0.46
   * - Launch flop clock to output, 5% early derate
     - 0.37
     - 0.16
   * - Shortfall without skew
     - 0.68
     - 0.30
   * - Useful skew, macro clock pin early
     - 0.30
     - 0.13
   * - Shortfall with skew
     - 0.38
     - 0.17
   * - One ``sg13g2_dlygate4sd3_1``
     - 0.54
     - 0.24
   * - Margin
     - 0.16
     - 0.07

The fast corner skew assumes that a clock buffer there has 0.45 times its
slow corner delay, which is the ratio for ``sg13g2_buf_16`` at equal slew and
load. The 0.3 ns early arrival uses half of the 0.6 ns skew
limit, so every other sink of the domain must be balanced within 0.3 ns. It
also adds 0.3 ns to the read path margin above and takes 0.3 ns from the
paths into the macro inputs, whose setup requirement is at most about 0.45 ns
at moderate slews. Up to about 950 macro inputs are driven by logic, fewer
where a write mask is constant, so the delay cells take at most about
0.016 mm².

Clock insertion
---------------

Insertion delay is at most 2.7 ns for each clock, root gate included. The
clock ports sit at the south end of the spine, near the middle of the south
edge (x = 1,083 µm). The FIFO macros sit at the north edge with their pins
facing down, 1,586 µm above the south edge. Their clock pins lie 328 to
358 µm from each macro's west edge, which puts them 403 to 433 µm either side
of the spine when both macros stand beside it.

.. list-table:: Distances from the clock ports
   :header-rows: 1
   :widths: 50 25 25

   * - Sink
     - Manhattan (mm)
     - Clocks
   * - FIFO macro clock pins
     - 1.59 + 0.43 = 2.02
     - ``clk_tdc``, ``clk_core``
   * - North-west corner of band A
     - 1.57 + 1.08 = 2.65
     - ``clk_tdc``, ``clk_core``
   * - Band A below the keep-out, east edge
     - 1.51 + 1.08 = 2.59
     - ``clk_tdc``, ``clk_core``

.. list-table:: Insertion budget at the slow corner (ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Item
     - Stock, 2.02 mm
     - Stock, 2.65 mm
     - Large, 2.02 mm
     - Large, 2.65 mm
   * - Root gate (``sg13g2_slgcp_1``)
     - 0.35
     - 0.35
     - 0.35
     - 0.35
   * - Trunk, 0.8 or 0.25 ns/mm
     - 1.62
     - 2.12
     - 0.51
     - 0.66
   * - Leaf levels
     - 0.50
     - 0.50
     - 0.50
     - 0.50
   * - Insertion
     - 2.47
     - 2.97
     - 1.36
     - 1.51
   * - Margin to 2.7 ns
     - 0.23
     - -0.27
     - 1.34
     - 1.19

A trunk with buffers at the stock spacing misses the limit at the far corners
of band A. Large buffers about 1 mm apart on upper-layer wire cost about
0.25 ns/mm and leave more than 1.1 ns.

Throughput
----------

The workload is two channels of Poisson photons at 0.8 million tags per second
each. A tag visits level 0, and a level ``k`` bin visits level ``k`` once,
whatever number of tags it merged. With ``r`` = 0.8 x 10\ :sup:`6` /s and a
level ``k`` bin of ``B`` = 2\ :sup:`k` x 10 ps, a channel visits level ``k``
(1 - e\ :sup:`-rB`) / B times per second, which is r x (1 - e\ :sup:`-rB`) /
(rB).

.. list-table:: Visits per tag, cumulative from level 0
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Up to level
     - 14
     - 16
     - 18
     - 31
   * - Visits per tag
     - 14.87
     - 16.53
     - 17.57
     - 18.04

.. list-table:: Core cycles per second
   :header-rows: 1
   :widths: 52 48

   * - Item
     - Figure
   * - Tags
     - 2 x 0.8 = 1.6 million/s
   * - Visits
     - 1.6 x 18.04 = 28.87 million/s
   * - Window stage, 3 cycles a visit
     - 86.6 million, 75.3% of 115 million
   * - Nonzero products (16 bins, each nonzero with probability
       1 - e\ :sup:`-rB`)
     - about 50 million/s
   * - Count stage, busiest macro, products spread evenly
     - 50 / 4 x 2 = 25 million
   * - Count stage, each visit waiting for its busiest macro
     - 38.7 million
   * - Window and count stages in series
     - 86.6 + 25.0 = 111.6 to 86.6 + 38.7 = 125.3 million
   * - Capacity with 8 lanes, per second of busy time
     - 115 / (3 x 18.04) = 2.13 million tags

A count macro takes two updates in four cycles, so each update costs it two
cycles. With the stages in series even the lower figure leaves only 3% of the
clock for every other stall, and the likely one exceeds it. The count stage
therefore runs decoupled, behind its own queues, and only stalls the window
stage when a queue is full.

Eight lanes finish a visit's 16 lags in two cycles, which the three window
cycles hide. Four lanes need four cycles a visit, or 4 x 28.87 = 115.5
million cycles per second, and miss the 115 MHz clock. Sixteen lanes gain
nothing over eight. The capacity of 2.13 million tags per busy second is an
upper bound, since each tag also costs the FIFO read and the order check.

Weight saturation
-----------------

A level ``k`` bin of one channel holds on average
0.8 x 10\ :sup:`6` x 2\ :sup:`k` x 10 ps photons at the target rate.

.. list-table:: Mean photons per bin at 0.8 million tags/s
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - 28
     - 29
     - 30
     - 31
   * - Photons
     - 2,147
     - 4,295
     - 8,590
     - 17,180

Levels 29 to 31 exceed the 12-bit weight limit of 4,095 and set their
saturation flags. Level 28 stays 42 standard deviations below the limit and
never saturates. A flag is set when two bins of the level below merge, and a
bin reaches its level only after the next bin of the level below has
completed. From the start of a stream all three flags are therefore set
within 2\ :sup:`32` x 10 ps = 42.9 ms of tag time, about 68,700 tags at the
target rate.

Time wrap
---------

The 40-bit time at 10 ps wraps every 2\ :sup:`40` x 10 ps = 10.995 s. A
comparison by the sign of the difference is right up to
(2\ :sup:`39` - 1) x 10 ps = 5.498 s. Bins of level ``k`` have
40 - ``k`` bits and 2\ :sup:`k` times the width, so every level wraps at
10.995 s and compares correctly up to 5.498 s. Sixteen bins of level 31 span
0.34 s, so a window of a silent channel is invalidated long before its bins
become ambiguous, as long as the other channel keeps visiting that level.

Port clock ratio
----------------

Two handshakes after a TDC or core reset depend on one side sampling a low
level that the other side holds for a fixed number of edges of its own clock.
The level is low from the reset's assertion. Its edges are counted from the
rise of the reset port, and for the link from the target's synchronized
release. A level is sampled for certain when it stays low longer than one
period of the sampling clock.

.. list-table:: Low levels after a reset
   :header-rows: 1
   :widths: 22 34 12 16 16

   * - Level
     - Low until
     - Low for more than
     - Sampled by
     - Holds while
   * - Acknowledge of the FIFO write side after ``rst_tdc_n``
     - 5th ``clk_tdc`` edge: 2 of the reset synchronizer, 2 of the
       synchronizer of the read side's request, 1 of the acknowledge
       register
     - 4 ``T_tdc``
     - Read side, through a two-flop synchronizer
     - ``T_core < 4 T_tdc``
   * - Acknowledge of the FIFO read side after ``rst_core_n``
     - 6th ``clk_core`` edge: 2 of the reset synchronizer, 1 of the release
       flop, 2 of the request synchronizer, 1 of the register
     - 5 ``T_core``
     - Write side, through a two-flop synchronizer
     - ``T_tdc < 5 T_core``
   * - Request of a link sender after the target's release
     - 6th ``clk_fab`` edge: 4 of the two reset synchronizers that guard the
       request, 1 to enter the setup state, 1 to raise the request
     - 5 ``T_fab``
     - Receiver, at its first edge after the release, one period of its
       clock after it
     - ``T_core < 5 T_fab``, ``T_tdc < 5 T_fab``

A FIFO side is armed only once it has seen the other side's acknowledge low.
A side that misses the low level keeps its own acknowledge up, both sides then
hold request and acknowledge high with neither armed, and no tag passes until
a further reset. A link receiver that sees the request high at its first edge
waits for a low request that never comes, and the link answers no access
until the next reset of its domain.

The tightest condition is a ratio of 4. A bound of 3 keeps each low level more
than one period of the clock that holds it longer than the sampling period, so
an edge of the sampling clock falls at least half such a period inside the
level, clear of the synchronizer's setup and hold window. The functional
clocks are at most 2.3 times apart (``clk_fab`` against ``clk_core``), 2.8
times in the 140 MHz grade, and the shift clocks are equal.
