First synthesis and the choice of SLOTS
=======================================

The slice and the observer were synthesized on their own at the slow corner,
LVT cells, 1.0 GHz with 30 ps of uncertainty and 5% derate, before any scan
or placement buffering.

.. list-table::
   :header-rows: 1

   * - Level
     - SLOTS
     - Cells
     - Registers
     - Clock gates
   * - fie_slice
     - 2
     - 9,134
     - 3,438
     - 31
   * - fie_slice
     - 4
     - 13,036
     - 4,256
     - 39
   * - fie_slice
     - 6
     - 16,971
     - 5,074
     - 47
   * - fie_observer
     - n/a
     - 13,031
     - 4,681
     - 134

Each slice count excludes its two SRAMs. Against the slice estimate of 20,000
cells as placed, SLOTS = 6 comes nearest once scan and placement buffers are
added (18,144 cells after placement, see `placement-1 <placement-1.rst>`_),
so SLOTS is 6. Every slot is a working override slot, so this raises the
number of overrides one fault can have from 4 to 6. The refill then takes up
to 24 cycles, and the minimum window gap is 40 cycles.

The observer lands at 13,031 cells against its estimate of 18,000, about 28%
under. Nothing was added to reach the estimate; the outline is sized from the
measured area instead.
