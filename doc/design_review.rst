Design review
=============

The findings R1 to R13 of the architecture's review each come with a
failing case. A second review of the plan gave the cases S1 to S6, whose
rules were in the design before its RTL was written. The review of the
release 1.1 change gave E1 to E4, and the review of the 140 MHz grade
(release 1.2) gave G1 to G5, and the review of the low-power part (release 1.3)
gave L1 to L5.

The last column names the testbench run (``+test=NAME``) or flow step that is
meant to show each fix. Whether it passes is recorded in runs/, not here.
Some fixes are shown by a check on a netlist or layout rather than by a
testbench run.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The 40-bit time wraps every 10.995 s. An offset of 200 moves a tag at
       2\ :sup:`40` - 100 to 100, ahead of a tag at 2\ :sup:`40` - 50, and
       after the wrap every tag looks older than the last and is dropped.
     - Serious
     - Every comparison uses the sign of the difference modulo the time
       width, valid below 5.5 s. The coarsener needs only equality.
       ``RESTART`` follows a pause over 5.5 s.
     - ``+test=wrap``
   * - R2
     - A TDC reset cleared the FIFO read pointer asynchronously while the
       engine took the read data at the next edge, so a stale word became a
       tag. In the mirror case a core reset cleared the write pointer while
       ingress popped a tag from its queue, and the tag was never written.
     - Serious
     - Each side clears its own pointer at its own clock edge and reports
       full or empty until the other side has cleared its pointer (FIFO reset
       handshake).
     - ``+test=reset_tdc``, ``+test=reset_core``, and the stop-and-restart
       testbench (``make stop-restart``)
   * - R3
     - A toggle handshake replayed a ``SWAP`` after a core reset. A
       four-phase one ran it twice when the reset fell between acknowledge
       and request low.
     - Serious
     - Four-phase links. The sender answers ERROR on a synchronized copy of
       the receiver's reset, and after its reset the receiver waits for the
       request to go low.
     - ``+test=reset_core`` and ``+test=reset_tdc``, with resets during
       ``SWAP``, ``CLEAR`` and ``FLUSH``
   * - R4
     - With the clock enables in the fabric domain, a fabric reset restarted
       a stopped core clock, and a write of 0 to the fabric's own enable
       stopped the bus for good.
     - Serious
     - The run flop sits in its own domain on the ungated clock, changed
       only by link commands and untouched by a fabric reset. The
       ``clk_fab`` gate enable is tied high.
     - ``+test=registers`` (nothing stops ``clk_fab``), and the
       stop-and-restart testbench with fabric resets while clocks are stopped
   * - R5
     - A core reset set the enable asynchronously just before a clock edge
       while the clock was stopped, and the gate passed a pulse shorter than
       45% of the period.
     - Serious
     - The run flop has no asynchronous reset. The synchronized reset sets it
       at an ungated clock edge.
     - Stop-and-restart testbench, with pulse-width monitors on the three
       gated clocks (zero-delay simulation, so only logic-level pulses are
       seen)
   * - R6
     - In ``scan_mode`` a 0 shifted through a reset release flop cleared its
       band in mid-shift, and the chains unloaded zeros.
     - Serious
     - In ``scan_mode`` the band resets come from the reset port, selected
       after the release flops, which are outside the chains.
     - Scan shift simulation through every chain (``make scan-shift``)
   * - R7
     - Channel 1 visited level 13 before channel 0 had, and lags 11 to 15
       read rows never written. After a core reset old rows were counted the
       same way.
     - Serious
     - All lags are masked while the other channel's window is invalid.
     - ``+test=silent``, ``+test=reset_core``
   * - R8
     - With offsets 10 and 0, a bound taken at the pins released channel 0
       at 110 before channel 1 at 101 reached its queue, and 101 was
       dropped. With equal offsets a channel 1 tag left before a channel 0
       tag of the same time.
     - Serious
     - The bound is the newest raw time that has left the offset stage, and
       a channel 1 head needs a strictly earlier time.
     - ``+test=ingress``
   * - R9
     - The level state was underestimated. Its 4,800 to 6,200 flops at about
       71 µm² each put the cells at 0.9 to 1.05 mm², above 52% utilization
       of the outline then planned.
     - Serious
     - The pending bin is not stored. The outline is derived from 0.9 mm²
       until the first synthesis replaces the estimate.
     - First synthesis record in runs/ and the floorplan check in CI
   * - R10
     - At the target rate a level 29 bin holds 4,295 photons on average,
       above the 12-bit limit of 4,095.
     - Minor
     - None within a 12-bit weight and a three-word window. Saturation is
       flagged per level and the reference model saturates alike.
     - ``+test=overflow``: a directed stream of 4,162 tags whose times span
       the bins of levels 29 to 31 sets exactly those three flags, as the
       model does
   * - R11
     - A trunk with buffers at the stock spacing to the far north sinks
       costs about 0.8 ns/mm and takes the insertion delay past 2.7 ns.
     - Minor
     - Trunks of large buffers about 1 mm apart on upper-layer wire.
     - ``make clock-report`` (``scripts/clock_report.tcl``): insertion and
       skew over every sink, macro clock pins included, at both corners,
       on the final layout (``runs/route-3.rst``)
   * - R12
     - Transfers in the two ``clk_fab`` edges before the reset synchronizer
       released ended OKAY with no effect.
     - Minor
     - The fabric reset ends at the release, and the first access is made at
       that edge (completed by S6).
     - ``+test=reset_fab``
   * - R13
     - Lanes divided the 16 lags only for 4, 8 and 16 lanes. Tags arriving
       during a TDC reset could not be counted. The serial throughput figure
       was misstated.
     - Minor
     - Each lane serves ceil(16 / ``LANES``) lags. Such tags are ignored and
       not counted. The figures are derived again in
       `Sizes and margins <derivations.rst>`__.
     - ``+test=reset_tdc``, and the lane count in the first synthesis
       record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset while ``clk_tdc`` was stopped left the write side
       unaware, and once ``clk_tdc`` ran again tags written before the reset
       went into the new histograms.
     - Serious
     - The FIFO reset handshake holds its request until the other side, whose
       clock may be stopped, has cleared its pointer.
     - ``+test=reset_core``, with one reset while ``clk_tdc`` is stopped,
       and the stop-and-restart testbench
   * - S2
     - After a dark pause of more than 5.5 s one tag still queued from before
       the pause failed the merge bound, which saw it as later than the new
       times, and held channel 1 for about 5 s.
     - Serious
     - ``RESTART`` flushes the queues and drains the FIFO before it clears
       the level state.
     - ``+test=restart``
   * - S3
     - ``APPLY`` or ``FLUSH`` while ``clk_tdc`` was stopped waited for a clock
       that never came, and the bus hung.
     - Serious
     - The link receiver runs on the ungated clock. It serves run and stop
       and answers ERROR to everything else while the clock is stopped.
     - ``+test=registers`` and ``+test=reset_tdc``, and the
       stop-and-restart testbench
   * - S4
     - A channel silent for more than 5.5 s kept its windows valid, and once
       the time difference wrapped they were correlated again with the other
       channel's new tags.
     - Serious
     - A visit that finds the other channel's newest bin more than 15 bins
       behind clears that window's valid flag.
     - ``+test=silent``
   * - S5
     - A queue filled while the other channel was silent. Tags dropped at the
       full queue did not move the merge bound, so its head could never leave
       and the queue stayed full.
     - Serious
     - Every tag that leaves the offset stage updates the bound, including
       tags dropped at a full queue.
     - The ingress unit bench (``make unit``): with the other channel silent
       the queue fills, and its head leaves once the raw time passes the
       offset, with no flush. ``make unit-fault`` runs it on a copy of the
       RTL whose bound ignores dropped tags, and it fails there.
       ``+test=ingress`` fills the queue too but ends the case with
       ``FLUSH``, so it does not show the head leaving on its own.
   * - S6
     - A bus write just after ``rst_fab_n`` rose ended OKAY before the slave
       could take it, and was lost.
     - Serious
     - ``ahb_hreadyout`` is low while the fabric domain is in reset, until
       the slave can take a transfer.
     - ``+test=reset_fab``

Release 1.1 change
------------------

The plan of the scan-mode reset change was read against the requirements
for faults at limits, errors and mode changes. The selection itself held at
every mode change tried: ``scan_mode`` rising or falling with a reset
asserted leaves each flop reset or releasing into a cleared synchronizer.
The four findings below are faults in the checks that the change must pass.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A check that fails on any reset pin without recovery or removal can
       never pass in ``func``, where the three domain reset synchronizers,
       the three release flops and the four link-sender
       ``u_target_reset_sync`` flops take an asynchronous reset by design
       (13 pins).
     - High
     - The timing report fails on every reset pin without both checks
       unless a written list names it with a reason. The list holds the 13
       pins in ``func`` and none in ``shift``, and the specification's scan
       section states the target in both modes.
     - ``make timing-report`` (``resets`` section, list in
       ``constraints/unchecked_reset_pins.txt``), and ``make
       test-reset-pins``, which sees it fail on the release-1.0 layout in
       ``shift`` on the ten link-sender flops
   * - E2
     - ``[frozen]`` with ``placement`` kept fails on the release-1.0 final
       database, because its filler cells must be removed where the new
       cells go.
     - High
     - The ECO puts each new cell on a run of at most three filler cells
       exactly as wide as the cell and removes only those fillers, which it
       lists in its log. Sign-off's frozen check passes over filler cells,
       so the start is the release-1.0 final DEF with no except list, and
       the goals bound the cells added (2), moved (0) and removed (6).
     - Sign-off's ``frozen`` and ``goals`` checks of
       ``signoff/badile_mtc_eco1.toml``
   * - E3
     - The project's own equivalence check of the final netlist and the
       formal harness of the link sender read the unpatched RTL, so the ECO
       netlist fails the first and the second still proves the old sender.
     - Medium
     - The ECO's equivalence check reads the patched copy of the RTL, and
       the test patch points the harness at the patched sender and patches
       its own mutated copy of it.
     - ``make eco1-equivalence``, ``make eco-formal-sender`` and ``make
       test-eco-formal-sender`` (every proof fails with the release-1.0
       sender)
   * - E4
     - The directed scan case sees only chain flops, and the
       synchronizers' first stages are not in the chains, so an ECO that
       rewires only the second stages would pass it.
     - Low
     - The case reads the chains once right after the reset pulse and once
       more after one capture edge, which copies each first stage into its
       second. A netlist with only the second stages rewired passes the
       shift reads and fails the four capture reads. The first stages also
       rest on sign-off's ``equiv`` check and on the ``shift`` list of the
       timing report, which is empty.
     - ``make eco-scan-reset`` and ``make test-eco-scan-reset``

140 MHz grade
-------------

The plan of the 140 MHz grade was read against the requirements, the
derivations and reports of release 1.1, and the Liberty views of the kit's
cells and SRAMs, for faults against the budgets at 7.142 ns. The reset
release, the root gate enables, the status outputs, the scan ports in
``func``, macro input setup and hold, the crossings and the throughput
scaling held. The five findings below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The SRAM read offset was planned as a nominal arrival difference.
       Release 1.1's worst read (FIFO ``B_CLK`` to ``u_read_side.data[32]``)
       gets 0.24 ns of credit as sign-off times it, 0.10 ns of nominal offset
       and 0.14 ns of pessimism removal on 1.4 ns of shared tree. A 0.45 ns
       offset split after the root gate gives 0.31 ns, under the 0.32 to
       0.39 ns that the FIFO read needs at 7.142 ns.
     - Serious
     - Credit is stated as sign-off times it, with derates and pessimism
       removal. The FIFO read becomes a two-cycle path: a read at most every
       other cycle, the word taken through an enable at the second edge, a
       multicycle path of 2 for setup and 1 for hold, and the assertion
       ``no_read_after_read``. The count reads keep one cycle, with at least
       0.30 ns of credit, and each macro's branch splits from its capture
       flops at a buffer beside the macro.
     - The clock report's credit per count macro at the slow corner
       (``make grade140-clock-report``, seen failing on release 1.1 by
       ``make test-clock-report-grade``); ``make grade140-unit-fifo`` and
       ``make grade140-unit-fifo-fault``; the assertion in every bench run
       and ``make grade140-bench-fault``
   * - G2
     - The skew budget added up to exactly the limit: 0.45 ns of offset and
       0.15 ns of spread, measured on derated arrivals, is 0.63 ns against
       0.6 ns, with no reserve for routing.
     - Serious
     - The count macros' clock pins are the earliest sinks and the capture
       flops the latest, so the skew is the offset. The nominal spread of
       the domain stays within 0.47 ns. The FIFO read needs no skew.
     - The clock report's nominal spread and skew at every corner, on
       sign-off's parasitics
   * - G3
     - The 45% pulse rule caps the ``clk_core`` insertion below 2.7 ns. The
       static pulse check takes the early fall after the late rise, so at
       2.7 ns of insertion the pulse is 3.195 ns, under 3.214 ns.
     - Medium
     - The latest ``clk_core`` insertion is bounded at 2.3 ns at the slow
       corner, offsets are built from ``sg13g2_buf_16`` stages, and the
       static pulse check runs at every corner from the first tree on.
     - The clock report's 2.3 ns bound and ``make grade140-pulse-width`` at
       every mode and corner
   * - G4
     - Bounds that stand for one core period were written as 8.695 ns. At
       140 MHz the read pointer's Gray code changes every 7.142 ns, so two
       codes can skew into one sampled value.
     - Low
     - The grade's SDC sets the core period once and derives the core reset
       port's bound and the clock-pair bounds between ``clk_core`` and the
       other clocks from it.
     - Sign-off's ``sdc`` and ``exceptions`` checks of
       ``signoff/badile_mtc_140.toml``, and ``make grade140-check-views``
   * - G5
     - The outline goals allowed a smaller die. A 2,200 x 1,836 um die passed
       the area and aspect goals with neither the outline nor the pins of
       release 1.1.
     - Low
     - The grade's limits fix the die width and height to release 1.1's,
       and its configuration keeps ports, pins, pin order and outline frozen
       against the release-1.1 final DEF.
     - Sign-off's ``goals`` and ``frozen`` checks of
       ``signoff/badile_mtc_140.toml``, and ``make grade140-lef-match``

Low-power part
--------------

The plan of the low-power part (release 1.3) was read against the
requirements, release 1.1's RTL, records and check scripts, and the kit's
Liberty views, for faults in normal operation, at mode changes and against
the budgets. The power derivation, the gate latch at stop, restart and
power-up, scan shift with ``scan_en`` high, hold at the gate enables and
insertion within 2.7 ns held. The five findings below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Enables built from a list of events miss loads. The scheduler clears
       the other channel's window flag of a level one cycle after a stale
       pending entry, when no visit, promotion or restart is active, and a
       count stage rewrites a queue entry's valid field at a partial
       dequeue; gated per visit or per enqueue, the flag stays set and the
       valid field keeps its old value.
     - Serious
     - Each gate's enable is the exact load condition of its registers, in
       the RTL's own terms, and they load at every gated edge. Registers
       loaded on several conditions (the flags, the queue valid fields) stay
       ungated. Each group's enable is proved to cover its registers' load
       on release 1.1's RTL.
     - ``make lowpower-formal-enables`` and ``make
       test-lowpower-formal-enables``, the locked testbench on the gated
       sources (``make lowpower-function``), sign-off's mutants and the
       equivalence with release 1.1's RTL (``runs/lowpower-gating.rst``)
   * - L2
     - The planned area goal did not close: gating removes the
       ``sg13g2_a22oi_1`` and inverter hold pair of each gated register,
       which saves at most about 100,000 um2, and a gate that opens more
       often than its registers load keeps the pair.
     - Serious
     - The standard-cell area goal is no growth over release 1.1
       (1,390,600 um2). Groups are formed by exact load condition, and the
       repair cells are read by cause.
     - Sign-off's ``goals`` on ``cell_area_um2``, ``make
       lowpower-size-by-unit`` and ``runs/lowpower-flow.rst`` (repair
       cells)
   * - L3
     - Release 1.1's outline with the smaller gated netlist starts near 47%
       utilization, outside the floorplan check's one point.
     - Medium
     - The outline is derived at 52% from the part's own synthesized area,
       1.2 to 1, keep-out in the north-east corner, with release 1.1's pin
       edges and pin order.
     - ``make lowpower-check-floorplan`` in CI (``lowpower-ci-flow``) and on
       the final layout, sign-off's ``goals`` and ``frozen`` (ports and pin
       order), ``make lowpower-lef-match``
   * - L4
     - A gate driving a few flops breaks sign-off's clock-pin slew of 150 ps
       at the typical corner: its output rises in 171 ps at 0.04 pF.
     - Medium
     - Each gate drives one ``sg13g2_buf_8`` beside it, which carries the
       tree below, so the gate's output holds one pin and a short wire. The
       pair's cost in pulse width and insertion is measured.
     - Sign-off's ``electrical`` and ``clocks`` checks, ``make
       lowpower-clock-report`` and ``make lowpower-pulse-width`` at every
       mode and corner
   * - L5
     - The stop-and-restart bench watched only the three root gates, so a
       unit gate wired to the port clock kept pulsing while its domain was
       stopped and nothing failed.
     - Medium
     - The bench binds a monitor to every clock gate cell, root and unit
       gates alike, with each gate's domain from a table of instance names,
       for the 45% rule and for no edge while its domain is stopped; a
       netlist check traces each unit gate's clock to its own domain's root
       gate.
     - ``make lowpower-stop-restart``, ``lowpower-stop-restart-netlist`` and
       ``lowpower-stop-restart-fault``; ``make lowpower-gate-trace`` and
       ``test-lowpower-gate-trace`` in CI (``runs/lowpower-stop-restart.rst``)

Spare-cell part
---------------

The plan of the spare-cell part (release 1.4) was read against the
requirements, the whole plan, the sign-off command's notes and the kit's
Liberty views, working the spare count, area and distance, the area and power
goals, the hold classes and the checks that read every flop. The five
findings below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare flops of a type without scan pins sit on no chain and no clock
       tree, so the chain trace and the clock report over every flop fail on
       them, and a register added later from one has no scan input.
     - Serious
     - The spare flop is the design's own scan flop (``sg13g2_sdfrbpq_1``)
       with its clock, data and scan pins tied low and its reset tied high.
       The checks that read every flop name the ``spare_*`` flops as an
       exception with that reason and still fail on any other flop off a
       chain or a tree.
     - ``make test-spare-chain-trace``, ``test-spare-clock-report`` and
       ``test-spare-reset-pins`` on the final layout, each failing on a
       design flop taken off its chain or tree (``runs/spare-closure.rst``)
   * - S2
     - Balancing the SRAM clocks to the flops that drive their inputs cannot
       remove the inputs' delay cells, since the macros' hold time is large,
       and it gives up the read credit.
     - Serious
     - The macros stay clocked as in release 1.3, their inputs' delay cells
       count within the hold goal, and only the classes that the gates made
       worse are fixed at their cause. The hold condition is stated with the
       capturing clock late.
     - The hold reading by class on releases 1.1, 1.3 and 1.4
       (``make hold-reading``, ``runs/spare-hold-reading.rst``) and
       sign-off's hold at the fast corner
   * - S3
     - The island area was understated: with the scan flop and three tie
       cells an island takes about 180 um2, not 140.
     - Minor
     - The island area is stated as about 180 um2 and the count follows the
       distance rule.
     - Sign-off's ``goals`` on ``cell_area_um2`` and the size-by-unit
       report's spare class
   * - S4
     - Release 1.1's hold buffer count appeared with two values, so the goal
       could be set below a count that the gates did not cause.
     - Minor
     - The goal is stated against release 1.1's 1,584 as counted by the same
       repair-cell reading that gives release 1.3's 2,922.
     - The hold reading run on the layouts of releases 1.1, 1.3 and 1.4
   * - S5
     - A square 200 um grid of islands does not meet 150 um by routed
       (Manhattan) distance, and a band taller than about 224 um needs a
       second row.
     - Minor
     - Islands in rows fitted to each band, with islands added where a band
       edge leaves sites open; the check measures Manhattan distance from
       every band site to the nearest spare of each kind.
     - ``make spare-distance`` on the final layout and
       ``test-spare-distance`` (an island removed fails), in CI on the
       placed layout (``spare-ci-flow``)
