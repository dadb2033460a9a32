Release 1.1: scan-mode resets of the fabric link senders
=========================================================

Cause
-----

Release 1.0 left ten asynchronously reset flops without a removal check in
``shift``. The five ``clk_fab`` reset flops of each fabric link sender
(``request``, ``u_request_reset_sync`` and ``u_target_reset_sync`` in
``u_ahb_slave.u_core_sender`` and ``u_ahb_slave.u_tdc_sender``) took the core
or TDC reset port in scan mode. Their recovery and removal therefore ran
between two asynchronous shift clocks and were bounded only by the clock-pair
``set_max_delay`` of the shift constraints. The timing report's reset
section, run on the release-1.0 layout, names them (``make test-reset-pins``,
shift at the slow corner):

.. code-block:: text

   resets  shift  pins 12557  tied_high 11315  checked 1232  listed 0  unlisted 10  stale 0
   FAIL: resets: u_ahb_slave.u_core_sender.request$_DFFE_PP0P_/RESET_B has no timed recovery or removal check and is not listed in constraints/unchecked_reset_pins.txt
   unchecked  shift  u_ahb_slave.u_core_sender.request$_DFFE_PP0P_/RESET_B  unlisted  recovery: set_max_delay bound from rst_core_n (clk_core)  removal: false path from rst_core_n

Fix
---

In scan mode every asynchronously reset flop now takes the reset port of its
own clock domain. The two existing selections in each sender (the request's
and the request synchronizer's) take the sender's fabric reset in scan mode
instead of the target reset, and a new selection puts the fabric reset on
``u_target_reset_sync`` in scan mode. Functional mode is unchanged. Every reset
selection of the design is now an ``mtc_reset_select``. The RTL change is
``eco/rtl.patch``, the test changes ``eco/tests.patch`` and the shift
constraints' wording ``eco/constraints.patch``. ``make eco-source`` applies
them to a copy in ``build/eco/src``, so that the release-1.0 sources and
scripts still rebuild the release-1.0 database.

The ECO is ``flow/eco1.tcl`` (``make eco1``), run on the release-1.0 routed
database ``build/flow/final.odb``. For each sender it finds the cells by the
flops they drive, rewires the scan-mode input of the two existing
multiplexers to the fabric reset, adds a ``sg13g2_mux2_1`` ahead of the two
``u_target_reset_sync`` flops, and takes the fabric reset from the first net
of its buffer tree that stays within the fanout limit of 8 with the new
loads. Each new cell goes on the nearest run of at most three filler cells in
one row that is exactly as wide as the cell, and only those fillers are
removed. Only the changed nets lose their wires, and the router routes them
again from incremental global routes. No placed cell moves, and neither the
clock trees nor the other nets are rebuilt.

.. code-block:: text

   eco1: u_ahb_slave.u_core_sender: fabric reset net21972, target reset net5021, scan mode net27166
   eco1: u_ahb_slave.u_tdc_sender: fabric reset net5003, target reset net14485, scan mode net27166
   eco1: cells added 2: eco1_core_target_reset_select eco1_tdc_target_reset_select
   eco1: fillers removed 4: FILLER_201_4338 FILLER_201_4346 FILLER_360_3471 FILLER_360_3479
   eco1: nets rerouted 10: net21301 net21972 net5021 eco1_core_target_reset_n net27166 net17241 net5003 net14485 eco1_tdc_target_reset_n _018430_

The router left one Metal2 short after its first pass and cleared it in the
second by moving one neighbouring net (``net577``, a reset buffer net), so 11
nets differ from release 1.0. Antenna check: 0 net and 0 pin violations. The
two inverters ahead of ``net17241`` (the TDC sender's old scan-mode reset)
now drive nothing and were left in place, since removing them would open a
gap to refill. The timer takes the output of the second as the end of a path
from ``rst_tdc_n``, under the functional reset-port exceptions, and the
exceptions table below lists it. The GDS is merged and filled as in release 1.0
(``make eco1-fill``, 394 s, the same densities to 0.1%).

The patched copy was synthesized only as the reference of the equivalence
checks (``make eco1-synth``). Sign-off's ``equiv`` and the project's own
``make eco1-equivalence`` compare the ECO netlist with it.

Tests
-----

The scan-mode reset case (``make eco-scan-reset``, bench
``tests/scan/mtc_scan_reset_tb.sv`` of the test patch) runs on a gate
netlist in shift. Each reset port is pulsed low from 2 to 8 ns after a rising
edge of its shift clock, and the chains are read at their outputs once right
after the pulse and once more after one capture edge. It reads the request,
``u_request_reset_sync.rst_out_n`` and ``u_target_reset_sync.rst_out_n`` of
both senders, and the three domain reset synchronizers as a control that each
pulse took effect. The synchronizers' first stages are not on any chain. The
capture edge copies each into its second stage, which the second read then
sees. On the ECO netlist all 48 checks pass. On the release-1.0 netlist
(``make test-eco-scan-reset``) 20 of 48 fail, as expected: ``rst_core_n`` and
``rst_tdc_n`` reset their sender's flops, and ``rst_fab_n`` does not.

.. code-block:: text

         port     mode               flop  chain  depth  expected  seen  result
   rst_core_n    shift       core_request      7    247      held     0  FAIL    (release 1.0)
    rst_fab_n    shift       core_request      7    247     reset     1  FAIL    (release 1.0)
   rst_core_n    shift       core_request      7    247      held     1  pass    (ECO)
    rst_fab_n    shift       core_request      7    247     reset     0  pass    (ECO)
   scan reset: 48 checks pass                                                  (ECO)

A scratch netlist with only the second stages rewired, built while the case
was written and not kept, passed all shift reads and failed the four capture
reads. Capture is not a timed mode, so the first stages rest on this logic
check, on sign-off's ``equiv`` and on the empty ``shift`` list of the timing
report.

The other checks of the ECO netlist and the patched sources, all in ``make
eco1-own-checks`` (run release-1.1):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Equivalence of the ECO netlist with the patched RTL
       (``make eco1-equivalence``)
     - equivalent, scan enable held at 0, from reset
   * - Stop-and-restart bench on the ECO netlist
     - pass, narrowest gated pulse 50% (logic level)
   * - Scan shift through every chain
     - 8 chains pass, lengths 1,782 to 1,783 (core), 1,531 (TDC), 289
       (fabric), as in release 1.0
   * - Four-state reset check of the ECO netlist
     - pass, no control output unknown after reset, scan outputs left out
   * - Formal check of the patched sender against its copy with the unreset
       first stage (``make eco-formal-sender``)
     - every task passes, 1 s each: ``scan_mode`` static at 0 and at 1, and
       ``scan_mode`` free under the scan protocol; the same harness with the
       release-1.0 sender fails every proof
   * - Sign-off's mutant 32 of the patched slave (``make
       eco-formal-mutant32``)
     - proved equal at the slave's ports (108 s); the copy whose FLUSH sends
       ``OP_SWAP`` fails in 5 s

The four-state reset check of the routed netlist first failed on
``scan_out``, which on the stitched netlist shows the last flop of each chain,
an unreset datapath flop in functional use. The netlist run now leaves the
scan outputs out (``+scan_out_unchecked``); the RTL run still checks them.

Reset pins and timing, before and after
---------------------------------------

The timing report (``make timing-report``) timed each mode and corner in a
session of its own with sign-off's parasitics: on release 1.0 from
``signoff run signoff/badile_mtc.toml --only parasitics``, on the ECO from the
same run of ``signoff/badile_mtc_eco1.toml``. On release 1.0 it failed in
``shift`` on the ten sender pins, as it should. Slack in ns, worst over the
mode, slow / typical / fast corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
   * - Reset pins without a timed check, ``func``
     - 13, all listed
     - 13, all listed
   * - Reset pins without a timed check, ``shift``
     - 10, none listed
     - 0
   * - Reset pins timed, ``func`` / ``shift``
     - 1,229 / 1,232
     - 1,229 / 1,242
   * - Recovery, ``func``
     - 3.881 / 5.665 / 6.680
     - 3.875 / 5.661 / 6.677
   * - Removal, ``func``
     - 0.649 / 0.371 / 0.224
     - 0.651 / 0.372 / 0.224
   * - Recovery, ``shift``
     - 23.187 / 25.317 / 26.549
     - 23.301 / 25.390 / 26.592
   * - Removal, ``shift``
     - 0.373 / 0.232 / 0.136
     - 0.375 / 0.233 / 0.137
   * - Setup, ``func``
     - 1.414 / 3.098 / 3.566
     - 1.414 / 3.098 / 3.565
   * - Hold, ``func``
     - 0.367 / 0.210 / 0.118
     - 0.363 / 0.209 / 0.118
   * - Setup, ``shift``
     - 16.651 / 17.482 / 17.945
     - 16.635 / 17.472 / 17.939

Of the 12,557 reset pins 11,315 are tied high (flops without a reset). The
ten sender pins are now timed in ``shift`` against ``rst_fab_n`` and the
fabric shift clock. The worst removal in ``shift`` is still at the fabric
reset synchronizer, not at the senders.

Sign-off
--------

A clean clone, made at bc24cdd with the locked files beside it and an empty
build folder, ran ``make release`` at 8 threads. In 22 minutes it rebuilt
release 1.0 to its filled GDS (final DEF byte-identical to release 1.0's),
ran the ECO (the same final DEF as in the project folder), filled the ECO's
GDS, extracted both layouts with sign-off's parasitics check and built the
views. The make process was then ended by a process stop meant for a run in
another folder, together with the own checks beside the release-1.1
sign-off. That sign-off ran to its end and failed only ``rebuilt``: the
committed shift SDC view had been built while the patched copy still held
the release-1.0 shift constraints, and differed in two comments. The view was
committed again (b811c71), and the clone was brought to each later commit
before the steps that read it:

- ``make eco1-own-checks``: 19 of 20 passed in 47 minutes. The four-state
  reset check of the ECO netlist failed on ``scan_out`` alone and passed once
  the netlist run left the scan outputs out (5578855).
- ``make eco1-check-views`` (after 3541998, which lets the view scripts read
  the patched constraints): LEF 10 of 10, view slack within 0.094 ns of
  sign-off's in both modes, Liberty ports 0 apart at three corners, and the
  six bad views failed as expected. The rebuilt func SDC view differed from
  the committed one in its header line, which names the constraints it came
  from, so it was committed again (bc761f9) and sign-off's ``rebuilt`` check
  alone passed 6 of 6 on it.
- ``signoff run signoff/badile_mtc_eco1.toml --release`` at b811c71, 49
  minutes, beside the release-1.0 sign-off:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 812 s
   PASS  drc          3 of 3 items passed, 2570 s
   PASS  mutants      2 of 2 items passed, 2920 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS badile_mtc_eco1: 32 passed; not applicable: levels, faults

- ``signoff run signoff/badile_mtc.toml`` at b811c71, 56 minutes beside the
  run above: SIGNOFF PASS, 30 checks passed, ``lock`` and ``record`` among
  them, with ``frozen``, ``rebuilt``, ``levels`` and ``faults`` having
  nothing to judge. Release 1.0 thus still signs off on its own layout.

``make signoff`` later ran in one piece. A clean checkout of 8883964, with
the locked files beside it and an empty build folder, was built with ``make
signoff`` at 8 threads and exited 0 in 51 minutes. Release 1.1 gave SIGNOFF
PASS with 31 checks passed (``lock``, ``frozen`` and ``rebuilt`` among them,
``record`` written), the own checks failed 0 of 20, release 1.0 gave SIGNOFF
PASS with 30 checks passed (``record`` 17 of 17), the view checks passed with
every bad view failing as expected, and its ``--record`` left
``runs/signoff.csv`` unchanged. The logs of that run are not kept here; the
figures are those reported with it.

The kit's extra DRC rules, which a release run of over 10,000 cells leaves
out, ran once on the filled GDS of release 1.1 (md5
776013d69210ffb4bc4dc20c18543efd, the GDS of the release run) in a drc run of
its own, ``make eco1-extra-drc`` with ``signoff/badile_mtc_eco1_extra_drc.toml``,
whose only difference for this check is ``extra_rules = true``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6608 s
           deck: ran 862 KLayout rules, density
           (the release run: 590 rules)
   figures: drc_violations 0

The six parts of the extra deck found no marker (the longest part took 98
minutes on one core), so release 1.1 has no open point from them and no
metal-only ECO is needed. The SRAM macros are the kit's black boxes, not
checked inside, as in every drc run.

The frozen check compared the ECO's final DEF with release 1.0's: ports,
pins, pin order, outline, placement and clock tree unchanged. Its figures
against the goals set before the first run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Goal
     - ECO
   * - Cells added
     - 2 at most
     - 2
   * - Cells moved
     - 0
     - 0
   * - Cells removed (filler cells not counted)
     - 6 at most
     - 0
   * - Cells resized
     -
     - 0
   * - Nets routed again
     - 12 at most
     - 11

Setup 1.414 ns and hold 0.118 ns at sign-off, as in release 1.0; 62,572
cells after synthesis of the patched sources against 62,525, power 87.8 mW.
The mutant draw of the patched sources left mutants 15, 32 and 106
(``make formal-fifo-mutants``, ``make eco-formal-mutant32`` and ``make
eco-formal-sender`` prove each equal at the ports under the rules stated in
the README) and marked mutant 2 equivalent.

Exceptions
----------

The shift constraints lost only the sentence that said the core and TDC
reset ports reach the link senders. The clock-pair bounds stay for the data
crossings into the synchronizers' first stages. The table is regenerated from
the release-1.1 sign-off run at the slow corner.

.. table generated by scripts/exceptions_table.py from build/signoff-release; edit the generator, not the table

.. list-table:: Exceptions of both modes (34, over 1088 endpoints)
   :header-rows: 1
   :widths: 34 7 33 18 8

   * - SDC line
     - Mode
     - Endpoints covered
     - Inside one clock
     - Reason
   * - ``set_case_analysis 0 [get_ports scan_mode]`` (badile_mtc_func.sdc:14)
     - func
     - 0: none, a constant of the mode
     - no path
     - 1
   * - ``set_case_analysis 0 [get_ports scan_en]`` (badile_mtc_func.sdc:15)
     - func
     - 0: none, a constant of the mode
     - no path
     - 1
   * - ``set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_core_n]`` (badile_mtc_func.sdc:69)
     - func
     - 9: ``_*_/A1`` (4), ``u_clock_core.u_reset_sync.rst_out_n/RESET_B`` (1), ``u_clock_core.u_reset_sync.stage_1/RESET_B`` (1), ``u_core_resets.u_release_count.q/RESET_B`` (1), 2 more patterns
     - yes, inside the clock of its input delay: 5 asynchronous reset pins and 4 reset mux inputs that case analysis deselects, no data pin
     - 2
   * - ``set_false_path -hold -from [get_ports rst_core_n]`` (badile_mtc_func.sdc:70)
     - func
     - 9: ``_*_/A1`` (4), ``u_clock_core.u_reset_sync.rst_out_n/RESET_B`` (1), ``u_clock_core.u_reset_sync.stage_1/RESET_B`` (1), ``u_core_resets.u_release_count.q/RESET_B`` (1), 2 more patterns
     - yes, inside the clock of its input delay: 5 asynchronous reset pins and 4 reset mux inputs that case analysis deselects, no data pin
     - 2
   * - ``set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_tdc_n]`` (badile_mtc_func.sdc:72)
     - func
     - 4: ``_*_/A1`` (1), ``rebuffer17241/Y`` (1), ``u_clock_tdc.u_reset_sync.rst_out_n/RESET_B`` (1), ``u_clock_tdc.u_reset_sync.stage_1/RESET_B`` (1)
     - yes, inside the clock of its input delay: 2 asynchronous reset pins and 1 reset mux inputs that case analysis deselects, no data pin, and 1 cell output that drives nothing
     - 2
   * - ``set_false_path -hold -from [get_ports rst_tdc_n]`` (badile_mtc_func.sdc:73)
     - func
     - 4: ``_*_/A1`` (1), ``rebuffer17241/Y`` (1), ``u_clock_tdc.u_reset_sync.rst_out_n/RESET_B`` (1), ``u_clock_tdc.u_reset_sync.stage_1/RESET_B`` (1)
     - yes, inside the clock of its input delay: 2 asynchronous reset pins and 1 reset mux inputs that case analysis deselects, no data pin, and 1 cell output that drives nothing
     - 2
   * - ``set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_fab_n]`` (badile_mtc_func.sdc:75)
     - func
     - 3: ``_*_/A1`` (1), ``u_clock_fab.u_reset_sync.rst_out_n/RESET_B`` (1), ``u_clock_fab.u_reset_sync.stage_1/RESET_B`` (1)
     - yes, inside the clock of its input delay: 2 asynchronous reset pins and 1 reset mux inputs that case analysis deselects, no data pin
     - 2
   * - ``set_false_path -hold -from [get_ports rst_fab_n]`` (badile_mtc_func.sdc:76)
     - func
     - 3: ``_*_/A1`` (1), ``u_clock_fab.u_reset_sync.rst_out_n/RESET_B`` (1), ``u_clock_fab.u_reset_sync.stage_1/RESET_B`` (1)
     - yes, inside the clock of its input delay: 2 asynchronous reset pins and 1 reset mux inputs that case analysis deselects, no data pin
     - 2
   * - ``set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_tdc] -to [get_clocks clk_core]`` (badile_mtc_func.sdc:83)
     - func
     - 12: ``u_tag_fifo.u_read_side.u_pointer_sync.stage_1[*]/D`` (10), ``u_tag_fifo.u_read_side.u_acknowledge_sync.stage_1/D`` (1), ``u_tag_fifo.u_read_side.u_request_sync.stage_1/D`` (1)
     - no, from clk_tdc to clk_core
     - 3
   * - ``set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks clk_core]`` (badile_mtc_func.sdc:84)
     - func
     - 12: ``u_tag_fifo.u_read_side.u_pointer_sync.stage_1[*]/D`` (10), ``u_tag_fifo.u_read_side.u_acknowledge_sync.stage_1/D`` (1), ``u_tag_fifo.u_read_side.u_request_sync.stage_1/D`` (1)
     - no, from clk_tdc to clk_core
     - 3
   * - ``set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tdc]`` (badile_mtc_func.sdc:85)
     - func
     - 12: ``u_tag_fifo.u_write_side.u_pointer_sync.stage_1[*]/D`` (10), ``u_tag_fifo.u_write_side.u_acknowledge_sync.stage_1/D`` (1), ``u_tag_fifo.u_write_side.u_request_sync.stage_1/D`` (1)
     - no, from clk_core to clk_tdc
     - 3
   * - ``set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tdc]`` (badile_mtc_func.sdc:86)
     - func
     - 12: ``u_tag_fifo.u_write_side.u_pointer_sync.stage_1[*]/D`` (10), ``u_tag_fifo.u_write_side.u_acknowledge_sync.stage_1/D`` (1), ``u_tag_fifo.u_write_side.u_request_sync.stage_1/D`` (1)
     - no, from clk_core to clk_tdc
     - 3
   * - ``set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]`` (badile_mtc_func.sdc:87)
     - func
     - 69: ``u_ahb_slave.count_high[*]/D`` (32), ``u_ahb_slave.read_word[*]/D`` (32), ``u_ahb_slave.u_core_sender.done_error/D`` (1), 4 more patterns
     - no, from clk_core to clk_fab
     - 3
   * - ``set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]`` (badile_mtc_func.sdc:88)
     - func
     - 69: ``u_ahb_slave.count_high[*]/D`` (32), ``u_ahb_slave.read_word[*]/D`` (32), ``u_ahb_slave.u_core_sender.done_error/D`` (1), 4 more patterns
     - no, from clk_core to clk_fab
     - 3
   * - ``set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]`` (badile_mtc_func.sdc:89)
     - func
     - 16: ``u_link_core.command_address[*]/D`` (12), ``u_link_core.command_op[*]/D`` (3), ``u_link_core.u_request_sync.stage_1/D`` (1)
     - no, from clk_fab to clk_core
     - 3
   * - ``set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]`` (badile_mtc_func.sdc:90)
     - func
     - 16: ``u_link_core.command_address[*]/D`` (12), ``u_link_core.command_op[*]/D`` (3), ``u_link_core.u_request_sync.stage_1/D`` (1)
     - no, from clk_fab to clk_core
     - 3
   * - ``set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_tdc] -to [get_clocks clk_fab]`` (badile_mtc_func.sdc:91)
     - func
     - 69: ``u_ahb_slave.count_high[*]/D`` (32), ``u_ahb_slave.read_word[*]/D`` (32), ``u_ahb_slave.u_running_sync.stage_1[*]/D`` (1), 4 more patterns
     - no, from clk_tdc to clk_fab
     - 3
   * - ``set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks clk_fab]`` (badile_mtc_func.sdc:92)
     - func
     - 69: ``u_ahb_slave.count_high[*]/D`` (32), ``u_ahb_slave.read_word[*]/D`` (32), ``u_ahb_slave.u_running_sync.stage_1[*]/D`` (1), 4 more patterns
     - no, from clk_tdc to clk_fab
     - 3
   * - ``set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_tdc]`` (badile_mtc_func.sdc:93)
     - func
     - 88: ``u_link_tdc.command_data[*]/D`` (80), ``u_link_tdc.command_address[*]/D`` (4), ``u_link_tdc.command_op[*]/D`` (3), 1 more pattern
     - no, from clk_fab to clk_tdc
     - 3
   * - ``set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_tdc]`` (badile_mtc_func.sdc:94)
     - func
     - 88: ``u_link_tdc.command_data[*]/D`` (80), ``u_link_tdc.command_address[*]/D`` (4), ``u_link_tdc.command_op[*]/D`` (3), 1 more pattern
     - no, from clk_fab to clk_tdc
     - 3
   * - ``set_case_analysis 1 [get_ports scan_mode]`` (badile_mtc_shift.sdc:12)
     - shift
     - 0: none, a constant of the mode
     - no path
     - 4
   * - ``set_case_analysis 1 [get_ports scan_en]`` (badile_mtc_shift.sdc:13)
     - shift
     - 0: none, a constant of the mode
     - no path
     - 4
   * - ``set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_tdc] -to [get_clocks clk_core]`` (badile_mtc_shift.sdc:71)
     - shift
     - 12: ``u_tag_fifo.u_read_side.u_pointer_sync.stage_1[*]/D`` (10), ``u_tag_fifo.u_read_side.u_acknowledge_sync.stage_1/D`` (1), ``u_tag_fifo.u_read_side.u_request_sync.stage_1/D`` (1)
     - no, from clk_tdc to clk_core
     - 5
   * - ``set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks clk_core]`` (badile_mtc_shift.sdc:72)
     - shift
     - 12: ``u_tag_fifo.u_read_side.u_pointer_sync.stage_1[*]/D`` (10), ``u_tag_fifo.u_read_side.u_acknowledge_sync.stage_1/D`` (1), ``u_tag_fifo.u_read_side.u_request_sync.stage_1/D`` (1)
     - no, from clk_tdc to clk_core
     - 5
   * - ``set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tdc]`` (badile_mtc_shift.sdc:73)
     - shift
     - 12: ``u_tag_fifo.u_write_side.u_pointer_sync.stage_1[*]/D`` (10), ``u_tag_fifo.u_write_side.u_acknowledge_sync.stage_1/D`` (1), ``u_tag_fifo.u_write_side.u_request_sync.stage_1/D`` (1)
     - no, from clk_core to clk_tdc
     - 5
   * - ``set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tdc]`` (badile_mtc_shift.sdc:74)
     - shift
     - 12: ``u_tag_fifo.u_write_side.u_pointer_sync.stage_1[*]/D`` (10), ``u_tag_fifo.u_write_side.u_acknowledge_sync.stage_1/D`` (1), ``u_tag_fifo.u_write_side.u_request_sync.stage_1/D`` (1)
     - no, from clk_core to clk_tdc
     - 5
   * - ``set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]`` (badile_mtc_shift.sdc:75)
     - shift
     - 67: ``u_ahb_slave.count_high[*]/D`` (32), ``u_ahb_slave.read_word[*]/D`` (32), ``u_ahb_slave.u_core_sender.done_error/D`` (1), 2 more patterns
     - no, from clk_core to clk_fab
     - 5
   * - ``set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]`` (badile_mtc_shift.sdc:76)
     - shift
     - 67: ``u_ahb_slave.count_high[*]/D`` (32), ``u_ahb_slave.read_word[*]/D`` (32), ``u_ahb_slave.u_core_sender.done_error/D`` (1), 2 more patterns
     - no, from clk_core to clk_fab
     - 5
   * - ``set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]`` (badile_mtc_shift.sdc:77)
     - shift
     - 16: ``u_link_core.command_address[*]/D`` (12), ``u_link_core.command_op[*]/D`` (3), ``u_link_core.u_request_sync.stage_1/D`` (1)
     - no, from clk_fab to clk_core
     - 5
   * - ``set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]`` (badile_mtc_shift.sdc:78)
     - shift
     - 16: ``u_link_core.command_address[*]/D`` (12), ``u_link_core.command_op[*]/D`` (3), ``u_link_core.u_request_sync.stage_1/D`` (1)
     - no, from clk_fab to clk_core
     - 5
   * - ``set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_tdc] -to [get_clocks clk_fab]`` (badile_mtc_shift.sdc:79)
     - shift
     - 67: ``u_ahb_slave.count_high[*]/D`` (32), ``u_ahb_slave.read_word[*]/D`` (32), ``u_ahb_slave.u_running_sync.stage_1[*]/D`` (1), 2 more patterns
     - no, from clk_tdc to clk_fab
     - 5
   * - ``set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks clk_fab]`` (badile_mtc_shift.sdc:80)
     - shift
     - 67: ``u_ahb_slave.count_high[*]/D`` (32), ``u_ahb_slave.read_word[*]/D`` (32), ``u_ahb_slave.u_running_sync.stage_1[*]/D`` (1), 2 more patterns
     - no, from clk_tdc to clk_fab
     - 5
   * - ``set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_tdc]`` (badile_mtc_shift.sdc:81)
     - shift
     - 88: ``u_link_tdc.command_data[*]/D`` (80), ``u_link_tdc.command_address[*]/D`` (4), ``u_link_tdc.command_op[*]/D`` (3), 1 more pattern
     - no, from clk_fab to clk_tdc
     - 5
   * - ``set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_tdc]`` (badile_mtc_shift.sdc:82)
     - shift
     - 88: ``u_link_tdc.command_data[*]/D`` (80), ``u_link_tdc.command_address[*]/D`` (4), ``u_link_tdc.command_op[*]/D`` (3), 1 more pattern
     - no, from clk_fab to clk_tdc
     - 5

The reasons, as the comments of the SDC give them:

1. functional mode: root gates follow their run flops, band resets follow the release flops

2. The reset ports assert asynchronously and release through each domain's mtc_reset_sync. The input delay of zero only ties each port to its domain clock for check_setup; the bound of one period of that clock governs the path, and hold is meaningless for an asynchronous assertion.

3. The three clocks are asynchronous. Every crossing ends in a two-flop mtc_sync or mtc_reset_sync (Gray FIFO pointers, four-phase link handshakes, FIFO-side resets) or is data held stable by such a handshake. Each bound is one period of the faster clock, which keeps the bits of a Gray pointer and a held word within one capture edge; hold has no meaning between unrelated edges.

4. scan shift: root gates open, band resets taken from the reset ports, flops shift through scan data

5. The shift clocks come from three pins and stay asynchronous. Chains never leave their domain, so only the functional crossings into the synchronizers' first stages remain, bounded by one shift period.

.. end of the generated table
