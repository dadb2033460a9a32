Release 1.3: unit clock gates
=============================

The low-power part gates the clocks of release 1.1's register groups that load
on one exact condition. The gating patch (``lowpower/rtl.patch``) applies to
release 1.1's patched sources and adds 192 instances of ``mtc_clock_gate``,
each after the root gate of its own domain, enabled by the load condition of
its registers as the RTL writes it and with ``scan_en`` on its test enable.
The registers behind a gate load at every edge that it passes. Gates of
asynchronously reset registers are also open while the reset is held (see
below). The groups and their enables are listed in the specification, "Unit
clock gates (release 1.3)". The patch was built in five steps, each committed
after the locked testbench passed on it: the scheduler's level state, the
count-stage queue entries, ingress, the host registers, and the further groups
of the scheduler, window stage, count stages and engine. The arrays that
several gated clocks write (queue entries, newest bins) were then declared
packed (c664e87), because sign-off's RTL reader took the unpacked ones for
memories with write ports on different clocks. Registers and function are
unchanged by that.

Groups
------

Counts are from the gated copy synthesized with the project's synthesis
script at 8.695 ns (``make lowpower-equivalence-synth``, slow corner,
LANES = 8), read from the register record of that run.

.. list-table:: Gated registers
   :header-rows: 1
   :widths: 40 12 16 16

   * - Groups
     - Clock
     - Gates
     - Registers
   * - Level state: newest bin and pending weight per level and channel
     - clk_core
     - 64
     - 2,312
   * - Level state: final entries per level
     - clk_core
     - 31
     - 2,232
   * - Count-stage queue entries (four stages of four entries)
     - clk_core
     - 16
     - 1,648
   * - Ingress queue entries, merge bounds, event counters, settings, read data
     - clk_tdc
     - 25
     - 1,024
   * - Host registers (link address, fields, read word, count high, four writable registers)
     - clk_fab
     - 8
     - 251
   * - Scheduler intake, candidate, level read, visit command
     - clk_core
     - 5
     - 373
   * - Window stage (access, held, words, lanes, selects, products)
     - clk_core
     - 9
     - 1,028
   * - Count-stage frames, sums, write-back, read data; count read data
     - clk_core
     - 29
     - 1,336
   * - Engine command and tag and order-drop counts
     - clk_core
     - 5
     - 81
   * - All
     -
     - 192
     - 10,285 of 12,557

.. list-table:: Synthesis, slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.3, gated
   * - Cells
     - 62,580
     - 39,289
   * - Registers
     - 12,557
     - 12,557
   * - Area (µm², macros included)
     - 2,158,036
     - 1,960,861
   * - Estimate against the clock
     - met by 0.02 ns
     - met by 0.001 ns

The area falls by 197,200 µm² because a gated register loses the
``sg13g2_a22oi_1`` and inverter that held it. The estimate has nearly no
margin left. Its latest path runs between the ingress queue heads, and 125
nets that drive many register inputs (the level state's common data, such as
``next_pending_weight`` to 62 weight registers) are left to the layout's
buffering. Timing is the layout's to close and was not judged here.

Registers stay ungated where their load condition is not one exact term or is
true in most cycles: tag capture and the offset stage (every ``clk_tdc``
edge), the ingress queue heads and the merge output word (loaded while a queue
is empty or the output register is free), the count-stage valid fields and the
level state's window, pending and final flags (several conditions each), the
busy-cycle count, the lane partial products and SRAM capture flops (every
edge), and the link receivers, which run on the ungated port clocks.

The power goal is judged by sign-off on the part's layout, which this record
did not run. Sign-off's power figure on the final layout of the committed
patch is 34.6 mW against the goal of 70 mW, as recorded in "Low-power part:
synthesis, outline, placement, clock trees and route". Before the layout, the
estimate from release 1.1's power table by register group ("Release 1.1:
power by register group and repair cells", section "Power") was that the
level state (20.3 mW of flop power and 5.9 mW of leaf buffer power, loaded in
under 1% of cycles) and the count-stage queue entries (9.9 mW, about 1%)
would alone give more than the 17.9 mW cut that the goal needs.

Reset registers
---------------

The first bench run with the ingress and host gates failed ``registers``
(``GATE_0 is 0x0, expected 0xfff0000``) and ``workload`` (all tags gated out).
The testbench holds ``rst_fab_n`` and ``rst_tdc_n`` low from time zero, so the
synchronized resets never fall and an asynchronously reset register sees no
reset event. Release 1.1's registers still took their reset values at the
first clock edges, because a clock edge with the reset low writes the reset
value. Behind a closed gate no edge came. Each gate in front of reset
registers is therefore also enabled while its domain's reset is asserted
(``!rst_n || ...``), which is the RTL's own load of the reset value at a
clock edge. In operation the reset is released by the synchronizer just
after an edge, and sign-off times recovery and removal at these flops.

Testbench
---------

``signoff run signoff/badile_mtc_lp.toml --only lock,design,bench --out
build/lp-function -j 4`` passed after each step: lock 3 of 3, design 14 of
14, bench 17 of 17, ``bench_ktags_per_s = 1833``, release 1.1's figure.

Enable proofs
-------------

``make lowpower-formal-enables`` generates one harness per group of the
table in ``tests/formal/clock_gate_enables/groups.txt`` from release 1.1's
RTL (``build/eco/src/rtl``). Each is the group's module with an assertion
that its registers hold their value at every edge after which the enable was
low, outside reset, proved by k-induction (yosys-smtbmc with yices, depth 4).
A group of a module that stands several times in the design (the four count
stages, the two ingress queues) has one harness. The engine's submodules are
read as ports whose outputs are left free. The generator also checks that
each enable of the table stands as written at its gate in the gated sources,
and that every unit gate has a row.

.. list-table:: Enable proofs
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Result
     - Time
   * - 151 harnesses, 4 jobs
     - 151 proved
     - 86 s wall, at most 4 s each
   * - ``make test-lowpower-formal-enables``, 4 bad enables
     - 4 failed at step 2
     - 3 s wall

The bad enables each leave out one term of the load condition:
``first_address`` without ``start_read``, a count-stage queue valid field
enabled by its push alone (the partial dequeue left out), a window flag
enabled by a visit or restart (the stale-entry clear left out), and an
engine counter half without its event. The last one first passed, because
the free outputs of the engine's submodules were read as undriven and held
constant, so the engine's proofs held vacuously. The harness now makes them
free inputs (``setundef -undriven -anyseq``), and the bad enable fails.

Equivalence
-----------

The equivalence checker does not take the gated RTL itself as the design under
test, so the gated sources are synthesized and the netlist is compared twice
(``make lowpower-equivalence-release``). Against the part's own RTL, with the
unit gates as cells, the netlist of the final patch is equivalent (8 s).

Against release 1.1's RTL the checker reads each library clock gate as the
load enable of its flops. The first run found a difference at
``ahb_hrdata[16]``: a reset released exactly at a clock edge loads a gated
reset register whose gate opened during the reset, and does not load release
1.1's register. With the clear taken to win at the edge, which sign-off's
removal checks show at every asynchronously reset flop, the patch of 47f08ad
(all groups but the engine's) was equivalent (21 s). The same job on a netlist
whose gate behind ``ahb_hresp`` has another function ends not equivalent
(25 s, ``make lowpower-equivalence-release-fault``).

The final patch is not decided against release 1.1. It adds the engine's
command and counter gates (38c6879) and declares the arrays that several
gated clocks write as packed (c664e87), and the check runs out of its 900 s
budget without an answer. A run with a 2,700 s budget was stopped at 1,155 s,
and one that lets unreset registers be chosen after the reset also ran out at
900 s. A copy of the final patch without the engine's gates ends the same way
(703 s), so the packed declarations, not the engine's gates, take the check
out of reach. A likely cause, not confirmed, is that the packed arrays name
their register bits unlike release 1.1's unpacked ones, so the checker finds
no registers to pair. That cause was later confirmed: with the register bits
of the packed arrays renamed to release 1.1's element order, the final patch
is equivalent to release 1.1 in 76 s, and the same job with one gate of
another function fails in 13 s (``make lowpower-equivalence-packed``). The
jobs and the checker's lines are kept with the tools' notes ("Low-power part:
equivalence with release 1.1").

Function checks
---------------

``make lowpower-function`` (sign-off's lock, design, bench, coverage and
mutants on the gated sources of the final patch, ``build/signoff-lowpower-function``;
a run on 38c6879, before the arrays were declared packed, gave the same
figures):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Bench
     - 17 of 17, 1,833 ktags/s
   * - Coverage
     - lines 99.18%, branches 99.12%
   * - Mutants, all
     - 93.3% (28 of 30), survivors 16 and 31
   * - Mutants, control
     - 95.0% (19 of 20), survivor 103

The survivors are release 1.1's own sites, in files that the patch leaves
unchanged or, for the slave, in logic that it leaves unchanged: 16 is the
read side's request synchronizer without reset of its second stage (release
1.1's 15), 31 the FLUSH item of the slave's ``link_op`` decode (release 1.1's
32), 103 the core sender's request reset synchronizer without reset of its
first stage (release 1.1's 106). ``make eco-formal-mutant32`` (36 s) and
``make eco-formal-sender`` (five tasks) were run again here and pass.
Survivor 31 was later proved on the gated slave itself (``make
lowpower-formal-mutant31``), with the clock gate's model read by the
harness, and the proof fails on the unmutated control copy (``make
test-lowpower-formal-mutant31``). The
FIFO proof of survivor 16 (``make formal-fifo-mutants``) was not run again,
because it writes to a fixed folder, and rests on release 1.1's run on the
same read side.

An earlier draw, on the patch without the engine gates, left two survivors
that are not release 1.1's. Mutant 12 holds the merge's ``output_valid`` at 1
where the output register is not free, where it is 1 already. Mutant 105
opens the count-high gate at a link completion in any state, and completions
come only in ``LINK``. Both are proved equal at their module's ports on
release 1.1's source with the mutation carried over (``make
lowpower-formal-survivors``, 0 s and 62 s), and a control copy with a real
fault at each site fails (``make test-lowpower-formal-survivors``, 1 s and
29 s).

The four-state reset check on the gated sources (``make
lowpower-reset-x-rtl``) passes (``RESET-X PASS: no control output unknown
after reset``), and fails on the gated sources with the active-half flop
unreset (``make lowpower-reset-x-rtl-fault``).

Not run or open
---------------

- The unit testbenches in ``tests/unit`` were run on the gated copy later,
  with the corrections of ``lowpower/tests.patch``, and all pass
  (``runs/unit-benches-patched.rst``).
- Power, timing, clock trees, the gate trace and the stop-and-restart bench
  on the part need its layout and are not part of this record.
