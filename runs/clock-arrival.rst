Clock arrival against the clock report
======================================

At release 1.0 sign-off measured the mean clock arrival at the port
registers up to 0.335 ns later than the latest sink of ``make clock-report``
(``clk_tdc`` at the slow corner: 1.693 ns against 1.358 ns). A mean can't
lie beyond the latest sink of the same tree, so the two sessions were
timing different wires.

Cause
-----

The clock report ran ``extract_parasitics`` and then timed the tree. That
command fills the layout database, and the timer sees parasitics only when
they are read as SPEF, so every net of the report was timed with pin loads
and no wire. ``report_parasitic_annotation`` in the same session as the report
shows it:

.. code-block:: text

   Found 79315 unannotated drivers.
   Found 0 partially unannotated drivers.

With sign-off's SPEF the same report finds 126 unannotated drivers, none of
them on a clock tree. Sign-off's extraction uses the same rules file as the
flow, and the body of its SPEF is identical to the report's own extraction
once written out. The corner SPEFs differ only in their capacitance unit: 1.12 pF at slow,
1 pF at typical and 0.88 pF at fast. The via resistances that the platform's
RC script writes into the technology (2 Ω against the 20 Ω of the LEF) did
not change the extraction.

Each candidate was measured on its own, on the release-1.0 layout with the
``func`` constraints, by sessions that changed one setting at a time. The
figures are for ``clk_tdc`` at the slow corner. "Latest" is the latest late
arrival over every sink, as the report reads it, and "mean" is the mean of
early and late arrivals over the registers, as sign-off reads it.

.. list-table:: clk_tdc, slow corner (ns)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Session
     - Latest
     - Mean
     - Latest, step
   * - Clock report of release 1.0 (no parasitics in the timer)
     - 1.358
     - 1.250
     -
   * - Own extraction, written and read as SPEF
     - 1.780
     - 1.649
     - +0.422
   * - Sign-off's slow SPEF (capacitance x 1.12)
     - 1.833
     - 1.692
     - +0.053
   * - Platform Liberty as sign-off reads it, OCV analysis (corrected report)
     - 1.818
     - 1.693
     - -0.015
   * - Sign-off's mean, release-1.0 run
     -
     - 1.693
     -

The last 0.125 ns between the corrected latest sink and the mean is what
separates the two figures by definition. The mean is over registers only,
and it takes the middle of the early and late arrivals, while the latest
sink carries the 5% late derate. The other candidates were ruled out. The
driving cell (``sg13g2_buf_2``) sits on the clock ports in both sessions, and
taking it off moves both figures by about 0.11 ns (mean 1.587 ns, latest
1.706 ns). The 5% late derate makes the report later, not earlier, and
without it the latest sink reads 1.731 ns and the mean is unchanged. The
macro clock pins are the earliest sinks of ``clk_core`` and ``clk_tdc``, so
they widen the skew but never set the latest sink. Both sessions count from
the edge at the port, and the paths of both pass the root buffer and the root
gate (``u_clock_tdc.u_root_gate.u_cell``).

Fix
---

``scripts/clock_report.tcl`` now reads sign-off's SPEF of the corner it
reports (``CLOCK_SPEF_DIR``, by default the folder that ``make timing-report``
reads) before and after the ``func`` constraints, with the Liberty views as
sign-off reads them and OCV analysis. It fails when the SPEF or a view is
missing and when any net of a tree has no parasitics. It also fails unless
the tree passes one root gate, and it prints the arrival at the gate and the
mean arrival at the registers beside the skew and insertion figures.

The insertion of a sink is the late arrival of the rising edge, with the 5%
late derate, counted from the edge at the port. The root buffer and the root
gate lie on the path, and so does the delay of the driving cell that the
constraints put on the port. The report takes the latest insertion over every
register and macro clock pin, and the skew is the latest minus the earliest.

``make test-clock-report`` still clocks ``u_count_0`` straight from the port.
The SPEF of the good layout has no wire to that pin, so the case now fails
twice, and the recipe requires both lines. A second case points the report
at a folder without SPEF.

.. code-block:: text

   FAIL: clk_core slow: every net of the tree has parasitics (1 without)
   clock_report: clk_core slow insertion 0.051 to 2.080 ns, skew 2.029 ns
   FAIL: clk_core slow: skew 2.029 ns within 0.6 ns
   clock_early_macro: failed as expected
   FAIL: clock_report: SPEF build/clock-arrival/flow/cases/no_spef/slow_1p08V_125C.spef is missing
   clock_no_spef: failed as expected

Results
-------

Before is the release-1.0 clock report, after is the corrected report on
the same layout with the release-1.0 sign-off parasitics. Every figure is
within the specification's 0.6 ns of skew and 2.7 ns of insertion.

.. list-table:: Earliest to latest insertion / skew (ns), release-1.0 layout
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Before
     - After
     - Mean at the registers (sign-off)
   * - ``clk_core``
     - slow
     - 1.203 to 1.660 / 0.457
     - 1.635 to 2.080 / 0.445
     - 1.878
   * - ``clk_core``
     - typ
     - 0.769 to 1.044 / 0.275
     - 1.054 to 1.308 / 0.254
     - 1.210
   * - ``clk_core``
     - fast
     - 0.524 to 0.716 / 0.191
     - 0.721 to 0.902 / 0.182
     - 0.829
   * - ``clk_tdc``
     - slow
     - 1.044 to 1.358 / 0.314
     - 1.469 to 1.818 / 0.348
     - 1.693
   * - ``clk_tdc``
     - typ
     - 0.669 to 0.870 / 0.201
     - 0.966 to 1.170 / 0.204
     - 1.099
   * - ``clk_tdc``
     - fast
     - 0.457 to 0.595 / 0.137
     - 0.669 to 0.810 / 0.141
     - 0.760
   * - ``clk_fab``
     - slow
     - 1.248 to 1.553 / 0.305
     - 1.661 to 1.757 / 0.096
     - 1.598
   * - ``clk_fab``
     - typ
     - 0.795 to 0.976 / 0.180
     - 1.081 to 1.104 / 0.023
     - 1.037
   * - ``clk_fab``
     - fast
     - 0.545 to 0.668 / 0.124
     - 0.746 to 0.758 / 0.012
     - 0.715

The mean that the corrected report prints agrees with sign-off's within
1 ps at every corner. The latest sink of
``clk_tdc`` is now the output stage of the reset synchronizer on the
ungated clock, and that of ``clk_core`` a core link register. The longest
insertion is 2.080 ns (``clk_core``, slow), which leaves 0.62 ns to the
limit.

Commands
--------

The layout and SPEF are those of the release-1.0 build. The stage databases
were linked into the run's own folder, and ``-o`` keeps make from rebuilding
them:

.. code-block:: text

   make -o build/clock-arrival/flow/final.odb clock-report test-clock-report \
     FLOW_DIR=build/clock-arrival/flow THREADS=1 \
     CLOCK_SPEF_DIR=<release build>/signoff-parasitics/parasitics

The sessions that changed one setting at a time were OpenROAD scripts in
the run's build folder (``build/clock-arrival``), and they are not kept in
the repository.

Not run
-------

No sign-off run was made for this record. The release-1.0 sign-off figures
were read from its report. Skew and insertion were not measured in
``shift``, where the same cells and wires carry the clocks. The flow's own timing before the final stage (the clock
tree and routing stages) works on estimates and was not compared. The
figures quoted in the README and in the release-1.0 record are the
release-1.0 report's and still show the old figures.
