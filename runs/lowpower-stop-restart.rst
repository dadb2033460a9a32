Stop and restart over every clock gate (release 1.3)
====================================================

The low-power part adds unit clock gates (``u_gate_<group>`` instances of
``mtc_clock_gate``) behind the three root gates. Each is clocked from its own
domain's root-gated clock (Badile-MTC architecture, "Low-power part at
115 MHz", "Clock gates" and "Stop and restart"). Release 1.1's
stop-and-restart bench watched the three root gate outputs only, so a unit
gate on the port clock would keep pulsing through a stop without a failure
(Badile-MTC plan review, "Review of the low-power part", finding L5). That
bench runs unchanged, and a gate monitor, a netlist trace and their make rules
are added around it. This record covers the part's sources at commit c664e87
(192 unit gates) and the netlists that the part's flow wrote at 22:13
(synthesis), 22:14 (clock tree) and 22:15 (final), each with 192 unit gates.

Gate monitor
------------

``tests/stop_restart/mtc_gate_monitor.sv`` is bound to ``sg13g2_slgcp_1``, the
cell inside ``mtc_clock_gate``, so that the same file reaches every gate in the
RTL and in a flat netlist. A gate's domain comes from its instance name
through ``tests/stop_restart/clock_gate_domains.txt`` and never from its
wiring. Every gate is checked as follows.

- Each high and low pulse at the output lasts at least 45% of the domain's
  period.
- While the bench holds a domain stopped (from the status read that confirms
  the stop to the run command), the gate's output has no edge. A unit gate's
  clock input has none either.
- After start-up the output is never unknown.

The input check was added because a unit gate whose enable is low through a
stop hides a wrong clock at its output. With only the output watched, the
port clock fault below was first seen at 6,145,035 ns, at the first core stop
with level 5's final-entry enable high. With the input watched it fails at
the first core stop, at 171,496 ns.

At 1 ns a census bound into ``badile_mtc`` requires exactly one root gate per
domain, at least one unit gate, and exactly one domain in the table for every
gate. Otherwise the run ends with ``BENCH FAIL`` at once. The make rules also
require the census line and at least one measured unit gate pulse.

Netlist trace
-------------

``scripts/gate_trace.tcl`` links a netlist in OpenSTA and walks back from
each unit gate's ``CLK`` pin through buffers and inverters, as the Liberty
views classify them. The walk must end on the output of the root gate of the
gate's own domain, through an even number of inverters, and each root gate
must be reached from its own port. A walk that ends on a port, on another
gate or on any other cell fails, and so do a net with other than one driver,
a gate missing from the table, a missing root gate and a netlist without a
unit gate. ``lowpower-ci-flow`` runs it on the synthesized netlist.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Target
     - Input
     - Result
   * - ``lowpower-stop-restart``
     - RTL at c664e87
     - BENCH PASS in 4 min 27 s, 192 unit gates (25 ``clk_tdc``, 159
       ``clk_core``, 8 ``clk_fab``), 178 pulsed, narrowest pulse 0.500 of the
       period
   * - ``lowpower-stop-restart-netlist``
     - final netlist
     - BENCH PASS in 6 min 17 s, 192 unit gates, 178 pulsed, narrowest
       pulse 0.500
   * - ``lowpower-stop-restart-netlist``
     - clock tree netlist
     - BENCH PASS in 6 min 17 s, the same figures
   * - ``lowpower-gate-trace``
     - synthesized, clock tree and final netlists
     - PASS, 192 of 192 traced, at most 0, 14 and 14 cells from the root
       gate, 1.6 s on the synthesized and 2.7 s on the final netlist
   * - ``lowpower-stop-restart-fault``
     - RTL copies
     - both fail as expected (table below), 7.4 s
   * - ``test-lowpower-gate-trace``
     - synthesized and final netlist copies
     - each of the three bad copies fails with its own message

Each bench run covers 50 stops of ``clk_tdc`` and of ``clk_core``, five more
restarts of each by its reset, and 20 resets of each domain, in 15.02 ms.
The netlist runs have no delays, so their pulse figures are at logic level.
Pulse width with cell and wire delays is the static pulse check's. The same
targets had passed at 47f08ad (187 unit gates, before the engine's command
and counter gates) on that commit's netlists.

Failing cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Failure
   * - RTL, ``g_level[5].g_final.u_gate_final`` on port ``clk_core``
     - ``clock input of unit gate
       u_engine.u_scheduler.g_level[5].g_final.u_gate_final changed to 0
       while clk_core was stopped at 171496.0 ns``, 5,000 errors by
       241,494 ns
   * - Release 1.1's RTL
     - ``gate monitor: no unit gate found at 1.0 ns``
   * - Final netlist, ``u_engine.g_counter[0].g_gated.u_gate_counter_high``
       on port ``clk_core`` (probe)
     - the same clock input failure at 171,496 ns
   * - RTL, the level 5 final-entry gate on ``clk_tdc``'s root gate output
       (probe)
     - count-stage and scheduler gate outputs unknown from 12,537 ns, before
       the first stop, 5,000 errors by 17,372 ns
   * - RTL, ``u_ahb_slave.u_gate_offset_0`` on ``clk_core``'s root gate
       output (probe)
     - ``high for 4.348 ns, 0.217 of the clk_fab period`` from 28 ns, 653 errors
   * - Netlist copies with the first ``clk_core`` unit gate on port
       ``clk_core`` or on ``clk_tdc``'s root gate output, and with every
       unit gate renamed
     - ``reached from port clk_core``, ``reached from
       u_clock_tdc.u_root_gate``, ``no unit gate found``

Limits
------

``clk_fab`` is never stopped, since its root gate's enable is tied high. A
``clk_fab`` unit gate on port ``clk_fab`` therefore passes the bench, and one
on another domain's clock fails only while its enable is open. The netlist
trace is the check for these gates.

In the standard run fourteen unit gates never pulsed after start-up: the
visit gates of levels 27 to 31 and the final-entry gates of levels 28 to 31,
which no tag reaches in 15 ms. The ``time_jumps`` case below reaches them.

Every new gate must be added to the table. While the patch was being written,
the bench stopped at 1 ns on the gates that the table did not list yet, as
intended. ``test-lowpower-gate-trace`` runs in ``lowpower-ci-flow``.

Cases and gate pulses
---------------------

The standard run never visits levels 27 to 31. A level-k bin spans 2^k units
of 10 ps (1.3 ms at level 27), and a core reset clears the level state every
0.75 ms on average, so no later bin pushes an entry above level 26. A second
case, ``time_jumps`` (``tests/cases/stop_restart_time_jumps.f``), runs the
same seed and schedule with the time stamps skipping 2^31 units (21.5 ms)
every 2,000 TDC cycles (20 us). The photon times skip with them, so the tag
rate is unchanged. Each jump stays far inside the 5.5 s span of the time
comparisons (Badile-MTC architecture, "Ingress"). A jump gives every level a
new bin. An entry above level 21, the span of 20 us, therefore moves up one
level per jump, and the top levels are reached about ten jumps (0.2 ms) after
a core reset. The run skips 751
times, about 16 s of arrival time, and the 40-bit time wraps once. The jumps
are off unless the plusargs are given, and they draw no random numbers, so the
standard run's summary lines are the same as before the change, on release
1.0's RTL and on the part's.

``make lowpower-stop-restart`` now runs both cases side by side and then
``scripts/gate_pulses.tcl`` over their logs. At the end of a run the monitor
prints each unit gate's pulses after start-up and the number of stops of its
domain that it bridged. A stop is bridged when the gate pulses both in the run
period before it and in the one after it. The script fails when a gate never
pulsed over the cases, or when a gate of a domain that stops bridged none of
its stops. It also fails when a log lacks the census, the line of stops, a
gate's line or ``BENCH PASS``, or holds a line that it cannot parse.
``clk_fab`` never stops, so its eight gates are held to their pulses alone.

Over both cases all 192 unit gates pulsed, and each of the 184 ``clk_tdc``
and ``clk_core`` gates bridged at least one stop. The fewest were six, for the
engine's two counter-high gates, and eight, for the count bank's read gates.
Each case had 55 stops of ``clk_tdc`` and 55 of ``clk_core``. The scheduler's
top gates:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Gate (``g_level[k]``)
     - Pulses, standard
     - Pulses, ``time_jumps``
     - Stops bridged, ``time_jumps``
   * - Level 26 visits, channels 0 and 1
     - 3 and 3
     - 290 and 288
     - 41 and 41
   * - Level 27 final entry
     - 6
     - 578
     - 41
   * - Level 27 visits
     - 0 and 0
     - 277 and 275
     - 37 and 37
   * - Level 28 final entry, visits
     - 0, 0 and 0
     - 552, 265 and 263
     - 37, 35 and 34
   * - Level 29 final entry, visits
     - 0, 0 and 0
     - 528, 254 and 252
     - 35, 33 and 33
   * - Level 30 final entry, visits
     - 0, 0 and 0
     - 506, 243 and 241
     - 33, 33 and 33
   * - Level 31 final entry, visits
     - 0, 0 and 0
     - 484, 233 and 231
     - 33, 32 and 31

The standard run's level 26 visit gates and level 27 final-entry gate pulsed,
but in no two neighbouring run periods, so they bridged no stop there.

``make test-lowpower-stop-restart-gates`` runs the same check over the logs
that ``lowpower-stop-restart`` left, with ``time_jumps`` left out, and must
fail on the level 31 visit gate of channel 0. It fails on 17 gates, the 14
that never pulsed and the three above that bridged no stop:

.. code-block:: text

   gate_pulses: standard: 178 of 192 unit gates pulsed, stops clk_tdc 55, clk_core 55, clk_fab 0
   gate_pulses: FAIL: u_engine.u_scheduler.g_level[26].g_visit[0].u_gate_visit (clk_core) pulsed on both sides of no stop of clk_core over the cases standard
   gate_pulses: FAIL: u_engine.u_scheduler.g_level[31].g_visit[0].u_gate_visit (clk_core) never pulsed over the cases standard
   gate_pulses: FAIL: 17 faults

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Target
     - Run
     - Result and time
   * - ``lowpower-stop-restart``
     - both cases side by side, then the check
     - BENCH PASS in both, check PASS, 250 s (standard 247 s,
       ``time_jumps`` 249 s)
   * - ``test-lowpower-stop-restart-gates``
     - the check over the standard log alone
     - fails as expected, 0.3 s
   * - ``lowpower-stop-restart-fault``
     - the two bad RTL copies, standard case alone
     - both fail as expected, 7.1 s
   * - ``lowpower-stop-restart-netlist``
     - final netlist, standard case
     - BENCH PASS, 178 of 192 gates pulsed as on the RTL, 5 min 28 s
   * - ``stop-restart`` on release 1.0's RTL
     - standard, and ``time_jumps`` as a probe
     - BENCH PASS, 12 s each

These times were taken on a machine with about 13 of its 15 cores busy, with
the simulator's build on one thread where the make rule gives it two.

The own checks' netlist target runs the standard case alone and makes no
gate check. ``make spare-stop-restart-netlist-cases`` runs both cases on a
final netlist side by side and the gate check over their two logs. On
release 1.3's final netlist (``SP_DIR=build/lowpower``, 543 s) and on
release 1.4's (444 s) both cases end in BENCH PASS, the standard case
pulses 178 of 192 unit gates and ``time_jumps`` all 192, and the check
passes with 184 gates pulsed on both sides of a stop. Over the standard
netlist log alone the check fails on 14 gates that never pulsed (17 faults
in all), as on the RTL::

   gate_pulses: standard, time_jumps: 192 of 192 unit gates pulsed, 184 pulsed on both sides of a stop
   gate_pulses: PASS

A bridged stop shows that a gate pulsed on both sides of the stop. The bench
does not time a stop to fall while a given gate's enable is high, so a gate
that is open at the very edge where its domain stops is exercised only where
the schedule happens to meet it.
