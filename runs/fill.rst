Fill
====

The kit's density rules failed on every layer of the route-3 GDS, which had
filler cells but no Activ, poly or metal fill. ``flow/metal_fill.py`` is now a
stage of its own after the final one (``make metal-fill``). It reads the merged
GDS and the final DEF and writes ``build/flow/filled.gds``, which sign-off
checks.

Method
------

The script takes the die and the keep-out from the DEF (the keep-out is the
Metal1 to Metal5 routing blockage in the north-east corner) and the macro
outlines from the SRAM instances. It cuts the die into 480 tiles whose edges
include every edge of the 800 µm density windows, fills them on six
processes, and adds flat boxes on the kit's fill datatype to the design's top
cell. Every fill shape carries a margin of half its spacing, and these
footprints never overlap, across tiles too, so spacing holds by construction.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Distances and placement
   * - Metal1 to Metal4
     - 0.5 µm from any existing metal, pins included
   * - Metal5
     - 0.42 µm, the rule minimum. At 0.5 µm the window over the two east
       count macros reached only 25.0%, exactly the limit.
   * - TopMetal1, TopMetal2
     - 3 µm, shapes 5 to 10 µm wide, over the keep-out too
   * - Activ, GatPoly
     - outside every standard-cell outline, at the kit's distances to Activ,
       Cont, GatPoly, NWell, pSD and the other front-end layers. Poly bars
       lie between pairs of Activ squares and never cross Activ fill.

No fill below TopMetal1 lies in the keep-out, and no fill on any layer lies
inside a macro outline. The script reads the density limits from the kit's
rule file and exits with an error when a limit is missed.
``make test-metal-fill`` stretches the keep-out over the whole die and sees
it fail (``FAIL Metal1 global 26.85%``). Two runs gave byte-identical GDS
apart from time stamps.

Results
-------

Densities of the release-1.0 layout, from ``build/flow/logs/metal_fill.log``
of the release run. The deck's own global figures agreed within 0.1% on the
route-3 layout.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Layer
     - Before fill (route-3)
     - After fill, global (lowest to highest window)
   * - Activ
     - 31.87%
     - 37.2% (33.2 to 39.7)
   * - GatPoly
     - 20.93%
     - 21.2%
   * - Metal1
     - 26.85%
     - 46.7% (41.0 to 48.6)
   * - Metal2
     - 15.11%
     - 41.0% (36.2 to 45.3)
   * - Metal3
     - 17.94%
     - 41.3% (33.1 to 46.7)
   * - Metal4
     - 16.43%
     - 49.6% (42.7 to 56.0)
   * - Metal5
     - 7.05%
     - 41.6% (29.0 to 52.4)
   * - TopMetal1
     - 11.29%
     - 32.6%
   * - TopMetal2
     - 5.74%
     - 33.1%

The stage adds about 746,000 shapes and takes about three minutes on six
processes. The GDS grows from 101 MB to 149 MB. On the route-3 layout,
sign-off's drc and lvs checks on the filled GDS, with the density rules on,
passed (``drc`` 3 of 3 with 590 rules, ``lvs`` 12 of 12 with no open, short
or port fault over 209,577 instances). The release run repeats them on its
own layout.

The kit's extra rules were not run on the filled GDS, because the
configuration leaves them out for a design of over 10,000 cells, as a
release run does. A KLayout check of the fill's own widths and spacings from
that deck, of overlaps, the keep-out, the macros and the cell outlines gave
no marker on the route-3 fill.

Effect on timing
----------------

Sign-off extracts the wires from the DEF, so its parasitics do not see the
metal fill. ``make fill-timing-bound`` bounds the effect. It extracts the
layout twice with the kit's OpenRCX rules and sign-off's via resistances,
once as routed and once with all metal fill added as one grounded net, and
times both at the slow corner for setup and the fast corner for hold in each
mode, comparing slack endpoint by endpoint. Grounded fill is an upper bound,
since a floating conductor adds less capacitance than the same conductor
grounded. On the route-3 layout the unfilled run read 1.3785 ns of setup and
0.1212 ns of hold in ``func``, against sign-off's 1.388 and 0.1204 ns.

.. list-table:: Fill timing bound, route-3 layout
   :header-rows: 1
   :widths: 14 20 36 30

   * - Mode
     - Check
     - Worst slack, without fill and with grounded fill
     - Largest loss at one endpoint
   * - ``func``
     - setup, slow
     - 1.3785 and 1.4052 ns
     - 0.63 ns, at a scan data pin (2.50 to 1.88 ns)
   * - ``func``
     - hold, fast
     - 0.1212 and 0.1155 ns
     - 0.037 ns
   * - ``shift``
     - setup, slow
     - 16.25 and 16.00 ns
     - 0.63 ns
   * - ``shift``
     - hold, fast
     - 0.1212 and 0.1155 ns
     - 0.037 ns

.. list-table:: Fill timing bound, release-1.0 layout (``make fill-timing-bound`` on a build of the same RTL and scripts)
   :header-rows: 1
   :widths: 14 20 36 30

   * - Mode
     - Check
     - Worst slack, without fill and with grounded fill
     - Largest loss at one endpoint
   * - ``func``
     - setup, slow
     - 1.4153 and 1.4178 ns
     - 0.596 ns, at a scan data pin (2.736 to 2.140 ns)
   * - ``func``
     - hold, fast
     - 0.1203 and 0.1221 ns
     - 0.033 ns (0.313 to 0.280 ns)
   * - ``shift``
     - setup, slow
     - 16.715 and 16.539 ns
     - 0.596 ns
   * - ``shift``
     - hold, fast
     - 0.1203 and 0.1221 ns
     - 0.032 ns

.. list-table:: Fill timing bound, release-1.1 layout (``make eco1-fill-timing-bound``, 6 minutes)
   :header-rows: 1
   :widths: 14 20 36 30

   * - Mode
     - Check
     - Worst slack, without fill and with grounded fill
     - Largest loss at one endpoint
   * - ``func``
     - setup, slow
     - 1.4153 and 1.4178 ns
     - 0.596 ns, at a scan data pin (2.735 to 2.139 ns)
   * - ``func``
     - hold, fast
     - 0.1201 and 0.1223 ns
     - 0.034 ns (0.316 to 0.282 ns)
   * - ``shift``
     - setup, slow
     - 16.700 and 16.520 ns
     - 0.596 ns
   * - ``shift``
     - hold, fast
     - 0.1201 and 0.1223 ns
     - 0.031 ns

The release-1.1 run reads both modes' constraints from ``constraints/``,
whose timing statements equal those of the patched copy. On the release-1.1
layout wire capacitance rose from 637.7 pF to 739.8 pF (16.0%).

On the release layout wire capacitance rose from 637.7 pF to 739.6 pF
(16.0%). On route-3 it rose from 645.7 pF to 747.3 pF (15.7%). Per net the median
rise was 9.8%, the 99th percentile 51.5% and the largest 119.7%.

Open points:

- The case of fill loading only the capture clock's tree was not timed. It
  could take up to about 0.1 ns off hold, against a margin of 0.12 ns.
- In a side run, grounded fill raised the longest ``clk_core`` latency at the
  slow corner reported by ``report_clock_latency`` by 0.14 ns and the fast
  corner's skew by 26 to 38 ps. ``make clock-report`` was not run against the
  filled extraction.
- The shift-mode port paths of the bound use the SDC alone, without
  sign-off's port budgets, so only their differences compare.

Releases 1.2 and 1.3
--------------------

The bound was run on the released layouts of the 140 MHz grade (final DEF
md5 97dda447814fd95bd866f4dcf399a73c) and of the low-power part (md5
9dc39014b84447adc5ee4b0432167e2a), each with the fill shapes written beside
its filled GDS (721,408 and 603,514 shapes), at two processes:

.. code-block:: text

   make grade140-fill-timing-bound FILL_BOUND_JOBS=2     exit 0 after 302 s
   make lowpower-fill-timing-bound FILL_BOUND_JOBS=2     exit 0 after 227 s

The script reads both modes' constraints from ``constraints/`` in its
working folder, so each target runs it in a folder of links whose
``constraints/`` is the release's own copy. The grade's copy clocks
``clk_core`` at 7.142 ns, and the part's copy has the timing statements of
``constraints/``. The filled GDS of release 1.0, a prerequisite of ``make
fill-timing-bound``, is passed with ``-o``, and no layout was rebuilt. The
results are in ``build/fill-bound-grade140/bound`` and
``build/fill-bound-lowpower/bound``.

.. code-block:: text

   fill_timing_bound: wire capacitance 683.1 pF, 786.2 pF with fill (+15.1%); per net median +9.6%,
     90th percentile +25.9%, 99th +49.6%, largest +107.1%, over 80217 nets
   fill_timing_bound: wire capacitance 663.6 pF, 755.4 pF with fill (+13.8%); per net median +9.8%,
     90th percentile +26.0%, 99th +52.3%, largest +105.9%, over 58305 nets

.. list-table:: Fill timing bound, release-1.2 layout (``make grade140-fill-timing-bound``, 5 minutes)
   :header-rows: 1
   :widths: 14 20 36 30

   * - Mode
     - Check
     - Worst slack, without fill and with grounded fill
     - Largest loss at one endpoint
   * - ``func``
     - setup, slow
     - 0.1925 and 0.1998 ns
     - 0.472 ns, at a scan data pin (1.231 to 0.759 ns)
   * - ``func``
     - hold, fast
     - 0.1303 and 0.1339 ns
     - 0.027 ns (0.475 to 0.448 ns)
   * - ``shift``
     - setup, slow
     - 16.562 and 16.352 ns
     - 0.472 ns
   * - ``shift``
     - hold, fast
     - 0.1303 and 0.1339 ns
     - 0.027 ns

.. list-table:: Fill timing bound, release-1.3 layout (``make lowpower-fill-timing-bound``, 4 minutes)
   :header-rows: 1
   :widths: 14 20 36 30

   * - Mode
     - Check
     - Worst slack, without fill and with grounded fill
     - Largest loss at one endpoint
   * - ``func``
     - setup, slow
     - 1.2715 and 1.2284 ns
     - 0.615 ns, at a data pin of ``u_count_2`` (3.483 to 2.868 ns)
   * - ``func``
     - hold, fast
     - 0.1133 and 0.1058 ns
     - 0.035 ns, at a scan data pin (0.194 to 0.160 ns)
   * - ``shift``
     - setup, slow
     - 16.744 and 16.540 ns
     - 0.615 ns
   * - ``shift``
     - hold, fast
     - 0.1133 and 0.1058 ns
     - 0.035 ns

Without fill, both extractions give the wire capacitance of sign-off's
typical corner on the same layouts (683.08 and 663.62 pF). Their worst
slacks lie close to those that sign-off recorded over both modes and three
corners, 0.197 ns of setup and 0.128 ns of hold for the grade, 1.258 and
0.113 ns for the part.

With grounded fill the grade's worst setup and hold slack rise slightly.
Its worst setup endpoint, a count read capture flop, gains 0.009 ns, and
25,353 of 26,978 hold endpoints gain slack. The part loses 0.043 ns of
worst setup slack and 0.0075 ns of worst hold slack, which leaves 1.228 and
0.106 ns. Every endpoint of both layouts keeps positive slack in this bound.
The open points above apply to these runs as well, and the fill's effect on
clock latency and skew was not measured on either layout.
