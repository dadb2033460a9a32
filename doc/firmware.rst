Firmware sequences
==================

Badile-MTC has three clock domains. Firmware starts and stops the TDC and
core clocks with commands, and the chip's reset controller resets each domain
alone. Every command is a write to ``COMMAND``. It completes once the target
domain has acted, or ends with an ERROR response. Register addresses, bits
and command codes are listed in `Interface <interface.rst>`__.

Each sequence below names the run that exercises it. ``+test=NAME`` is a run
of the top-level testbench, which passed on the RTL and on the synthesized
and final netlists in the release-1.0 sign-off. ``make stop-restart`` runs
the stop-and-restart bench, which stops and restarts each of the TDC and core
clocks 50 times and resets each domain 20 times in a stream of tags. Its run
on the release-1.0 final netlist passed.

Measurement
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - Sequence
     - Steps
     - Run
   * - Start-up
     - After the resets are released, read ``STATUS`` until it is 0x3. Write
       ``OFFSET_0``, ``OFFSET_1``, ``GATE_0`` and ``GATE_1``, then send
       ``APPLY``. Both count halves are zero and half 0 is active
     - ``+test=registers``, ``make stop-restart``
   * - Read an interval
     - Read ``SATURATION``, send ``SWAP``, read each count of the inactive
       half (low word before high word), then send ``CLEAR``
     - ``+test=workload``, ``+test=swap_clear``
   * - Dark detectors
     - Make the detectors dark, then ``TDC_STOP``. Later ``TDC_RUN``, then
       light. Tags queued at the stop are kept and go on after ``TDC_RUN``
     - ``make stop-restart``
   * - Short core stop in traffic
     - ``CORE_STOP``, later ``CORE_RUN``, before the 512-tag FIFO fills
       (about 320 µs from empty at 1.6 million tags per second)
     - ``make stop-restart`` (stops of up to 150 µs, at most 400 tags
       waiting)
   * - Between measurements
     - With the detectors dark, ``TDC_STOP``, then ``CORE_STOP``. Later
       ``TDC_RUN``, then ``CORE_RUN``
     - ``+test=reset_fab``, ``+test=registers``
   * - After a pause of more than 5.5 s in the tag stream
     - With both clocks running and both domains out of reset, ``RESTART``
       while the detectors are still dark. The counts are kept
     - ``+test=restart``, ``+test=wrap``

A core stop that outlasts the FIFO fills it and then the queues. Further
tags are dropped and counted in ``QUEUE_DROPS_0`` and ``QUEUE_DROPS_1``, and
``stat_overflow`` stays set until ``CLEAR`` (``+test=overflow``).

``RESTART`` ends in ERROR, with nothing done, while either clock is stopped
(``+test=restart``, ``+test=registers``). Its write completes once the FIFO
has drained, which the specification puts at up to about 35,000 core cycles
with a full FIFO. ``+test=restart`` sends it with tags still queued, but no
run sends it with a full FIFO.

While a clock is stopped, every access to its domain ends in ERROR and does
nothing, except the run and stop commands. This covers register reads, count
reads, ``APPLY``, ``FLUSH``, ``RESTART``, ``SWAP`` and ``CLEAR``
(``+test=registers``, ``+test=overflow``). A run or stop command completes
once the clock has changed state, so a ``STATUS`` read right after it shows
the new state (``make stop-restart``, after every such command). A run or
stop for a clock that is already in that state completes with OKAY and
changes nothing (``+test=registers``).

Domain resets
-------------

A TDC or core reset starts its domain's clock, whatever the last stop command
said (``+test=reset_tdc``, ``make stop-restart``). Tags in the FIFO at a TDC
or core reset are lost, and so are the tags queued in ingress at a TDC reset
(``+test=reset_tdc``, ``+test=reset_core``, ``make stop-restart``). Within
the clock range that the specification gives, TDC resets may follow each
other closely, also while the core clock is stopped, and tags still in the
FIFO at the last of them never reach the engine. ``+test=reset_tdc`` runs one
such reset with the core clock stopped, and three resets within ten edges of
a 160 ns core clock. That clock lies outside the range, and the run shows the
result only at the phases that it sets.

.. list-table::
   :header-rows: 1
   :widths: 14 32 32 22

   * - Reset
     - State afterwards
     - Firmware action
     - Run
   * - ``rst_tdc_n``
     - TDC clock running, offsets 0, gates fully open, queues and FIFO
       empty, TDC counters zero. The fabric registers keep their values
     - Read ``STATUS`` until bit 2 is 0, then write the four settings
       registers and send ``APPLY``. If the core clock is stopped, the FIFO
       is emptied only after ``CORE_RUN``
     - ``make stop-restart`` (5 of the 20 with the TDC clock stopped),
       ``+test=reset_tdc``
   * - ``rst_core_n``
     - Core clock running, level state cleared, both halves zero, half 0
       active, FIFO empty, core counters and saturation flags zero
     - Read ``STATUS`` until bit 3 is 0. If the TDC clock is stopped, send
       ``TDC_RUN``, because the FIFO is emptied only once both sides run
     - ``make stop-restart`` (5 of the 20 with the core clock stopped),
       ``+test=reset_core``
   * - ``rst_fab_n``
     - Fabric registers at their reset values. The TDC and core domains keep
       their settings, state and clock state
     - Read ``STATUS`` for the clock state. Rewrite ``OFFSET_0`` to
       ``GATE_1`` before the next ``APPLY``, or it will load the reset
       values. ``APPLIED_*`` show the settings in use
     - ``make stop-restart`` (10 of the 20 during a stop),
       ``+test=reset_fab``

While a domain is in reset, every access to it ends in ERROR and does
nothing. An access taken at the first edge after the release ends either in
ERROR with no effect or with OKAY and its effect (``+test=reset_tdc``,
``+test=reset_core``, ``make stop-restart``). After a fabric reset the bus
holds the first transfer until the slave is ready, and it then completes
normally (``+test=reset_fab``, ``make stop-restart``).

Errors and retries
------------------

An access that ends in ERROR because its domain was in reset or stopped can
be sent again once ``STATUS`` shows the domain out of reset and its clock
running (the top-level testbench and ``make stop-restart`` read ``STATUS``
this way after every TDC and core reset, at core periods of 8.695 ns and
7.142 ns). A command cut short by a reset of its target domain ends in
ERROR. It has run once or not at all, and the reset has undone its effect
(``+test=reset_tdc`` with ``APPLY`` and ``FLUSH``, ``+test=reset_core`` with
``SWAP`` and ``CLEAR``).

A fabric reset during a command loses the transfer, and the target domain
runs the command once or not at all. Firmware checks the effect before
sending the command again: the active half (``ENGINE`` bit 0) for ``SWAP``,
and a count of the inactive half that was nonzero for ``CLEAR``
(``+test=reset_fab``).

Counter wrap
------------

The 32-bit counters wrap, so differences between two reads are taken modulo
2\ :sup:`32` and each counter must be read more often than it wraps.
``BUSY_CYCLES`` wraps after 37.3 s of busy time at 115 MHz, ``TAGS`` after
2,684 s at 1.6 million tags per second, and ``TAGS_IN_0`` and ``TAGS_IN_1``
after 5,369 s at 0.8 million tags per second each.

Not exercised
-------------

No run drives a counter to its wrap. No run reads the inactive half while
tags arrive, because the testbench reads the counts once the stream has been
taken. The benches make the detectors dark before every ``TDC_STOP``, so no
run presents a tag while the TDC clock is stopped.
