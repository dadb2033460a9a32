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

Exceptions
----------

The shift constraints lost only the sentence that said the core and TDC
reset ports reach the link senders. The clock-pair bounds stay for the data
crossings into the synchronizers' first stages. The table is regenerated from
the release-1.1 sign-off run at the slow corner.

.. table generated by scripts/exceptions_table.py from build/signoff-eco1; edit the generator, not the table

.. end of the generated table
