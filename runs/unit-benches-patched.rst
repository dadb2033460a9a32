Unit testbenches on the patched sources (releases 1.2 and 1.3)
==============================================================

The unit testbenches in ``tests/unit`` were written against release 1.0's RTL,
and ``make unit`` runs them on ``rtl/`` alone. This record covers their runs
on the low-power part's gated sources (release 1.3, ``make lowpower-source``)
and on the 140 MHz grade's sources (release 1.2) where its patch changes a
unit. The part's RTL is that of commit c664e87, unchanged since.

Release 1.3
-----------

On the part's copy, five of the six benches did not run at first:

- ``clocking`` and ``host`` did not elaborate, because their file lists lack
  ``mtc_reset_select.sv``. Release 1.1's domain clock, core reset fan-out and
  link sender instantiate it, and the part keeps them. The same two benches
  fail in the same way on release 1.1's own copy, where the other four pass,
  so neither had run on release 1.1's sources.
- ``count`` and ``engine`` did not elaborate, because the gated count stage
  and engine have a new ``scan_en`` input, for which the benches' ``.*``
  connection found no signal.
- ``ingress`` connects its ports by name and left ``scan_en`` open. The
  gates' test enable floated, their outputs were unknown, and the bench failed
  its reset values and its merge order (``FAIL reset values``, then the queue's
  ``head_copy`` assertion).
- The bus slave in the ``host`` bench has the same new input.

``lowpower/tests.patch`` corrects the part's copy of the benches. It adds
``mtc_reset_select.sv`` to the clocking and host file lists and
``mtc_clock_gate.sv`` to the count, engine and ingress lists. It declares
``scan_en`` at 0 in the four benches of gated units and connects it in the
two that connect by name. No check, stimulus or timing of a bench changes.
The unit gates latch their enable while the clock is low, so a gated register
loads at the same edge as release 1.1's register with its enable. No bench
needed a timing correction, and none failed after the connection.

``make lowpower-unit-tests`` runs every bench from the copy's own file list
with the kit's cell and SRAM models. A bench passes on exit 0 with its own
closing line and no failure line, and a file list line outside the copy's
``rtl/`` and ``tests/`` fails it.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Bench
     - Sources
     - Result
     - Time
   * - clocking
     - release 1.3 (release 1.1's clocking units)
     - ``clocking_tb: PASS``
     - 0.1 s
   * - count
     - release 1.3
     - 511 reads before writes in flight, 0 errors
     - 0.4 s
   * - engine
     - release 1.3
     - 1 passed, 0 failed
     - 30.4 s
   * - fifo
     - release 1.3 (release 1.1's FIFO)
     - 14 passed, 0 failed
     - 0.5 s
   * - host
     - release 1.3
     - ``host_tb: PASS``
     - 0.4 s
   * - ingress
     - release 1.3
     - 11 passed, 0 failed
     - 0.7 s
   * - fifo
     - release 1.2, at 7.142 ns with the bench's two-cycle model of the macro
     - 15 passed, 0 failed
     - 0.5 s

The whole of ``lowpower-unit-tests`` took 33 s. The engine bench took 3.3 s
on release 1.1's sources.

``make lowpower-unit-tests-fault`` makes two bad copies of the gated sources,
each with one line changed, and both fail their bench in 35 s:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad copy
     - Failure
   * - Count stage queue entries loaded at every push
     - ``ERROR: address 0 is 7842591517, model 7460139672``
   * - Scheduler visit gates loading both channels' newest bins at a visit
       of either
     - ``ERROR: poisson low rate: 395 counts differ in half 0``

A first choice of the second copy, with a level's final entries loaded only
at channel 0's visits of the level below, stopped the engine bench on
``engine did not become idle`` after 49 s. It was replaced by the visit gate
copy, which fails on the counts.

Release 1.2
-----------

``make grade140-unit-tests`` compares the grade's RTL files with release
1.1's and runs the benches whose file lists name a changed file, on the
grade's copy at 7.142 ns with the bench's own model of the FIFO macro. A
changed file that no list names fails the target. Only
``mtc_fifo_read_side.sv`` changes, so it runs the FIFO bench as the grade's
tests patch leaves it, which is the run of ``grade140-unit-fifo``. The target
took 2.8 s. ``grade140-unit-fifo-fault`` was run again and its three bad read
sides fail.

Not run
-------

- Every bench holds ``scan_en`` at 0, so no unit bench sees a gate with its
  test enable high. The scan shift simulation and the four-state reset check
  cover the gates in scan.
- The release 1.3 benches ran at the 8.695 ns core period only.
- The clocking and host benches were not run on release 1.1's copy with the
  file lists corrected. The part's copy holds the same clocking units, and the
  host bench ran there on the gated slave.
- ``grade140-unit-tests`` has no bad case of its own. Its bench runs use the
  rule of ``lowpower-unit-tests``, which its fault target fails, and its
  selection of benches was not tested.
