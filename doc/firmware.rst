Firmware sequences
==================

Badile-MTC has three clock domains. Firmware starts and stops the TDC and
core clocks with commands, and the chip's reset controller resets each domain
alone. Every command is a write to ``COMMAND``. It completes once the target
domain has acted, or ends with an ERROR response. Register addresses and
command codes are listed in `Interface <interface.rst>`__.

Normal operation
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Step
     - Sequence
     - Notes
   * - Start-up
     - Write ``OFFSET_0``, ``OFFSET_1``, ``GATE_0``, ``GATE_1``, then
       ``APPLY``
     - After the resets both count halves are zero and half 0 is active
   * - Read a finished interval
     - ``SWAP``, then read the counts, then ``CLEAR``
     - Counts of the inactive half are exact once ``SWAP`` has completed.
       Read the low word of a count before its high word, and
       ``SATURATION`` before ``CLEAR`` clears it
   * - Dark detectors
     - ``TDC_STOP``, later ``TDC_RUN``
     - Tags presented while stopped are ignored. Queued tags are kept
   * - Between measurements
     - ``TDC_STOP``, then ``CORE_STOP``, later ``CORE_RUN``, then
       ``TDC_RUN``
     - Stopping the TDC clock first avoids queue drops while the FIFO cannot
       be read
   * - After a pause of more than 5.5 s
     - ``TDC_RUN`` and ``CORE_RUN`` if stopped, then ``RESTART``, while the
       detectors are still dark
     - Flushes the queues, drains the FIFO and clears the level state. The
       counts are kept

``RESTART`` ends in ERROR, with nothing done, unless both clocks run and both
domains are out of reset.

While a clock is stopped, every access to that domain ends in ERROR except
the run and stop commands. This covers register reads, count reads,
``APPLY``, ``FLUSH``, ``SWAP`` and ``CLEAR``. ``STATUS`` shows which clocks
run and which domains are in reset.

Domain resets
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - State afterwards
     - Firmware action
   * - ``rst_tdc_n``
     - TDC clock running, offsets 0, gates fully open, queues and FIFO
       empty, TDC counters zero
     - Send ``APPLY`` again
   * - ``rst_core_n``
     - Core clock running, level state cleared, both halves zero, half 0
       active, FIFO empty, core counters and saturation flags zero
     - Wait until ``STATUS`` shows the core out of reset
   * - ``rst_fab_n``
     - Fabric registers at their reset values. The TDC and core domains keep
       their settings, state and clock state
     - Rewrite ``OFFSET_0`` to ``GATE_1`` before the next ``APPLY``, or it
       will load the reset values. ``APPLIED_*`` show the settings in use

Tags in the queues or the FIFO at a TDC or core reset are lost.

Errors and retries
------------------

An access that ends in ERROR because its domain was in reset or stopped can
be repeated once ``STATUS`` shows the domain out of reset and its clock
running. A command cut short by a reset of its target domain may have acted
before the reset undid it. A fabric reset during a command loses the
transfer, and the target runs the command once or not at all. Firmware then
checks the effect (``STATUS`` for run and stop, ``ENGINE`` bit 0 for
``SWAP``) before sending it again.

Counter wrap
------------

The 32-bit counters wrap. Differences between two reads are taken modulo
2\ :sup:`32`, so each counter must be read more often than it wraps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Counter
     - Rate
     - Wraps after
   * - ``BUSY_CYCLES``
     - 115 MHz while busy
     - 37.3 s of busy time
   * - ``TAGS``
     - 1.6 million/s
     - 2,684 s
   * - ``TAGS_IN_0``, ``TAGS_IN_1``
     - 0.8 million/s each
     - 5,369 s
