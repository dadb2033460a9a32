Integration
===========

Badile-MTC is delivered to the chip top as one hard block, ``badile_mtc``,
with its own clocks, resets, power grid and scan chains. The chip places the
process and temperature monitor inside the block's keep-out. Ports,
registers and bus behaviour are specified in `Interface <interface.rst>`__,
and the design itself in `Specification <specification.rst>`__.

Views
-----

The Makefile builds every view from a clean checkout of the repository and
the PDK.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Full layout of the block, merged with the standard cells and SRAM
       macros
   * - LEF
     - Abstract with the outline, pins, obstructions and the TopMetal2 power
       pins, open on Metal1 to Metal5 over the keep-out
   * - Liberty
     - Timing model at the slow and fast corners for ``func``
   * - Netlist
     - Verilog gate netlist of the routed block, scan chains stitched
   * - SPEF
     - Parasitics extracted from the routed block
   * - SDC
     - Block constraints for ``func`` and ``shift``

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Mode
     - Clocks and settings
     - Ports
   * - ``func``
     - ``clk_tdc`` 10.000 ns, ``clk_core`` 8.695 ns, ``clk_fab`` 20.000 ns,
       mutually asynchronous. ``scan_mode`` and ``scan_en`` at 0
     - Budgets for ``tag_*``, ``ahb_*`` and ``stat_*`` as in the
       specification's timing targets
   * - ``shift``
     - All three clocks at 40 ns. ``scan_mode`` and ``scan_en`` at 1
     - ``scan_in`` and ``scan_out`` budgets on the clock of each chain

The I/O budgets are counted from the mean arrival of the clock at the port
registers, so the block's insertion delay is part of the path that the chip
top sees. The Liberty view holds the pin timing with that delay included, and
the chip top must time the tag bus and AHB-Lite paths with it rather than
with the budgets alone. No path between two of the three clocks needs a
chip-level constraint, because every crossing is inside the block.

Clocks
------

Each clock enters on the south edge and passes a root clock gate before its
tree. The insertion delay, gate included, must stay within 2.7 ns and the
skew within 0.6 ns for each clock. The figures measured after clock tree
synthesis are recorded in runs/ and carried in the Liberty view. No clock
tree has been built yet, so no measured figure is given here.

``clk_tdc`` arrives with the tag bus, but its port is on the south edge and
the tag pins on the north edge. Its tree climbs about 1.6 mm to the tag capture
flops, and the chip top must route the tag bus against that arrival.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on its
horizontal TopMetal2 straps. The SRAM array supply is connected to ``VDD``
inside the block. Static IR drop within the block is at most 3% on each rail,
measured from the TopMetal2 pins. The drop of the chip grid up to those pins
adds to it, so the chip budget must leave the block its 3% share.

Keep-out
--------

The 300 x 300 µm region at the north-east corner of the block holds no block
cells and no block routing on Metal1 to Metal5. The monitor is placed there,
and its own wiring on those layers leaves the region across the block's north
and east edges, which bound it. Block power straps on TopMetal1 and TopMetal2
may cross the region, as the LEF view shows.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Ports
   * - North
     - ``tag_valid``, ``tag_channel``, ``tag_time[39:0]``,
       ``tag_micro[11:0]``, between the FIFO macros, west of the keep-out
   * - East
     - ``ahb_*``, below the keep-out
   * - South
     - ``clk_tdc``, ``clk_core``, ``clk_fab``, ``rst_tdc_n``,
       ``rst_core_n``, ``rst_fab_n``, ``scan_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``, ``stat_*``
   * - West
     - None

Exact pin positions and layers are in the LEF view.

Scan
----

The block has eight chains, each on one clock: chains 0 to 5 on
``clk_core``, chain 6 on ``clk_tdc`` and chain 7 on ``clk_fab``. They shift
at 25 MHz with ``scan_mode`` and ``scan_en`` at 1. In ``scan_mode`` the root
clock gates are open and every reset comes straight from its port, so the
reset ports must be held high during shift. The first stages of the
synchronizers and the three core reset release flops are not in any chain.
The order comes with the stitched netlist, and ``make scan-shift`` prints
each chain's length as it traces the netlist. The chains of one clock differ
by at most one flop.

What the chip top provides
--------------------------

* ``clk_core`` from the clock pad, ``clk_tdc`` from the TDC front end with
  the tag bus, and ``clk_fab`` from the bus fabric, each to its port on the
  south edge.
* Active-low resets that may be asserted asynchronously and alone. Their
  release is synchronized inside the block.
* A tag bus that meets its budget and presents tags in time order, as
  `Interface <interface.rst>`__ requires.
* An AHB-Lite interconnect that holds the first address phase after a fabric
  reset until ``ahb_hreadyout`` is 1. The block keeps ``ahb_hreadyout`` low
  during its reset.
* ``scan_mode`` and ``scan_en`` held at 0 in functional use.
* The monitor in the keep-out, and power to the TopMetal2 pins within the
  chip's IR budget.
* Firmware that follows `Firmware sequences <firmware.rst>`__.
