Testbenches at a second core period
===================================

The top-level testbench passed at the specified core period of 8.695 ns and
failed at every shorter one that was tried, always in ``+test=reset_core``.
The design was not at fault. The testbench made an access to the core domain
after a core reset without the ``STATUS`` poll that firmware makes, and it
reached that access through a wait that ended too early when the core clock
was faster.

Cause
-----

The failing read is the ``ENGINE`` read after a ``CLEAR`` that a 200 ns core
reset cuts short. Before it the bench called ``wait_idle``, which waits until
``stat_busy`` has been low for 32 core cycles, counted from the last change of
``stat_busy``. In a core reset ``stat_busy`` is low, and after the release it
rises for the clear of both halves once the reset synchronizer has let go,
three core cycles later. A trace of the release-1.0 sources at 7.142 ns:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Time (ns)
     - Event
   * - 704,506.8
     - ``stat_busy`` falls, the clear after the previous reset has ended
   * - 704,856.7
     - ``rst_core_n`` falls, the ``CLEAR`` is cut short
   * - 705,056.7
     - ``rst_core_n`` rises; ``wait_idle`` returns at once (550 ns idle,
       more than 32 x 7.142 ns), and the ``ENGINE`` read is issued
   * - 705,078.2
     - ``stat_busy`` rises for the clear after the reset
   * - 705,174.0
     - ``BENCH FAIL: reset_core: read at 0x0210 ended in ERROR``

At 8.695 ns the same case passed by chance. The clear after the previous
reset took 512 x 8.695 ns and was still running when the ``CLEAR`` was cut,
so ``stat_busy`` fell at the reset and the 32 cycles (278 ns) ran 78 ns past
the release, after ``stat_busy`` had risen again 33 ns after it. The read
then came after the clear, long after the fabric had seen the release.

Fix
---

Only the benches changed; the RTL of both releases is untouched.

- ``wait_released`` polls ``STATUS`` after a TDC or core reset release until
  the domain's bit is clear, as the firmware notes prescribe, and fails if a
  read still shows the reset later than two edges of the domain's clock and
  seven ``clk_fab`` edges after the release. It runs at start-up and after
  every reset release that is followed by an access to that domain, before
  the ``STATUS`` checks that were there.
- After each command cut short by a reset (``APPLY``, ``FLUSH``, ``SWAP``,
  ``CLEAR``), the bench now also reads the domain's first counter in the
  first ``clk_fab`` cycle after the release. ERROR, or OKAY with the cleared
  value, passes, as the firmware notes allow. The reads at the release that
  were there (``release_with_access`` and the eight reads and commands placed
  at a core release) are unchanged.
- ``wait_idle`` counts idle time from the later of its call and the last core
  reset release, and not while ``rst_core_n`` is low, so work handed to the
  core just before it, a clear after a reset included, shows on ``stat_busy``
  first.
- The bus time-out adds 35,000 core cycles (a ``RESTART`` with a full FIFO)
  at the run's period to its 20,000 fabric cycles, and the run's watchdog
  grows with a core period above 8.695 ns.

The interface gave the release window as about six ``clk_fab`` cycles. The
fabric takes the domain's synchronized reset, so the window is two edges of
the domain's clock and then four ``clk_fab`` edges; ``doc/interface.rst``
now says so. A fault case (``make bench-period-fault``) gives the fabric's
reset synchronizers in the link senders eight stages instead of two, and the
release check fails on it (``STATUS 0xb still shows the core reset 197.0 ns
after its release``).

Waits that depend on a clock ratio
----------------------------------

Every wait and time-out in ``tb/``, ``tests/stop_restart/`` and the unit
benches was read. A wait was changed when it counted one domain's cycles or
ns for an event in another domain.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Bench
     - Wait
     - Now
   * - Top level
     - ``wait_idle`` after a reset or a command, idle counted from the last
       change of ``stat_busy``
     - Idle counted from the call and the core release
   * - Top level
     - ``fab_cycles(10)`` or none before the ``STATUS`` check after a reset,
       and before the next access
     - ``STATUS`` poll with a bound in both clocks
   * - Top level
     - Bus time-out of 20,000 ``clk_fab`` cycles for core commands
     - Plus 35,000 core cycles
   * - Top level
     - Count read after a long fabric reset under ``CLEAR``, 20 ``clk_fab``
       cycles after it
     - ``wait_idle`` first, so that a clear still running ends
   * - Top level
     - Watchdog of 8 ms
     - Scaled above 8.695 ns
   * - Stop and restart
     - Core period and 45% pulse rule fixed at 8.696 ns
     - ``+period_ns``, the rule follows the run's period
   * - Stop and restart
     - Start-up: 600 core cycles, then one ``STATUS`` read
     - ``STATUS`` poll with a bound in both clocks
   * - Stop and restart
     - Up to 100 ``STATUS`` reads after a reset
     - Bound of two domain edges and eight ``clk_fab`` cycles
   * - Stop and restart
     - Bus time-out of 20,000 ``clk_fab`` cycles
     - 2,000 ``clk_fab`` cycles plus 35,000 core cycles
   * - Stop and restart
     - Glitch injection and reset phase in ns
     - Fractions of the run's period
   * - FIFO unit
     - Drain of 40,000 read edges, capacity fill of 800 write edges, 200
       write edges for a handshake that needs read edges
     - Waits for the handshake and the drain themselves, bounded in both
       clocks
   * - Host unit
     - Data phase time-out and ``STATUS`` polls in ``clk_fab`` cycles
     - Bounds in both clocks
   * - Clocking unit
     - Four ``clk_fab`` edges before the core checks
     - Four edges of each clock

Waits left as they were: ``expect_status`` after run and stop commands
(``clk_fab`` cycles for a fabric synchronizer, and the interface says the
command answers once the run flop has changed), the core-cycle waits before
TDC resets in the FIFO drain (the drain runs on the core clock), the slow
160 ns core clock of the reset chain (its own period), the 300-cycle waits
after a fabric reset before ``stat_half`` is sampled (a ``SWAP`` takes a few
core cycles, so these hold for any core period below about 1 µs), and the
part-wise ``send``, whose ``wait_idle`` only paces parts of 400 tags into a
FIFO of 512 with at most 16 tags held in the ingress queues.

Results
-------

Each bench ran on the release-1.0 sources with the changed benches, at
8.695 ns and at 7.142 ns (``make core-period`` runs the second). The
top-level runs are the twelve of ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Bench
     - 8.695 ns
     - 7.142 ns
   * - Top level, before the fix
     - 12 of 12 pass, ``ktags_per_s`` 1,834
     - 11 of 12, ``reset_core`` fails, 1,774
   * - Top level, after
     - 12 of 12 pass, 1,833
     - 12 of 12 pass, 1,770
   * - Top level, after, release-1.1 sources
     - 12 of 12 pass, 1,833
     - 12 of 12 pass, 1,770
   * - Stop and restart, RTL
     - pass, narrowest gated pulse 0.500 of the period, first access at a
       release ERROR 20 of 20 for each domain, longest transfer 228 of
       17,218 ``clk_fab`` cycles
     - pass, 0.500, ERROR 20 of 20, 189 of 14,498
   * - Stop and restart, RTL, release-1.1 sources
     - pass, 0.500, ERROR 20 of 20
     - pass, 0.500, ERROR 20 of 20
   * - Stop and restart, placed netlist
     - pass, 0.500
     - pass, 0.500
   * - Stop and restart, glitch fault
     - fails, as it must (core high 0.200)
     - fails, as it must
   * - FIFO unit (the FIFO is the same in both releases)
     - 14 passed, handshake closest to its bound 174 of 299 ns
     - 14 passed, 171 of 274 ns

The top-level bench also passed all twelve runs at 7.692 ns (1,793) and
6.667 ns (1,752). At 20 ns the workload overflows the FIFO, since the engine
then has fewer core cycles than the tag rate needs, and that run fails. The
other unit benches pass at both periods. Before the change, the
stop-and-restart bench with 7.142 ns written into a copy also passed,
because one constant set both the clock and the pulse rule.

Throughput at shorter periods
-----------------------------

The bench reports tags per second of busy core time, with busy cycles
converted at 115 MHz, so the figure is tags per busy cycle times 115 MHz and
would not change with the period if each tag cost the same number of cycles.
It does not. The engine overlaps the visits of tags that wait in the FIFO,
and the start and end of each busy stretch cost cycles that a tag arriving
during a stretch does not pay again. The photons arrive at a fixed rate in
time, so with a faster core clock they lie more core cycles apart and fewer
of them share a stretch. A monitor in a copy of the bench counted the busy
stretches of the workload run (3,970 tags):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Core period (ns)
     - Busy stretches
     - Busy cycles
     - ``ktags_per_s``
   * - 8.695
     - 1,453
     - 249,060
     - 1,833
   * - 7.142
     - 1,876
     - 257,959
     - 1,770
   * - 6.667
     - 2,003
     - 260,615
     - 1,752

From 8.695 to 7.142 ns, 423 more stretches cost 8,899 more cycles, about 21
cycles each. Tags alone in their stretch rose from 107 to 252. The 1,600
floor of the requirement holds at each period tried.

Sign-off function checks
------------------------

Sign-off's ``design``, ``bench``, ``gatesim``, ``coverage`` and ``mutants``
checks ran with the changed testbench for both configurations, each with its
own output folder.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Release 1.0 (``signoff/badile_mtc.toml``)
     - Release 1.1 (``signoff/badile_mtc_eco1.toml``)
   * - ``design``
     - 14 of 14
     - 14 of 14
   * - ``bench``
     - 17 of 17, ``bench_ktags_per_s`` 1,833
     - 17 of 17, 1,833
   * - ``gatesim``
     - 24 of 24
     - 24 of 24
   * - ``coverage``, lines and branches
     - 99.371% (1,106 of 1,113) and 99.43% (523 of 526)
     - 99.368% (1,101 of 1,108) and 99.419% (513 of 516)
   * - ``mutants``, all and control
     - 93.3% (28 of 30) and 95.0% (19 of 20); survivors 2, 16 and 106
     - 93.3% and 95.0%; survivors 2, 15 and 106

Both ran at 6 threads side by side, in 20 minutes each. The coverage and
mutant figures, and the survivors, are those of the release runs of both
configurations; the survivors are the read side's ``write_request_seen``
(proved equal at the FIFO ports, ``make formal-fifo-mutants``), the read
side's request synchronizer without reset of its second stage and the core
sender's request reset synchronizer without reset of its first stage, which
the README's open points answer with formal checks. In an earlier run with
the first form of the change, the single ``CLEAR`` in traffic of
``+test=swap_clear`` no longer found the count stages busy and the drain
branch of the count bank's clear went uncovered (522 of 526 branches); the
case now sends eight ``CLEAR`` commands during the flow, which meet busy
stages at both periods. Only ``bench_ktags_per_s`` moved, from 1,834 to
1,833, and ``runs/signoff.csv`` was renewed with ``--only bench --record``
for both configurations. No file under ``rtl/``, ``constraints/``, ``flow/``
or ``eco/`` changed, and the synthesis of the patched sources, run again
after the change, is byte-identical to the release's.

What was not run
----------------

The stop-and-restart bench ran on the placed netlist, not on the final
netlists of the releases, at 7.142 ns. No bench places a tag in the two
``clk_tdc`` edges after a TDC release, which the reset synchronizer of the
TDC domain ignores; the interface now names those edges with the release
cycle, whose tags may be ignored or taken.
