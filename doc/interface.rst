Interface
=========

Badile-MTC is seen from outside through four groups of ports: the tag bus from
the TDC front end, the AHB-Lite slave, the status outputs, and the clock, reset
and scan ports. This chapter gives everything that can be observed at those
ports, including the histogram that the block computes from the tag stream.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Correlator clock, 115 MHz
   * - ``clk_tdc``
     - in
     -
     - Tag clock, 100 MHz, arrives with the tag bus
   * - ``clk_fab``
     - in
     -
     - Bus clock, 50 MHz
   * - ``rst_core_n``, ``rst_tdc_n``, ``rst_fab_n``
     - in
     - async
     - Domain resets, active low, asserted asynchronously
   * - ``tag_valid``
     - in
     - ``clk_tdc``
     - A tag is presented in this cycle
   * - ``tag_channel``
     - in
     - ``clk_tdc``
     - Detector channel (0 or 1)
   * - ``tag_time[39:0]``
     - in
     - ``clk_tdc``
     - Arrival time in units of 10 ps
   * - ``tag_micro[11:0]``
     - in
     - ``clk_tdc``
     - Microtime since the laser pulse
   * - ``ahb_hsel`` ... ``ahb_hwdata[31:0]``
     - in
     - ``clk_fab``
     - AHB-Lite slave inputs (``hsel``, ``haddr[15:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hmastlock``, ``hready``, ``hwdata[31:0]``)
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - ``clk_fab``
     - AHB-Lite slave outputs
   * - ``stat_busy``
     - out
     - ``clk_core``
     - The correlator has work: a tag in the FIFO, a visit, a count update, a
       host count read or a clear in progress
   * - ``stat_half``
     - out
     - ``clk_core``
     - Count half that is being accumulated
   * - ``stat_overflow``
     - out
     - ``clk_core``
     - The core side has seen the tag FIFO full since the last core reset or
       ``CLEAR``
   * - ``stat_saturated``
     - out
     - ``clk_core``
     - Some level's saturation flag is set
   * - ``scan_mode``
     - in
     - static
     - Test mode: root clock gates open, every reset flop reset from its own
       domain's reset port
   * - ``scan_en``
     - in
     - all
     - Scan shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - all
     - Scan chains: 0 to 5 on ``clk_core``, 6 on ``clk_tdc``, 7 on
       ``clk_fab``

All inputs are sampled on the rising edge of their clock. The AHB-Lite
outputs come from registers on the rising ``clk_fab`` edge and change only
after it, apart from the asynchronous assertion of ``rst_fab_n``. The status
outputs come straight from registers on the gated core clock, so they hold
their value while the core clock is stopped. In functional use ``scan_mode``
and ``scan_en`` are 0.

In shift mode (``scan_mode`` and ``scan_en`` at 1, resets held released)
``scan_out[i]`` holds the bit that was applied at ``scan_in[i]`` exactly ``L``
rising edges of the chain's clock earlier, with ``L`` the chain's length. The
chain lengths follow the layout and are given in the integration notes.

Tag bus
-------

A tag is taken at every rising ``clk_tdc`` edge with ``tag_valid`` at 1, while
the TDC domain is out of reset and its clock is running. The bus has no ready
signal. Tags must be presented in non-decreasing order of ``tag_time`` over
both channels, the order in which the front end detects them (modulo
2\ :sup:`40`, see `Time comparison`_). A tag presented while the TDC domain is
in reset or its clock is stopped is ignored and not counted.

Each tag passes these steps in the TDC domain:

1. ``TAGS_IN_c`` of its channel ``c`` counts it.
2. It is dropped and counted in ``GATED_c`` when ``tag_micro`` is below the
   channel's gate low limit or above its high limit. With low above high every
   tag of that channel is dropped.
3. Its adjusted time is ``a = (tag_time + OFFSET_c) mod 2^40``.
4. It enters the channel's 8-entry queue, or is dropped and counted in
   ``QUEUE_DROPS_c`` when that queue is full.

The merge sends queue heads to the tag FIFO in order of adjusted time, channel
0 first where both heads have the same time. While the other queue is empty, a
head leaves only when no later tag of the other channel can precede it. Let
``R`` be the newest raw ``tag_time`` among the tags that have passed step 1 and
been gated out, queued or dropped at step 4. A channel 0 head with time ``a0``
may leave when ``a0 <= R + OFFSET_1``, and a channel 1 head ``a1`` when
``a1 < R + OFFSET_0`` (both modulo 2\ :sup:`40`). A tag still in the capture
and offset registers has not yet updated ``R``. ``FLUSH`` sends all queued
tags in merge order without waiting for the bound.

The FIFO holds 512 tags in its SRAM and two more in the output stage of its
read side, and the merge one more in its output register. While the FIFO is
full the merge waits, so the queues fill and further tags are dropped at
step 4. A tag is dropped when its queue holds 8 tags at the edge at which it
arrives, even if the merge takes the head at that edge.

A tag taken at edge ``n`` enters its queue at edge ``n + 2`` and can be written
to the FIFO at edge ``n + 4``. A tag taken at edge ``n`` moves ``R`` at edge
``n + 2``, and a head that it releases leaves its queue at edge ``n + 3``, or
later while the FIFO is full. ``TAGS_IN_c`` counts a tag at edge ``n + 1``, and
``GATED_c`` and ``QUEUE_DROPS_c`` at edge ``n + 2``, so a counter read can miss
the tags of the last two cycles. An ``APPLY`` acts at the edge after the
command reaches the TDC domain, and the tag that leaves the capture register at
that edge already uses the new settings.

Time comparison
---------------

Every ordering decision compares two times by the sign of their difference
modulo 2\ :sup:`n`, where ``n`` is the width of the times (40 for tags, ``40 -
k`` for bins of level ``k``). ``x`` is earlier than ``y`` when ``(y - x) mod
2^n`` lies in ``[1, 2^(n-1) - 1]``. This is correct while the compared times
lie less than half the range apart (5.5 s for tags). The 40-bit time wraps
every 10.995 s, and a measurement may cross the wrap. After a pause of more than
5.5 s in the tag stream firmware must issue ``RESTART``.

Histogram
---------

This section defines the counts exactly. The reference model computes them in
the same way.

Order check. The engine takes tags from the FIFO in order. A tag is dropped and
counted in ``ORDER_DROPS`` when its adjusted time ``a`` is earlier than the
time of the previous accepted tag, or equal to the time of the previous
accepted tag when that is also the time of the previous accepted tag of its
own channel. Otherwise it is accepted, counted in ``TAGS``, and visits level 0
with bin ``T = a`` and weight 1. Nothing is accepted before the first tag after
a core reset or ``RESTART``, so the first tag is always accepted.

Level state. For each level ``k`` (0 to 31) and channel ``c`` the block keeps:

* a window of 16 weights ``W[k][c][0..15]``, indexed by bin modulo 16, with a
  valid flag ``V[k][c]`` and the newest bin written ``N[k][c]`` (``40 - k``
  bits);
* for ``k < 31``, a pending entry ``P[k][c]`` (weight, valid) for level
  ``k + 1`` whose bin is ``N[k][c] >> 1``;
* for ``k > 0``, a final entry ``F[k][c]`` (bin, weight, valid) that is
  waiting to visit level ``k``.

A core reset and ``RESTART`` clear every valid flag and the order check. Counts
are kept by ``RESTART``.

A visit ``(c, k, T, w)`` does the following, with ``o = 1 - c`` and all bin
differences taken modulo 2\ :sup:`40 - k`:

1. Correlation. If ``V[k][o]`` is set, let ``d = T - N[k][o]``. When ``d >
   15`` the other window is too old: ``V[k][o]`` is cleared and nothing is
   counted. Otherwise, for every lag ``j`` from ``d`` to 15, the product ``p =
   w * W[k][o][(T - j) mod 16]`` is added to ``COUNT[h][s][k][j]`` when it is
   not zero. ``h`` is the active half and ``s`` is 0 for a channel 1 visit and 1
   for a channel 0 visit. Lags below ``d`` are skipped because the other
   channel has not written those bins. If ``V[k][o]`` is clear, nothing is
   counted.
2. Own window. When ``V[k][c]`` is clear or ``T - N[k][c] > 15``, all 16
   weights are set to 0. Otherwise the weights of bins ``N[k][c] + 1`` to ``T -
   1`` are set to 0. Then ``W[k][c][T mod 16] = w``, ``N[k][c] = T`` and
   ``V[k][c]`` is set.
3. Coarsening, for ``k < 31``, with ``B = T >> 1`` and the pending bins taken
   before step 2:

   * If ``P[k][c]`` is valid with bin ``B``, its weight becomes ``min(4095,
     weight + w)``. When the sum exceeds 4095 the saturation flag of level ``k +
     1`` is set. Otherwise a valid ``P[k][c]`` becomes the final entry
     ``F[k+1][c]``, and ``P[k][c]`` takes weight ``w`` for bin ``B``.
   * If ``P[k][o]`` is valid with a bin other than ``B``, it becomes
     ``F[k+1][o]`` and is cleared.

The scheduler always visits the deepest level that holds a final entry next.
Of two final entries at one level, the earlier bin goes first, and channel 0 on
a tie. A new tag is taken from the FIFO only when no final entry is left. A
pending entry is never flushed. It moves on only when a later bin of its level
arrives, so the newest bins of every level stay pending until more tags come.

Level 0 bins carry weight 1. A level ``k`` bin spans 2\ :sup:`k` x 10 ps. At
0.8 million photons per second per channel a level 29 bin holds 4,295 photons
on average, so levels 29 to 31 saturate in normal use.

Ping-pong halves. Counts are kept for two halves. All updates caused by one
accepted tag, including the visits of the final entries that it releases, go to
one half. ``SWAP`` changes the active half between two tags, once every update
to the old half has been written, and completes after that. ``CLEAR`` sets every
count of the inactive half to zero and clears the saturation flags. A core
reset sets all counts of both halves to zero and makes half 0 active.

Bus protocol
------------

The slave supports single 32-bit transfers. Bursts are taken as a sequence of
single transfers, and ``hburst``, ``hprot`` and ``hmastlock`` are ignored. An
IDLE or BUSY transfer gets a zero-wait OKAY. A transfer is taken when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1.

Accesses to registers of the fabric domain complete without wait states.
Accesses that reach the TDC or core domain insert wait states until the other
domain answers, usually 8 to 20 ``clk_fab`` cycles, and a core access waits
while a clear runs (up to 512 core cycles after a core reset).

An ERROR response takes the usual two cycles (``ahb_hresp`` 1 with
``ahb_hreadyout`` 0, then both 1). It is given for:

* an address that is not mapped, or not a multiple of 4;
* ``ahb_hsize`` other than word (2);
* a write to a read-only register or to the count window;
* an unknown command code;
* an access to a TDC or core register, a command for that domain, or a count
  read of the low word, while that domain is in reset, or that a reset of that
  domain cuts short;
* the same while that domain's clock is stopped, except the run and stop
  commands of either domain, which are served while the clock is stopped.

A write that ends in ERROR changes nothing, except that a command cut short by
a reset of its target domain may already have acted before the reset undid it.

Fabric reset. ``ahb_hreadyout`` is 0 while the fabric domain is in reset, from
the assertion of ``rst_fab_n`` until two ``clk_fab`` edges after its release,
and becomes 1 at the edge at which the slave can take a transfer. The
interconnect must hold the first address phase until it sees
``ahb_hreadyout`` at 1. This differs from the usual AHB-Lite habit of a high
HREADYOUT in reset, and it keeps the first transfer after a reset from ending
OKAY with no effect.

Register map
------------

Addresses are byte addresses. Fields not named read as 0 and must be written as
0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 10 52

   * - Address
     - Name
     - Access
     - Domain
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - fabric
     - 0x4D544331
   * - 0x0004
     - ``COMMAND``
     - WO
     - fabric
     - A write runs the command whose code is the whole 32-bit word (table
       below). Any other value (0x14, for example) is an unknown code and
       ends in ERROR with no effect. Reads return 0
   * - 0x0008
     - ``STATUS``
     - RO
     - fabric
     - [0] TDC clock running, [1] core clock running, [2] TDC domain in
       reset, [3] core domain in reset, each seen through a synchronizer
   * - 0x0010
     - ``OFFSET_0``
     - RW
     - fabric
     - [15:0] channel 0 delay offset in 10 ps, reset 0
   * - 0x0014
     - ``OFFSET_1``
     - RW
     - fabric
     - [15:0] channel 1 delay offset, reset 0
   * - 0x0018
     - ``GATE_0``
     - RW
     - fabric
     - [11:0] microtime low limit, [27:16] high limit, reset 0x0FFF0000
   * - 0x001C
     - ``GATE_1``
     - RW
     - fabric
     - As ``GATE_0``, for channel 1
   * - 0x0100
     - ``TAGS_IN_0``
     - RO
     - TDC
     - Channel 0 tags taken from the bus
   * - 0x0104
     - ``TAGS_IN_1``
     - RO
     - TDC
     - Channel 1 tags taken from the bus
   * - 0x0108
     - ``GATED_0``
     - RO
     - TDC
     - Channel 0 tags dropped by the microtime gate
   * - 0x010C
     - ``GATED_1``
     - RO
     - TDC
     - Channel 1 tags dropped by the microtime gate
   * - 0x0110
     - ``QUEUE_DROPS_0``
     - RO
     - TDC
     - Channel 0 tags dropped at a full queue
   * - 0x0114
     - ``QUEUE_DROPS_1``
     - RO
     - TDC
     - Channel 1 tags dropped at a full queue
   * - 0x0118
     - ``APPLIED_OFFSETS``
     - RO
     - TDC
     - [15:0] offset of channel 0 and [31:16] of channel 1 in use
   * - 0x011C
     - ``APPLIED_GATE_0``
     - RO
     - TDC
     - Channel 0 gate in use, laid out as ``GATE_0``
   * - 0x0120
     - ``APPLIED_GATE_1``
     - RO
     - TDC
     - Channel 1 gate in use
   * - 0x0200
     - ``TAGS``
     - RO
     - core
     - Tags accepted by the order check
   * - 0x0204
     - ``ORDER_DROPS``
     - RO
     - core
     - Tags dropped by the order check
   * - 0x0208
     - ``BUSY_CYCLES``
     - RO
     - core
     - Core cycles in which ``stat_busy`` was 1
   * - 0x020C
     - ``SATURATION``
     - RO
     - core
     - Bit ``k`` is the saturation flag of level ``k``
   * - 0x0210
     - ``ENGINE``
     - RO
     - core
     - [0] active half, [1] busy and [3] overflow, as the status outputs.
       [2] (clear in progress) reads 0, because a core read waits until the
       clear has ended
   * - 0x8000 to 0xBFFC
     - ``COUNT``
     - RO
     - core
     - Count window, below

Counters are 32 bits wide and wrap. They are cleared by a reset of their
domain and by nothing else. Settings reach the TDC domain only through
``APPLY``.

Count window. Count ``i`` (0 to 2047) lies at 0x8000 + 8 x ``i``, with
``i = {h, s, k[4:0], j[3:0]}``: half ``h``, sign ``s``, level ``k`` and lag
``j``. A read of the low word (offset 0) fetches the whole 64-bit count from the
core domain, returns bits 31:0 and keeps bits 63:32 in the fabric domain. A read
of the high word (offset 4) returns the kept bits of the last low-word read,
whatever its index, without reaching the core domain. A fabric reset clears
the kept word.

Commands
--------

A write to ``COMMAND`` completes when the command has finished in its target
domain, or with ERROR under the rules above.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 68

   * - Code
     - Name
     - Domain
     - Action
   * - 1
     - ``APPLY``
     - TDC
     - Copies ``OFFSET_0``, ``OFFSET_1``, ``GATE_0`` and ``GATE_1`` into the TDC
       domain; tags taken from the next TDC cycle on use them
   * - 2
     - ``FLUSH``
     - TDC
     - Sends every queued tag to the FIFO in merge order, then completes. ERROR
       while either the TDC or the core clock is stopped, because a full FIFO
       could then never take the queued tags
   * - 3
     - ``RESTART``
     - both
     - Flushes the ingress queues as ``FLUSH``, then lets the engine take every
       tag in the FIFO and finish its visits, then clears the level state and
       the order check, keeping the counts and the saturation flags. With a
       full FIFO this takes up to about 35,000 core cycles. ERROR unless both
       clocks run and both domains are out of reset. When the core part ends
       in ERROR, the flush may already have run
   * - 4
     - ``SWAP``
     - core
     - Changes the active half between tags, as above
   * - 5
     - ``CLEAR``
     - core
     - Sets the inactive half to zero (256 core cycles) and clears the
       saturation flags and the overflow flag
   * - 6
     - ``TDC_RUN``
     - TDC
     - Starts the TDC clock at its root gate
   * - 7
     - ``TDC_STOP``
     - TDC
     - Stops the TDC clock at its root gate
   * - 8
     - ``CORE_RUN``
     - core
     - Starts the core clock
   * - 9
     - ``CORE_STOP``
     - core
     - Stops the core clock

A run or stop command for a clock that is already running or stopped completes
with OKAY and changes nothing. There is no command for the fabric clock, whose
gate is always enabled.

Clock stop
----------

A stopped domain keeps its whole state, so a stop and a later restart lose and
repeat no tag. The stop and run commands act at an edge of the ungated clock,
and every gated pulse is a whole clock pulse. Tags presented while the TDC
clock is stopped are ignored. While the core clock is stopped the FIFO fills,
and then the queues, and tags are dropped at step 4.

Domain resets
-------------

A reset of one domain returns that domain alone to its reset state. Its clock
is running when the reset ends, whatever the run command said before.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Inside the domain
     - Seen by the other domains
   * - ``rst_tdc_n``
     - Applied settings back to offset 0 and gate 0 to 4095, queues emptied,
       TDC counters cleared, clock running
     - The FIFO is emptied. TDC commands and reads end in ERROR while the
       reset lasts. The core keeps its state and counts
   * - ``rst_core_n``
     - Level state, order check, core counters and saturation flags cleared,
       both halves set to zero (512 core cycles before the first tag is
       taken), half 0 active, clock running
     - The FIFO is emptied. Core commands and reads end in ERROR while the
       reset lasts. Ingress keeps running and queues tags
   * - ``rst_fab_n``
     - Fabric registers back to their reset values, kept count word cleared,
       ``ahb_hreadyout`` low until the slave can take a transfer
     - None. The TDC and core domains keep their settings, state and clock
       state

The fabric sees a TDC or core reset through a synchronizer, from up to three
``clk_fab`` edges after ``rst_tdc_n`` or ``rst_core_n`` falls until two edges
of that domain's clock and then four ``clk_fab`` edges after it rises (four
to five ``clk_fab`` cycles at the specified clocks). ``STATUS`` bits 2 and 3 show
the same signal, and an access to that domain ends in ERROR, doing nothing,
while it is set. Firmware that releases a reset polls ``STATUS`` before its next access to
that domain. A transfer whose answer had already reached the fabric when the
reset came ends OKAY.

In scan mode the reset ports act on their own domains alone. ``rst_fab_n``
then also resets the fabric's copies of the TDC and core resets and the link
requests, which ``rst_tdc_n`` and ``rst_core_n`` reset in functional use
(release 1.1; in release 1.0 these flops followed ``rst_tdc_n`` and
``rst_core_n`` in scan mode too). A run or stop command answers once the run flop has
changed, so a ``STATUS`` read right after it shows the new clock state.

Emptying the FIFO is a handshake between its two sides. The side whose domain
was reset holds a request until the other side has cleared its pointer and
answered, and it takes no tag meanwhile (the write side counts arriving tags
as queue drops once the queues are full, and the read side reports the FIFO
empty). If the other side's clock is stopped the handshake waits for it to
run. Tags written before the reset are discarded.

Requests that meet
------------------

The bus serializes commands and register accesses, so no two of them overlap.
Where a bus request meets the tag stream or a reset, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Count read of the active half
     - Returns the count as stored at the read. Updates still in the count
       pipeline may be missing
   * - Count read of the inactive half
     - Exact, once ``SWAP`` has completed
   * - ``SWAP`` while tags flow
     - The boundary falls between two accepted tags, but which two is free
   * - ``CLEAR`` while tags flow
     - Only the inactive half is cleared. Updates to the active half wait
       while the clear runs, and none is lost
   * - ``APPLY`` while tags flow
     - Each tag uses the old or the new settings, never a mixture. The change
       takes effect at one TDC cycle
   * - ``FLUSH`` while tags flow
     - Tags arriving during the flush may leave with it
   * - Command or read, then a reset of its target domain
     - ERROR, and the command has run once or not at all, its effect then undone
       by the reset
   * - Reset of the fabric domain during a command
     - The transfer is lost with the bus reset. The target domain runs the
       command once or not at all
   * - Tag in the cycle in which ``rst_tdc_n`` is asserted, or up to two
       ``clk_tdc`` edges after its release
     - Ignored, or taken and counted
   * - ``RESTART`` while tags arrive
     - Each such tag is correlated with the old or the new level state.
       Firmware issues ``RESTART`` while the detectors are dark
