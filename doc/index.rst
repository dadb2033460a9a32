Badile-MTC
==========

Badile-MTC is the two-channel multi-tau photon correlator of a time-resolved
FCS instrument chip. It takes photon tags from the TDC front end, sorts both
detector channels into one stream and accumulates their cross-correlation
over 32 levels of 16 lags into 64-bit counts, which a host reads over
AHB-Lite. It is built from RTL to GDS in IHP SG13G2 as one hard block,
``badile_mtc``, with its core clock at 115 MHz, three independently stopped
and reset clock domains and eight SRAM macros.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - `Specification <specification.rst>`__
     - Clocks and modes, resets, domain links, data flow unit by unit,
       memories, scan, floorplan, power grid and clock trees
   * - `Interface <interface.rst>`__
     - Ports, bus protocol, registers, commands and the histogram, as seen
       from outside
   * - `Sizes and margins <derivations.rst>`__
     - Outline, SRAM timing, clock insertion, throughput, saturation and
       time wrap, with the arithmetic
   * - `Integration <integration.rst>`__
     - Views, constraints by mode, clocks, power, keep-out, pins and scan for
       the chip top
   * - `Firmware sequences <firmware.rst>`__
     - Stop, reset and restart sequences
   * - `Design review <design_review.rst>`__
     - Review findings, their fixes and the runs that cover them
   * - `Release notes <release-notes.rst>`__
     - Each release, what it changed, and the runs that built and signed it off
   * - `Building, testing and signing off <build.rst>`__
     - Releases and their make targets, tools, continuous integration, the
       whole sign-off, the README's targets table and the layout of the
       repository
   * - `Open points <open-points.rst>`__
     - What stays open in each release, with the records that hold it

Measured results are kept in runs/.
