Changes after RTL freeze
========================

After RTL freeze the base revision's RTL changes only for a defect shown by a
report, a review or a failing test, which its commit names, and both
revisions are then laid out and signed off again. The final RTL drop is kept
here as patches for ``patch -p1``, applied by ``make`` to a copy of the
project, so that the base revision builds from the tree as it stands.

Final RTL drop
--------------

``eco/drop`` holds the final RTL drop, which adds burst flips of 2 to 4
adjacent bits (``SLICE_CONFIG.BURST``) and the observer's ``BURST_COUNT``
registers, as ``doc/interface.rst`` specifies:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``rtl.patch``
     - The slice's configuration register, burst reach per slot and mask
       build, the copy's burst report on ``obs_burst``, and the observer's
       burst counters. No port, pin, clock, SRAM or pipeline stage changes.
   * - ``bench.patch``
     - The reference model, a generated vector set with bursts, and the
       testbench's drop checks.

``make drop-src`` lays out the copy in ``build/drop/src``, applies the patches
in name order, and synchronizes the copy by content, so that only files that
a patch changes get new dates. ``make drop-build`` builds every level of the
copy with the same flow, in the base revision's outline and pins, and
``make drop-signoff`` signs it off with ``signoff/*_drop.toml``. Those
configurations include the same locked limits, and their ``[frozen]`` tables
compare the die, core, ports and every pin with the base revision's final
layout.
