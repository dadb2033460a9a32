Open points
===========

The points below stand open in the releases of ``badile_mtc``. Release 1.6
is signed off with SIGNOFF PASS in its ``--release`` run. Releases 1.0 to 1.4
are not signed off at this commit: they carry the FLUSH and RESTART faults,
and their sign-off ends OPEN on them. Release 1.5 is not signed off either:
its standard-cell area misses the goal. Where a run record holds the figures
of a point, the point names it. The README lists every point in a line or
two.

Every release
-------------

- The requirements estimate about 31,000 cells. The design synthesizes to
  62,533 cells with LANES = 8 (62,580 with the patched sources of release
  1.1), and the planned size is now the measured one (``runs/size.rst``,
  ``doc/derivations.rst``).
- FIFO reset handshake (``runs/fifo-reset.rst``). The handshake is proved by
  k-induction with 45 invariants of its four-phase states, with the pointers
  cut to two bits and at their full ten bits. The invariants of the pointers
  and their synchronized copies are proved by ``pdr`` on the cut harness
  only. They include the write side's copy of the read pointer, which can
  be one write edge behind after a reset while the side is not ready. The
  word properties are proved on the cut harness with the handshake
  invariants assumed. They are ``marked`` (no marked word taken after a
  reset, nor twice) and ``count`` (no more words taken than written since a
  reset), which also assumes the pointer invariants and passes in 21 s. The
  cut leaves out the FIFO's depth and the wrap of its ten-bit Gray code,
  which only the bounded check to depth 53 covers. Liveness is not proved.
- Sign-off's parasitics do not see the metal fill. With the fill extracted
  as grounded metal the worst setup and hold slacks of the release-1.0 layout
  in ``func`` moved by less than 0.01 ns, and no endpoint lost more than 0.60 ns of
  setup or 0.034 ns of hold. The case of fill loading only a capture clock's
  tree was not timed and could take up to about 0.1 ns of the 0.12 ns hold
  margin (``runs/fill.rst``). On release 1.1 the bound gave the same worst
  slacks within 0.02 ns (``make eco1-fill-timing-bound``), and on releases
  1.2 and 1.3 every endpoint kept positive slack with grounded fill
  (``make grade140-fill-timing-bound``, ``make lowpower-fill-timing-bound``).
- The stop-and-restart bench's pulse width of 50% is a logic-level figure
  from a netlist without delays. The static check of ``make pulse-width``
  gives the timed one.
- The static drop is taken with ideal supplies at the block's 25 TopMetal2
  pins of each net. The power figure comes from 2.5 ms of photons and SRAM
  models with a fixed energy per access.
- No testbench places a tag in the two ``clk_tdc`` edges after a TDC reset
  release, which the TDC domain's reset synchronizer ignores; the interface
  allows such tags to be ignored or taken.
- An access taken at the first edge after a TDC or core reset release may
  end in ERROR or OKAY by the firmware notes, while the interface's release
  window gives ERROR alone. The testbenches accept both, and every such
  access they made ended in ERROR.
- Thirteen reset pins have no timed recovery or removal check in ``func``,
  by design and listed with reasons (``constraints/unchecked_reset_pins.txt``,
  the same list in every release): the domain reset synchronizers, the core
  release flops and the link senders' target reset synchronizers. In
  ``shift`` there are none.

Releases 1.0 to 1.4
-------------------

- These releases carry the FLUSH and RESTART faults that releases 1.5 and 1.6
  mend (``runs/repair-closure.rst``). On their sources the locked testbench
  fails in ``restart``, ``reset_tdc`` and ``reset_core`` on those cases
  alone, on the RTL and, in sign-off's gate-level simulation, on the
  synthesized and the final netlist from every start.
- Sign-off's coverage and mutant checks end in ERROR at run
  ``test=reset_tdc``, so these releases have no coverage or mutant figure on
  the locked testbench at this commit.
- Each of these misses stands in ``signoff/pending`` for each configuration
  (``badile_mtc``, ``badile_mtc_eco1``, ``badile_mtc_140``, ``badile_mtc_lp``,
  ``badile_mtc_sp``), with the case that fails and the time into the run at
  which it ends: ``restart`` 817,474 ns (717,934 ns at 7.142 ns), FLUSH
  completing only after the tags have ended; ``reset_tdc`` 937,874 ns
  (848,254 ns), FLUSH ending OKAY after a 5 ns TDC reset; ``reset_core``
  2,462,794 ns (2,194,094 ns), RESTART ending OKAY after a 5 ns core reset in
  its flush step.
- The long runs of the own checks (``bench-long``) and the testbench at
  7.142 ns on release 1.0's sources (``bench-period``) take the three runs as
  listed misses, which pass only when each run fails on the lines of
  ``tests/bench/flush_restart_misses.txt`` alone. Continuous integration runs
  sign-off's lock, design and bench checks on these releases.

Release 1.0
-----------

- The kit's extra DRC rules were not run on release 1.0. Its clock figures in
  the targets table are those of the corrected clock report on its layout
  with its sign-off parasitics (``runs/clock-arrival.rst``), not of its
  release run, and its die size is release 1.1's, which the ECO's frozen
  check found unchanged.

Release 1.1
-----------

- Mutants. Sign-off's draw on the patched sources of release 1.1 leaves three
  survivors, each covered by a formal check rather than a test. Mutant 15
  (the read side's request synchronizer without reset of its second stage,
  16 in the release-1.0 draw) is proved equal at the FIFO ports while resets
  are released at clock edges, and differs when the read reset is released
  between edges, as the port reset is in ``scan_mode``. Mutant 32 (the FLUSH
  item of the slave's ``link_op`` decode) is proved equal at the slave's
  ports, since every command write sets ``link_op`` in its address phase.
  Mutant 106 (the core sender's request reset synchronizer without reset of
  its first stage) is proved equal under the scan protocol of the integration
  notes, and differs if functional use follows scan without the reset
  sequence. The release-1.0 survivor ``write_request_seen`` (mutant 2) is
  proved equal at the FIFO ports, and sign-off's own draw now finds it
  equivalent.
- The ECO left the two inverters of the TDC sender's old scan-mode reset
  driving nothing (``runs/eco1.rst``).
- The reports of the release-1.1 run were not kept. Its clock skew and
  insertion, pulse width, static drop, utilization and die size in the
  targets table are read from the table of that run in the release notes.

Releases 1.1 and 1.2
--------------------

- The scan-mode reset case reads the synchronizers' first stages only after
  one capture edge, and capture is not a timed mode. Clock skew and insertion
  are reported for ``func`` only.

Release 1.2
-----------

- Grade: the nominal ``clk_core`` spread is 0.447 ns against 0.47 ns, and
  runs of the flow moved it by up to 0.03 ns for changes elsewhere in the
  layout (0.469, 0.471 and 0.477 ns in runs 9, 9b and 10a,
  ``runs/grade140-clock-tree.rst``): the placement estimates that choose
  the count taps do not tell the four branches apart within about 0.05 ns,
  and the router's timer orders them differently from sign-off by up to
  about 0.02 ns. Ten of the 10,461 other ``clk_core`` sinks arrive up to
  2 ps before the earliest count macro clock pin.
- Grade: the nets of the core reset trees and of the scan enable tree are
  kept from the repairs, so the router's crosstalk repair no longer
  buffers them. At global route that repair flagged 19 nets ahead of reset
  pins or into macros as open to crosstalk in run 8 and 7 in run 10; which
  nets these were, and whether any kept net is among them, was not read.
  Sign-off has no crosstalk check.
- Grade: sign-off's mutant draw on the grade's sources leaves survivors 2,
  15 and 106, each covered by a formal check rather than a test. Mutant 2
  (``write_request_seen`` stuck at 0 where the grade's read side sets
  ``data_valid``) and mutant 15 are proved equal at the FIFO ports on the
  grade's read side (``make grade140-formal-fifo-mutants``, 187 s and 150 s
  on the sources of 441f5ba, mutant 15 with resets released at clock edges, as
  for release 1.1); mutant 106 is release 1.1's, unchanged by the grade.
- Grade: the FIFO proofs on the grade's read side rest on the same cut
  harness. ``count`` there now passes in 43 s, against 3,186 s of its
  3,600 s budget before the pointer invariants.

Release 1.3
-----------

- Hold repair left 2,922 buffers (719 on scan nets), against 1,584 (125) in
  release 1.1, mostly on shift and reset paths between registers whose gated and ungated clock
  branches arrive apart. A smaller hold margin removed few of them
  (``runs/lowpower-flow.rst``). The timing repair and tie buffers have their
  cause in the electrical limits and stay.
- Sign-off's mutant draw on the gated sources leaves survivors 16 and
  (control) 103, of the kinds that release 1.1's proofs cover
  (``runs/lowpower-closure.rst``). Survivor 31 is proved on the gated bus
  slave (``make lowpower-formal-mutant31``), and the proof fails on the
  unmutated control copy (``runs/lowpower-gating.rst``).
- A ``clk_fab`` unit gate wired to its own port clock is not seen by the
  stop-and-restart bench, since the fabric clock never stops; the gate trace
  covers it. Every unit gate pulses across a stop of its domain over the
  bench's two cases, on the RTL and on the final netlists of releases 1.3
  and 1.4 (``runs/lowpower-stop-restart.rst``).
- The crosstalk flags on the kept reset nets are the router's own estimate;
  sign-off has no crosstalk check. The last repair leaves no net flagged.

Release 1.4
-----------

- Hold repair leaves 2,265 cells by the reading of
  ``runs/spare-hold-reading.rst`` (shift 98, removal 4, SRAM inputs 904, data
  1,242, output ports 17) against the goal of at most 1,600. The shift class,
  which the clock gates made worse through the scan order, is removed at its
  cause (797 to 98). The data class between branches of the tree follows the
  timing derates on the long unshared parts of the tree, not a late branch,
  and tighter skew bounds, smaller tree cells and unit gates moved up the
  tree each raised the count (``runs/spare-flow.rst``). No trial that puts
  communicating gate groups on one upper branch was built. Sign-off's hold
  slack is 0.119 ns, against release 1.3's 0.113 ns.
- The crosstalk flags are the router's own estimate, as in release 1.3.

Release 1.5
-----------

- The standard-cell area is 1,298,067 µm² against the goal of at most
  1,287,400 µm², so sign-off's goals check fails and the release is not
  signed off. Release 1.4 kept 481 µm² in hand. The mend's registers, their
  scan flops and their logic take about 4,000 µm², and synthesis maps the
  whole design anew around the change, so the design units of the final
  netlist take 8,743 µm² more than in release 1.4 and the hold repair
  3,360 µm² more (``runs/repair-closure.rst``). The goal stands in
  ``signoff/pending`` with this figure. No layout run that takes area back
  elsewhere was made.
- Sign-off's mutant draw on release 1.5's sources leaves survivors 3, 16 and
  103, of the kinds that the proofs of releases 1.1 and 1.2 cover, and two in
  the mend's own logic: 12 (``flush_left_0`` inverted in the merge's flag of a
  word that the flush must send) and 105 (``cut_tdc`` set for every command).
  No testbench run tells them apart. Mutant 12 lets a flush complete one word
  early or wait for a later word of channel 0, which a run with every tag on
  channel 0 would show, and mutant 105 ends a core command cut by a TDC reset
  in ERROR, which no run makes. They have no better test yet.

Release 1.6
-----------

- The grade's own bounds on the ``clk_core`` tree are missed at the slow
  corner: a latest insertion of 2.309 ns against 2.30 ns and a nominal
  spread of 0.511 ns against 0.47 ns (``make grade16-clock-bounds``, the one
  own check of 19 that fails). The check is a listed miss of the release's
  own checks (``tests/own_misses/grade16/grade140-clock-bounds.txt``): they
  count it as failed if it passes or prints any other failure or figure, and
  as a listed miss only while it fails with these lines alone. The count read
  credit that these bounds
  protect is met, and so is sign-off's setup slack on the count reads
  (0.190 ns). The tree builder balanced the domain differently around the
  count taps than in release 1.2, and no second tree was built.
- Sign-off's mutant draw on the grade's mended sources leaves survivors 3, 15
  and 106, of the kinds of release 1.2's survivors 2, 15 and 106, and two in
  the mend's own logic: 12 (``flush_left_0`` inverted in the merge's flag of
  a word that the flush must send) and 109 (``cut_tdc`` set for every
  command). No testbench run tells them apart, and they have no better test
  yet.

