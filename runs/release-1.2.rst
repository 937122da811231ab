Release 1.2
===========

Release 1.2 is commit 20ebdf5. It differs from release 1.1 (commit c1835e6)
in the top's power grid, whose via stacks from the rails to the M7 straps
are one cut wide (``top-grid.rst``), so both tops are laid out again; in the
final GDS, which a make keeps when only its time stamps change
(``scripts/final_gds.py``); and in the observer's extra bench, which has the
``carry`` run (``carry.rst``). The partitions' layouts, the outline and the
pins are those of release 1.1. The rows of ``runs/signoff.csv`` for both tops
come from their ``--record`` runs in ``top-grid.rst``; the partitions' rows
are unchanged (the drop partitions' runs there renewed them with the same
figures).

Release run
-----------

A fresh clone of 20ebdf5, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

which built every level of both revisions to GDS, ran ``signoff`` with the
release bars at each level, and ran the project's own checks in each
revision. It took 6,983 s on 15 cores, the builds included, and ended
with exit status 0::

    SIGNOFF PASS fie_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS fie_observer: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS fie_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS fie_slice-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fie_observer-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fie_top-drop: 31 passed; not applicable: antenna, rebuilt, faults

Every ``record`` check passed against the ``runs/signoff.csv`` of this
commit, and every drop level's ``frozen`` check found 0 changes of ports,
pins, pin order and outline. Both slew ECO stages reported
``eco: 0 pins over the slew limit``.

The final DEFs of this run (``sha1sum``); the partitions' are those of
release 1.1, and the tops' are those that ``top-grid.rst`` signed off::

    509fb21025b14263275a9049bb712ebf8daaef87  fie_slice
    badef4f8bf2f72f13a1dd4e0b9a59da80ab18359  fie_observer
    253d27187f793573ce2d4c5b1e473e96af15b3e8  fie_top
    b6279ca5cc6bb86a808cd99a1503493d8413457e  fie_slice, drop
    520679e37a5066c9ad93e60461b3581695fc2662  fie_observer, drop
    2dd1a44728654b63ca9edf69b62b492ddd7e8cd6  fie_top, drop

Own checks
----------

The own checks passed in both revisions::

    flat timing slow setup WNS    116.2 ps  TNS        0.0 ps      (base)
    flat timing slow hold  WNS     23.3 ps  TNS        0.0 ps
    flat timing fast setup WNS    253.5 ps  TNS        0.0 ps
    flat timing fast hold  WNS      9.1 ps  TNS        0.0 ps
    flat timing slow setup WNS    101.8 ps  TNS        0.0 ps      (drop)
    flat timing slow hold  WNS     19.4 ps  TNS        0.0 ps
    flat timing fast setup WNS    244.7 ps  TNS        0.0 ps
    flat timing fast hold  WNS      7.5 ps  TNS        0.0 ps
    SCAN PASS: 8 chains, 4105 shift cycles                          (fie_top, base)
    SCAN PASS: 8 chains, 4262 shift cycles                          (fie_top, drop)
    targets: all met                                                (both)

Against release 1.1, flat setup moved from +116.5 to +116.2 ps (slow) and
from +248.4 to +253.5 ps (fast) in the base, and from +45.1 to +101.8 ps and
from +216.8 to +244.7 ps in the drop; flat hold is unchanged (+23.3 / +9.1
ps base, +19.4 / +7.5 ps drop). The scan chains of the partitions shifted
849 (slice) and 788 (observer) cycles in the base, 884 and 805 in the drop.

Figures
-------

Every figure of the two top levels is that of their ``--record`` runs
(``top-grid.rst``), and every partition figure is that of release 1.1.
With the design's twelve runs alone, a release judges:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all / control
     - Lines / branches
   * - fie_slice
     - 28 / 18
     - 100 / 100%
   * - fie_observer
     - 30 / 16
     - 99.4 / 98.9%
   * - fie_top
     - 28 / 19
     - 99.8 / 99.3%
   * - fie_slice, drop
     - 28 / 19
     - 100 / 100%
   * - fie_observer, drop
     - 30 / 15
     - 99.4 / 98.9%
   * - fie_top, drop
     - 28 / 19
     - 99.8 / 99.3%

These are release 1.1's figures at every level.

Not checked
-----------

The DRC deck ran on the same sampled windows as before (36 of each
partition, 126 of the top's 630), and ASAP7 has no LVS deck or antenna
rules. The hand-off views were not written in this clone.
