Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner (1.08 V, 125 C) with the functional constraints, and the placement
runs time ideal clocks. Area is that of the standard cells and macros.

.. list-table::
   :header-rows: 1
   :widths: 14 11 9 21 7 14 8 6 10

   * - Run
     - Stage reached
     - LANES
     - Setup slack core / tdc / fab (ns)
     - TNS (ns)
     - Hold slack (ns)
     - Overflow
     - DRC
     - Area (mm²)
   * - first-synthesis
     - synthesis
     - 4, 8, 16
     - not timed
     -
     -
     -
     -
     - 2.007, 2.030, 2.076
   * - place-1
     - placement
     - 8
     - 0.52 / 2.21 / 6.38
     - 0
     - -0.58
     - not run
     - not run
     - 2.269
   * - place-2
     - placement
     - 8
     - 0.79 / 1.42 / 6.02
     - 0
     - -0.67
     - not run
     - not run
     - 2.408
   * - cts-1
     - clock tree
     - 8
     - 0.77 / 1.71 / 5.84
     - 0
     - 0.10
     - not run
     - not run
     - 2.305

The records:

- ``first-synthesis.rst``: cell count and area of the first full synthesis,
  and the lane count.
- ``place-1.rst``: the first placement, the power grid and constraint faults
  that it found, and the first equivalence proof.
- ``place-2.rst``: the same flow on the integrated top and design.json.
- ``cts-1.rst``: the first clock tree.
