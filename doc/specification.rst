Specification
=============

Badile-MTC is the multi-tau photon correlator of a two-detector time-resolved
FCS instrument. It receives time-tagged photons from the TDC front end on the
same chip, merges the two detector channels into one stream in time order, and
accumulates their cross-correlation over 32 levels of 16 lags into 64-bit
counts. A host reads the counts and controls the block over a 32-bit AHB-Lite
slave. The block is built flat in IHP SG13G2 as one hard block,
``badile_mtc``, with eight SRAM macros and about 31,000 cells.

What is seen at the ports, the registers and the exact histogram rules are
given in `Interface <interface.rst>`__. The arithmetic behind the sizes and
margins quoted here is in `Sizes and margins <derivations.rst>`__.

.. list-table:: Main parameters
   :header-rows: 1
   :widths: 50 50

   * - Parameter
     - Value
   * - Channels
     - 2
   * - Tag time
     - 40 bits of 10 ps, wrapping every 10.995 s
   * - Microtime
     - 12 bits
   * - Levels, lags per level
     - 32, 16
   * - Bin weight
     - 12 bits, saturating at 4,095
   * - Counts
     - 64 bits, 2 halves x 2 signs x 32 levels x 16 lags
   * - Tag FIFO
     - 512 tags
   * - Lag lanes (``LANES``)
     - 8
   * - Sustained workload
     - 1.6 million tags/s over both channels

Clocks and modes
----------------

The block has three clocks, all mutually asynchronous and all entering on the
south edge.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Clock
     - Functional
     - Scan shift
     - Logic
   * - ``clk_tdc``
     - 100 MHz (10.000 ns)
     - 25 MHz (40 ns)
     - Tag capture, ingress, FIFO write port
   * - ``clk_core``
     - 115 MHz (8.695 ns)
     - 25 MHz (40 ns)
     - FIFO read port, correlation engine, count readout, status outputs
   * - ``clk_fab``
     - 50 MHz (20.000 ns)
     - 25 MHz (40 ns)
     - AHB-Lite slave, registers, senders of the domain links

There are two timing modes. In ``func`` the clocks run at their functional
rates with ``scan_mode`` and ``scan_en`` at 0. In ``shift`` both are 1 and
every clock has a 40 ns period.

.. list-table:: Timing targets
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Value
   * - Setup
     - Slow corner (1.08 V, 125 °C) with 5% OCV derates
   * - Hold
     - Slow and fast corners
   * - Setup uncertainty
     - 3% of the period
   * - Hold uncertainty
     - 50 ps
   * - Tag bus input delay (``clk_tdc``)
     - 4.5 ns
   * - AHB-Lite input and output delay (``clk_fab``)
     - 10 ns each
   * - Status output delay (``clk_core``)
     - 4.0 ns
   * - Clock skew
     - 0.6 ns per domain, macro clock pins included
   * - Clock insertion delay
     - 2.7 ns, root gate included
   * - Recovery, removal and clock gating checks
     - Met in both modes at both corners
   * - Static IR drop
     - 3% on each rail

The I/O delays are counted from the mean arrival of the clock at the port
registers. The scan ports have budgets of their own in ``shift``.

Clock structure
---------------

Every domain has the same structure. The clock port drives a root clock gate
(``mtc_clock_gate``, an ``sg13g2_slgcp_1``) whose test enable is
``scan_mode``, and the gate drives the domain's tree. The gate's enable comes
from a run flop clocked by the ungated clock. The run flop has no
asynchronous reset. The domain's synchronized reset sets it to run at an
ungated clock edge, and otherwise only the domain's link receiver changes it,
on a run or stop command. Because the enable changes only at clock edges and
the gate's latch follows it only while the clock is low, the gate passes
only whole clock pulses. A fabric reset leaves the run flops of the other
domains alone.

The ``clk_fab`` gate has its enable tied high, because a stopped bus clock
could never be started again from the bus. The gate stays in place so that
the three domains are built alike.

Resets
------

Each domain has an active-low reset port (``rst_tdc_n``, ``rst_core_n``,
``rst_fab_n``). Assertion is asynchronous. Release is synchronized by
``mtc_reset_sync`` on the ungated clock and takes effect at the second clock
edge after the port rises. Only control state is reset. Datapath and pipeline
registers have no reset.

In the core domain the synchronizer drives three release flops, one for each
floorplan band: ``u_release_fifo`` (FIFO band), ``u_release_engine`` (engine
band) and ``u_release_count`` (count band). Each release flop drives the reset
pins of its band, so the release reaches several thousand flops within one
core period from three sources placed in their bands. Assertion passes every
stage asynchronously. In ``scan_mode`` the reset of every band and every
domain is taken from its reset port, selected after the release flop or
synchronizer, so shifting can never reset anything. Each selection is an
``mtc_reset_select``, kept apart from the logic it feeds as the clock gates
and synchronizers are.

A reset of one domain returns that domain alone to its reset state, with its
clock running when the reset ends. It never starts, stops or resets logic in
another domain. The one effect on another domain is that a reset of
``clk_tdc`` or ``clk_core`` empties the tag FIFO. What every reset does as
seen from outside is listed in the domain resets table of
`Interface <interface.rst>`__.

FIFO reset handshake. The FIFO is emptied by a four-phase request and
acknowledge between its two sides. The side whose domain was reset clears its
own pointer, raises its request and holds it. The other side clears its
pointer at its next clock edge and acknowledges. The request stays up until
the acknowledge arrives, even while the other side's clock is stopped. Both
sides stay blocked until request and acknowledge are low again, the write
side reporting the FIFO full and the read side reporting it empty, each from
a register. After its own reset a side accepts an acknowledge only once it
has seen it low, because a high acknowledge may still answer the request from
before the reset. While the requesting side sees such a high acknowledge it
raises its own acknowledge, and a side never acknowledges while it sees the
other side's acknowledge, so the stale one falls while the request stays up.
The read side stays empty for one more edge after the write side's
acknowledge falls, since its copy of the write pointer lags its synchronizer
by one edge. A core reset while ``clk_tdc`` is stopped therefore
completes only when ``clk_tdc`` runs again, and no tag written before the
reset can reach the engine. The logic next to the FIFO is never reset
asynchronously by the other domain's reset, and a word in flight in the cycle
of the reset is either completed or counted as dropped.

Clock range. The domain resets and their handshakes hold while no port clock
period is more than three times another's. Beyond that, a FIFO side can miss
the low acknowledge of a side just reset, and a link receiver can miss the low
request after its own reset, and the FIFO or the link then stays blocked until
a further reset. The bound is derived in `Sizes and margins
<derivations.rst>`__, section "Port clock ratio".

Fabric reset. ``ahb_hreadyout`` is low from the assertion of ``rst_fab_n``
until the slave can take a transfer, two ``clk_fab`` edges after the release.
The first transfer after a fabric reset is therefore held, not lost.

Domain links
------------

Every access from the bus to the TDC or core domain, whether a register read,
a count read or a command, passes through a four-phase link. The sender is in
the fabric domain. The receiver runs on the target domain's ungated clock, so
it works while the domain's clock is stopped. It serves run and stop itself
by setting or clearing the run flop, and answers ERROR to every other
operation while the clock is stopped. With the clock running it hands the
operation to the domain's logic and returns the read data or the completion.

The sender drops its request and ends the transfer with ERROR when a
synchronized copy of the target's reset is asserted. After its own reset the
receiver ignores a request until it has seen it low. A reset on either side
can therefore neither replay nor invent an operation.

.. list-table:: Link operations
   :header-rows: 1
   :widths: 18 14 68

   * - Operation
     - Link
     - Action in the target domain
   * - ``OP_READ``
     - TDC, core
     - Returns a counter, an applied setting, the engine status or a count
   * - ``OP_APPLY``
     - TDC
     - Copies the offsets and gates into the TDC domain at one TDC cycle
   * - ``OP_FLUSH``
     - TDC
     - Sends every queued tag to the FIFO in merge order
   * - ``OP_RESTART``
     - core
     - Drains the FIFO, finishes the visits, then clears the level state and
       the order check
   * - ``OP_SWAP``, ``OP_CLEAR``
     - core
     - Swap the active half, clear the inactive half
   * - ``OP_RUN``, ``OP_STOP``
     - TDC, core
     - Set or clear the run flop, served while the clock is stopped

``RESTART`` is a fabric sequence. The fabric first checks that both clocks run
and both domains are out of reset, and answers ERROR without acting
otherwise. It then sends ``OP_FLUSH`` over the TDC link and, once that has
completed, ``OP_RESTART`` over the core link. The FIFO is drained before the
level state is cleared, so tags queued before a long dark pause are correlated
with the old state and cannot block the merge afterwards.

Settings that the TDC domain uses (offsets and gates) are written into fabric
registers and reach the TDC domain only through ``APPLY``. A fabric reset
alone therefore leaves acquisition and correlation running with the settings
in use.

Data flow
---------

::

   tag bus -> capture -> offset, gate -> queues (2 x 8) -> merge -> FIFO write
                                clk_tdc
   FIFO read -> order check -> scheduler -> window stage -> lanes -> count stage
                                clk_core
   AHB-Lite -> slave, registers (clk_fab) -> domain links -> TDC and core

Time comparison
~~~~~~~~~~~~~~~

Every ordering decision (merge, order check, scheduler, lag masks, window
age) compares two times by the sign of their difference modulo the width of
the times, as defined in `Interface <interface.rst>`__. The coarsener only
tests equality and is unaffected by the wrap. The comparison is right while
the times lie less than 5.5 s apart, and after a longer pause in the tag
stream firmware must send ``RESTART``.

Ingress
~~~~~~~

``mtc_ingress`` runs on ``clk_tdc``. Tags are registered at the pins. The
next stage adds the channel's 16-bit offset to the time modulo 2\ :sup:`40`
and drops a tag whose microtime lies outside the channel's gate. Each channel
then has an 8-entry queue, and a tag that finds its queue full is dropped and
counted, because the tag bus has no ready signal. The per-channel offset,
queues and time-sorted merge follow the time-tagging unit of "A 32 Channel
Time-Tagging and Coincidence Detector Unit with High Data Throughput",
section III.

The merge sends the earlier of the two queue heads to the FIFO, channel 0
first on a tie. A head may leave while the other queue is empty only when no
later tag of the other channel can still precede it. The bound for that test
is the newest raw time of any tag that has left the offset stage, whether it
was gated out, queued or dropped at a full queue. Tags still in the capture
and offset registers have not updated it. Counting dropped tags keeps the
bound moving when one queue is full and the other channel is silent, which
would otherwise lock the merge. ``FLUSH`` empties both queues in merge order
without waiting for the bound. While the FIFO is full the merge waits.

Tag FIFO
~~~~~~~~

``mtc_tag_fifo`` holds 512 entries of 64 bits in two
``RM_IHPSG13_2P_512x32_c2_bm_bist`` side by side (``u_fifo_lo`` and
``u_fifo_hi``). An entry holds the adjusted time (40 bits) and the channel.
Port A writes on ``clk_tdc`` and port B reads on ``clk_core``. The pointers
are 10-bit Gray codes that cross through two-flop synchronizers
(``mtc_sync``). The write pointer advances after the write edge, so the read
side never addresses an entry that is being written.

The read side reads both macros at a ``clk_core`` edge (the read edge), and
only while the two-entry output stage has room for every word in flight. The
word passes through the read data flops (``data``) into the output stage,
which drives ``read_valid``, ``read_channel`` and ``read_time``. Releases 1.0
and 1.1 read port B in one cycle. Release 1.2, the 140 MHz grade, reads it as
a two-cycle path.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Read of port B
     - Releases 1.0 and 1.1
     - Release 1.2
   * - Reads
     - At any edge
     - At most at every other edge
   * - ``data`` takes the word at
     - The first edge after the read edge
     - The second edge after the read edge, through its enable
       (``read_late``)
   * - ``read_valid`` is asserted after
     - The second edge after the read edge
     - The third edge after the read edge
   * - Path from ``B_CLK`` to ``data``
     - One cycle
     - Multicycle, 2 for setup and 1 for hold

In release 1.2 the macros' output changes during the first cycle after a read
and then holds the word until the next read, which comes two edges after the
read edge at the earliest. ``data`` never samples the changing output, so the
path from ``B_CLK`` of both macros to ``data`` is a multicycle path of 2 for
setup and 1 for hold. Setup is checked at the second edge after the read, and
hold at the edge that launches the next read, which must not disturb the word
that ``data`` takes there. The assertion ``no_read_after_read`` in
``mtc_fifo_read_side`` states that no read follows a read at the next edge,
and every simulation of the RTL checks it. A word reaches ``read_valid`` one
core cycle later than in release 1.1. With ``read_ready`` held high the read
side still delivers two words every five cycles, more than the one tag every
three cycles that the scheduler takes.

Correlation engine
~~~~~~~~~~~~~~~~~~

``mtc_engine`` runs on ``clk_core``. Its unit of work is a visit of one
channel ``c`` at one level ``k`` with a bin time ``T`` and a weight ``w``. A
tag from the FIFO first passes the order check and then visits level 0 with
weight 1.

Level state. For each level and channel the engine keeps a window valid flag,
the newest bin written, a pending entry for the next level (weight and valid,
its bin being the newest bin shifted right by one) and one final entry (bin,
weight and valid) waiting to visit. These are 4,764 flops with the 32 sticky
saturation flags.

Coarsener. At a visit the coarsener compares ``T >> 1`` with the pending bins
of both channels. A match on the own channel adds the weights, saturating at
4,095 and setting the saturation flag of level ``k + 1``. This compare, the
12-bit add and the select close in one cycle, because the next visit at that
level must see the result. Any other valid pending entry of the level becomes
final, since no later tag can join it, and the new tag becomes the own
channel's pending entry. Nothing else moves a pending entry on.

Scheduler. The scheduler always serves the deepest level that holds a final
entry, the earlier bin first and channel 0 on a tie. It takes a new tag from
the FIFO only when no final entry is left. Every level is thus visited in time
order and never holds more than one final entry per channel.

Window stage. The 16 bin weights of a window are indexed by bin time modulo 16
and packed into three 64-bit words. The windows of channel 0 are in
``u_window_0`` and those of channel 1 in ``u_window_1``, at address
``{level, word}`` (96 of 256 rows used). A visit reads the three words of the
other channel's window while it writes its own three words with bit masks,
clearing the bins after the previous newest bin and writing ``w`` at ``T``.
Reads and writes go to different macros, so a visit occupies the stage for
three cycles. The first write after the valid flag was cleared clears all 16
bins. All lags are masked while the other channel's window is invalid.
Otherwise lags below ``T`` minus the other channel's newest bin are masked,
because those bins have not been written yet. When the other channel's newest
bin is more than 15 bins behind ``T``, the visit clears that window's valid
flag and counts nothing, so an old window of a silent channel is never
correlated again.

Lanes. ``mtc_lane`` has one 12 x 12 multiplier and serves
ceil(16 / ``LANES``) lags, one per cycle. With eight lanes a visit takes two
cycles, within the three cycles of the window stage. Only nonzero products
are passed on.

Count stage. Counts are kept in four ``RM_IHPSG13_1P_512x64_c2_bm_bist``
(``u_count_0`` to ``u_count_3``), lag ``j`` in macro ``j mod 4`` at address
``{half, sign, level, j >> 2}``. Sign 0 holds channel 1 arriving ``j`` bins
after channel 0 and is updated by channel 1 visits, and sign 1 the reverse.
Each macro has its own queue and a read, register, add and write pipeline
that takes two updates in four cycles. An update to an address still in the
pipeline is forwarded. The count stage runs decoupled from the window stage
and stalls it only when a queue is full.

Halves. ``SWAP`` changes the active half between two tags, once the count
queues are empty. ``CLEAR`` writes zero to the inactive half, 256 rows in all
four macros at once. After a core reset the engine clears both halves in 512
cycles before it takes a tag.

Status outputs. ``stat_busy``, ``stat_half``, ``stat_overflow`` and
``stat_saturated`` come from registers on the gated core clock and hold their
value while it is stopped.

Host side
~~~~~~~~~

``mtc_ahb_slave`` and ``mtc_regs`` run on ``clk_fab``. The slave takes single
32-bit transfers at a 16-bit address. Fabric registers answer without wait
states. TDC and core registers, commands and count reads go through the
domain links and insert wait states until the target answers. A count read of
the low word fetches the whole 64-bit count and keeps the high word in the
fabric domain for the next read.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - Instance
     - Macro and wrapper
     - Clock
     - Use
   * - ``u_fifo_lo``, ``u_fifo_hi``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` in ``mtc_sram_2p_512x32``
     - A ``clk_tdc``, B ``clk_core``
     - Tag FIFO, bits 31:0 and 63:32
   * - ``u_window_0``, ``u_window_1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist`` in ``mtc_sram_1p_256x64``
     - ``clk_core``
     - Windows of channel 0 and 1
   * - ``u_count_0`` to ``u_count_3``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` in ``mtc_sram_1p_512x64``
     - ``clk_core``
     - Counts, lag ``j`` in macro ``j mod 4``

The BIST ports are tied off and ``A_DLY`` and ``B_DLY`` are tied to 1. At the
slow corner read data appear 6.4 to 6.6 ns after the clock for the FIFO and
count macros and about 5.2 ns for the window macros. Every read data bit goes
straight into a flop placed at the macro's pins, with no logic before it. The
macro inputs need about 1.0 ns of hold at the slow corner and 0.4 ns at the
fast corner. The clock tree delivers the macro clock pins up to 0.3 ns early,
within the skew limit, and delay cells cover the rest.

Scan
----

Every flop is a scan flop except the first stages of the synchronizers and
the three reset release flops. The chains are stitched by location after the
first global placement, and each stays within one clock domain, so no lockup
latch is needed.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Clock
     - Content
   * - 0 to 5
     - ``clk_core``
     - FIFO read side, engine, lanes, count stage, core link receiver
   * - 6
     - ``clk_tdc``
     - Tag capture, ingress, FIFO write side, TDC link receiver
   * - 7
     - ``clk_fab``
     - AHB-Lite slave, registers, link senders

``scan_mode`` opens the three root gates through their test enables and takes
every reset from its port. In scan mode every asynchronously reset flop takes
the reset port of its own clock domain. The fabric link senders' flops, which
take the core or TDC reset in functional mode (``request``,
``u_request_reset_sync`` and ``u_target_reset_sync``), take ``rst_fab_n`` in
scan mode. ``scan_en`` has its own buffer tree. The scan ports exist in the
RTL, with ``scan_out`` tied low until the chains are stitched.

The tester drives the reset ports as it drives the scan inputs. A reset port
changes only within the first 10 ns after the rising edge of its own domain's
shift clock, counted from the mean clock arrival at the registers, and holds
its value for the rest of the 40 ns cycle. Because each port reaches only its
own domain in scan mode, recovery and removal in ``shift`` are timed against
this window at every asynchronously reset flop, with no exception.

In ``func`` recovery and removal are timed at every asynchronously reset flop
but those that take a reset before it is synchronized: the two stages of each
domain's ``mtc_reset_sync``, the three core release flops, and the two stages
of ``u_target_reset_sync`` in each fabric link sender (13 pins). Their reset
asserts asynchronously by design and is released through the synchronizer, so
the release has no clock to be timed against. The timing report fails on any
other reset pin without both checks.

Release 1.0 had one exception in ``shift``. The link senders' flops took the
core and TDC reset ports there and were only bounded as clock crossings.
Release 1.1 moved them to ``rst_fab_n`` by an ECO on the routed layout.

Floorplan
---------

Outline. The core is a rectangle of width to height 1.2, sized for 52%
utilization. With the estimated cell area it is 2,167 x 1,806 µm. The first
synthesis run replaces the estimate, and the outline is frozen from it.

Keep-out. A 300 x 300 µm region at the north-east corner holds the chip's
process and temperature monitor, which the TDC calibration needs beside it.
It has a placement blockage and routing blockages on Metal1 to Metal5, and no
Metal5 power strap enters it.

Bands. The macros block Metal1 to Metal4, and Metal5 runs horizontally, so
signals cross a macro row only through vertical channels. The floorplan is a
stack of horizontal bands with a central vertical channel, the spine (about
150 µm). The spine carries the tag bus down from the north edge and the
clocks, resets and scan signals up from the south edge. All macro pins lie on
one long edge, and every macro faces the band that uses it.

::

   north  | u_fifo_lo (R0) | spine, tag pins | u_fifo_hi (R0) |  keep-out  |
          | band A: tag capture, ingress, FIFO write and read, engine front |
          | u_window_0 (R0) |     spine      | u_window_1 (R0) |            |
          | band B: level state, scheduler, window stage, lanes  |  AHB-Lite  |
          | u_count_0 (R0)  |     spine      | u_count_1 (R0)  |  slave and |  east
          | band C: count queues, read-modify-write, readout     |  registers |
          | u_count_2 (MX)  |     spine      | u_count_3 (MX)  |            |
   south  | strip: clock roots and gates, reset synchronizers, status, scan  |

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 32 16 18 34

   * - Instances
     - Orientation
     - Pins face
     - Row
   * - ``u_fifo_lo``, ``u_fifo_hi``
     - R0
     - south
     - North edge, beside the keep-out
   * - ``u_window_0``, ``u_window_1``
     - R0
     - south
     - Between bands A and B
   * - ``u_count_0``, ``u_count_1``
     - R0
     - south
     - Between bands B and C
   * - ``u_count_2``, ``u_count_3``
     - MX
     - north
     - Between band C and the south strip

Macro halos are 20 µm and channels between macros at least 40 µm. The FIFO
macros leave the spine between them for the tag pins, so the capture flops
sit at the pins with ingress just below. The four count macros face band C
from both sides. The AHB-Lite pins are on the east edge below the keep-out,
next to the registers.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Ports
   * - North
     - ``tag_*``, in the spine between the FIFO macros
   * - East
     - ``ahb_*``, below the keep-out
   * - South
     - ``clk_*``, ``rst_*_n``, ``scan_*``, ``stat_*``
   * - West
     - None

Power grid. Metal1 carries the cell rails, which reach the vertical TopMetal1
straps by via stacks at every crossing. TopMetal2 has horizontal straps, and
the block's power pins are on TopMetal2. Metal5 straps lie only over the
macros, where they cross the macros' Metal4 power pins and join TopMetal1.
Over the rows a Metal5 strap would block its rail's via stacks and close
Metal2 to Metal4 to vertical signal wires, so the rows have none. Signals use
Metal1 to Metal5. A macro's ``VDD!`` stripes cover only the
periphery band along its pin edge (the 39 to 47 µm nearest the pins) and its
``VDDARRAY!`` stripes the rest, so at least one Metal5 VDD strap must cross
each macro's periphery band and one its array. Both macro supplies connect to
the block's VDD. Static IR drop is at most 3% on each rail.

Clock trees. Each tree starts at its port at the south end of the spine and
runs up the spine. ``clk_tdc`` and ``clk_core`` must reach the FIFO macros at
the north edge, about 2.0 mm away, and the far corners of band A, about
2.65 mm away. Their trunks use large buffers about 1 mm apart on upper-layer
wire, at about 0.25 ns/mm, because buffers at the stock spacing would exceed
the 2.7 ns insertion limit. Skew is balanced over every sink, macro clock
pins included, with the macro clock pins early by up to 0.3 ns for hold.

Unit clock gates (release 1.3)
------------------------------

Release 1.3 is the low-power part. It has the function, ports, registers and
cycle counts of release 1.1, and adds clock gates to the register groups that
load rarely. Most of the block's flop power is clock-pin power, which a closed
gate removes, and a gated register no longer needs the hold path that
synthesis builds for an enable (an ``sg13g2_a22oi_1`` and an inverter), since
the kit has no enable flop.

Each unit gate is an instance of ``mtc_clock_gate`` named ``u_gate_<group>``
with its output net named ``<group>_clock``. Its clock is the gated clock of
its own domain, after the root gate, and its enable comes from the same
domain, so no gate adds a clock crossing. Its test enable is ``scan_en``,
which holds every unit gate open while the chains shift. A group is a set of
at least eight registers that load on exactly the same condition. That
condition, written in the RTL's own terms, is the gate's enable, and the
registers behind the gate load at every edge that it passes. A closed gate
therefore hides no load of release 1.1, and no cycle count changes. A register
that loads on several conditions stays on the domain clock unless the gate's
enable is its whole load condition.

Where the registers of a group have an asynchronous reset, the enable also
holds the gate open while the domain's reset is asserted. Such a register then
takes its reset value at a clock edge as well, as the ungated register did,
which a simulation needs when the reset is held from time zero and never falls.
In operation the reset is released by the domain's synchronizer just after an
edge, and recovery and removal are timed at every one of these flops.

.. list-table:: Gated register groups
   :header-rows: 1
   :widths: 24 28 9 8 31

   * - Group (gates)
     - Registers
     - Clock
     - Flops
     - Enable
   * - ``u_scheduler.g_level[k].g_visit[c].u_gate_visit`` (64)
     - newest bin and pending weight of level k, channel c
     - ``clk_core``
     - 2,312
     - ``visit_slot[k][c]``
   * - ``u_scheduler.g_level[k].g_final.u_gate_final`` (31, k from 1)
     - final bins and weights of level k, both channels
     - ``clk_core``
     - 2,232
     - ``|visit_slot[k-1]``
   * - ``u_scheduler.u_gate_input``, ``u_gate_accepted``
     - input and accepted tag (channel, time)
     - ``clk_core``
     - 82
     - ``tag_taken``, ``order_accept``
   * - ``u_scheduler.u_gate_candidate``
     - candidate level, one-hot level, channels, tag flag, order
     - ``clk_core``
     - 41
     - ``visit_issued``
   * - ``u_scheduler.u_gate_level_read``
     - level state read for the visit (``level_q`` to ``pending_weight_other``)
     - ``clk_core``
     - 205
     - ``step_1``
   * - ``u_scheduler.u_gate_visit_command``
     - visit command and ``release_order``
     - ``clk_core``
     - 45
     - ``step_2``
   * - ``u_window_stage.u_gate_access``
     - access fields
     - ``clk_core``
     - 44
     - ``visit_valid``
   * - ``u_window_stage.u_gate_held``
     - held fields and ``rotate_amount``
     - ``clk_core``
     - 40
     - ``access_active && access_word == 2'd2``
   * - ``u_window_stage.u_gate_word_0``, ``u_gate_word_1``
     - first two words of the other channel's window
     - ``clk_core``
     - 128
     - ``read_delay_valid[1]`` with the word of the read
   * - ``u_window_stage.u_gate_lane``
     - lag window and lane fields
     - ``clk_core``
     - 216
     - ``window_complete``
   * - ``u_window_stage.u_gate_select``
     - select fields, weights, bins and enables of every lane
     - ``clk_core``
     - 208
     - ``lane_active``
   * - ``u_window_stage.u_gate_product_fields``
     - product fields
     - ``clk_core``
     - 8
     - ``select_active``
   * - ``u_window_stage.g_product[n].u_gate_product`` (2)
     - products of the lags of lane cycle n
     - ``clk_core``
     - 384
     - ``product_active && product_cycle == n``
   * - ``u_count_bank.g_stage[m].u_stage.g_entry[e].u_gate_queue_entry`` (16)
     - level, sign, half and products of queue entry e
     - ``clk_core``
     - 1,648
     - ``push && write_pointer == e``
   * - ``u_stage.u_gate_read_pending`` (4)
     - host read address
     - ``clk_core``
     - 36
     - ``read_start``
   * - ``u_stage.u_gate_first_address`` (4)
     - first address of a frame
     - ``clk_core``
     - 36
     - ``start_read || start_update``
   * - ``u_stage.u_gate_update`` (4)
     - second address and both products of an update frame
     - ``clk_core``
     - 228
     - ``start_update``
   * - ``u_stage.u_gate_read_data`` (4)
     - host read data of a stage
     - ``clk_core``
     - 256
     - host frame, cycle 2
   * - ``u_stage.u_gate_sum`` (4)
     - sum address, product, write-back and forward flags
     - ``clk_core``
     - 168
     - ``fetched_first || fetched_second``
   * - ``u_stage.u_gate_back``, ``u_gate_first_sum`` (4 each)
     - write-back address and sum, first sum
     - ``clk_core``
     - 548
     - ``back_load``, ``sum_valid && !sum_back``
   * - ``u_count_bank.u_gate_read_data``
     - count read data
     - ``clk_core``
     - 64
     - ``|stage_read_valid``
   * - ``u_engine.u_gate_command``
     - command operation and address
     - ``clk_core``
     - 15
     - ``command_valid``
   * - ``u_engine.g_counter[i].g_gated.u_gate_counter_low`` (2)
     - lower half and carry flag of the tag and order-drop counts
     - ``clk_core``
     - 34
     - ``!rst_count_n || count_event[i]``
   * - ``u_engine.g_counter[i].g_gated.u_gate_counter_high`` (2)
     - upper half of the tag and order-drop counts
     - ``clk_core``
     - 32
     - ``!rst_count_n || (count_event[i] && low_full)``
   * - ``u_ingress.u_queue_q.g_entry[e].u_gate_queue_entry`` (16)
     - time of ingress queue entry e
     - ``clk_tdc``
     - 640
     - ``push && write_pointer == e``
   * - ``u_ingress.u_merge.u_gate_bound``
     - merge bounds of both channels
     - ``clk_tdc``
     - 80
     - ``seen_valid``
   * - ``u_ingress.u_registers.g_counter[i].u_gate_counter`` (6)
     - event counter i
     - ``clk_tdc``
     - 192
     - ``!rst_n || event_pulse[i]``
   * - ``u_ingress.u_registers.u_gate_settings``
     - applied offsets and microtime gates
     - ``clk_tdc``
     - 80
     - ``!rst_n || apply_command``
   * - ``u_ingress.u_registers.u_gate_read_data``
     - read data of the TDC link
     - ``clk_tdc``
     - 32
     - ``read_command``
   * - ``u_ahb_slave.u_gate_link_address``
     - link address
     - ``clk_fab``
     - 12
     - ``(phase_end && transfer) || state == COMMAND || (state == LINK && link_done)``
   * - ``u_ahb_slave.u_gate_field``
     - link operation, address and data fields
     - ``clk_fab``
     - 95
     - ``link_accept && !link_in_reset``
   * - ``u_ahb_slave.u_gate_read_word``
     - read word of a link transfer
     - ``clk_fab``
     - 32
     - ``state == LINK && link_done``
   * - ``u_ahb_slave.u_gate_count_high``
     - upper word of a count read
     - ``clk_fab``
     - 32
     - ``!rst_n`` or a count read that ends without error
   * - ``u_ahb_slave.u_gate_offset_0``, ``u_gate_offset_1``, ``u_gate_microtime_0``, ``u_gate_microtime_1``
     - ``OFFSET_0``, ``OFFSET_1``, ``GATE_0``, ``GATE_1``
     - ``clk_fab``
     - 80
     - ``!rst_n || write_select ==`` the register's select

``u_stage`` stands for ``u_engine.u_count_bank.g_stage[m].u_stage``, one for
each of the four count macros. The scheduler and stage paths lie below
``u_engine``. In all, 192 unit gates carry 10,285 of the 12,557 registers of
the netlist that ``make lowpower-equivalence-synth`` synthesizes from the gated sources.

Registers that stay on their domain clock:

- Tag capture and the offset stage, which load at every ``clk_tdc`` edge.
- The queue heads of ingress, whose load condition (a pop or an empty queue)
  is true most of the time, and the merge output word.
- The valid fields of the count-stage queue, which a push and a partial
  dequeue both rewrite, and the window flags of the level state, which a
  visit, a restart and a stale pending entry of the other channel all change.
- The pending, final and window flags, the control state, the busy-cycle
  count, which counts in most cycles, the pipelines that load at every edge
  (SRAM capture flops, lane partial products) and the link receivers, which
  run on the ungated port clocks.

Each group's enable is proved to cover every load of its registers in release
1.1's RTL, so a load that no simulation reaches, such as one at the 40-bit
time wrap, cannot be hidden by a closed gate.
