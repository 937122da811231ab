Partitions through placement, first pass
========================================

Both partitions were taken through floorplan, scan swap, power grid, global
placement, scan stitching and placement repair at 1.0 GHz with 4 threads
(``make place-fie_slice``, ``make place-fie_observer``, about 26 s each).

.. list-table::
   :header-rows: 1

   * - Figure
     - fie_slice
     - fie_observer
   * - Cells after synthesis
     - 15,709
     - 13,933
   * - Cells after placement and repair
     - 18,144
     - 16,622
   * - Core, um
     - 68.96 x 110.43
     - 63.94 x 102.33
   * - Utilization
     - 49.9%
     - 53.5%
   * - Setup WNS / TNS
     - +223.2 ps / 0
     - +324.2 ps / 0
   * - Stage 4 setup slack
     - +492.5 ps
     - n/a
   * - SLVT share
     - 0.4%
     - 0.4%
   * - Scan chains
     - 8 x 647 to 648
     - 8 x 587 to 588

The first-cut outlines (66 x 106 um and 62 x 99 um) gave 55.4% and 58%, so
both cores were grown to land on the base figures of 50% and 53.5%.

The slice's worst path runs from a queue SRAM's read data through the bank
mux into the 17-bit end-step adder of the prefetch buffer (21 cells, 728 ps
arrival, 240 ps of it the SRAM read with its 10% derate for a typical-only
view, so this figure is an estimate). The observer's worst path is the 17-bit
latency subtraction of the record writer (631 ps). Both adders are ripple
chains because the clock is met with room.

Not run at this stage: clock tree, routing, hold with a real clock, IR drop.
