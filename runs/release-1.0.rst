Release 1.0
===========

Release 1.0 is commit d4a0b5a. A fresh clone of it, with an empty build
folder, ran::

    make signoff SIGNOFF_FLAGS=--release

which built every level of both revisions to GDS, ran ``signoff`` with the
release bars at each level, and ran the project's own checks in each
revision. It took 5,200 s on 15 cores, the builds included, and ended with
exit status 0. The commits after d4a0b5a change only documents.

Verdicts
--------

::

    SIGNOFF PASS fie_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS fie_observer: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS fie_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS fie_slice-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fie_observer-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fie_top-drop: 31 passed; not applicable: antenna, rebuilt, faults

Each ``record`` check passed, so every main figure lies within 2% of
``runs/signoff.csv`` (slack within 2% of the period). Every drop level's
``frozen`` check found the ports, pins, pin order and outline unchanged
against the base layout of the same run::

    frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes

The rows of ``runs/signoff.csv`` come from three runs. The base partitions'
rows were renewed, unchanged, by their whole runs at commit 631d71b. The
tops' rows were renewed by sign-off runs of the recording checks alone on the
tops of that commit (commit d4a0b5a), because a release can't record. The
drop partitions' rows, and the drop top's power, are those of the whole runs
at commit 5acaced: the partitions have not changed since, and a run of single
checks can't count the partitions' power into the top's. The release run
measured the drop top at 102.33 mW against the recorded 102.26.

Own checks
----------

Both revisions passed scan shift through all 8 chains of every level's
netlist, the four-state reset check on RTL and netlists, the targets and flat
timing::

    SCAN PASS: 8 chains, 4105 shift cycles                (fie_top, base)
    SCAN PASS: 8 chains, 4262 shift cycles                (fie_top, drop)
    ok    fie_slice utilization   55.2%   55.0 +- 0.5% in the final netlist (3468 um2 over 6277 um2)
    ok    fie_observer utilization  54.6%   55.0 +- 0.5% in the final netlist (3030 um2 over 5550 um2)
    targets: all met

.. list-table::
   :header-rows: 1

   * - Flat timing
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - Base
     - +116.5 ps
     - +23.3 ps
     - +248.4 ps
     - +9.1 ps
   * - Drop
     - +45.1 ps
     - +19.4 ps
     - +216.8 ps
     - +7.5 ps

Figures
-------

Setup is the worst of both modes at the slow corner and hold at the fast
corner. Cells are placed cells without taps, fill and SRAMs. Mutants and
coverage are those of the design's twelve runs alone, since a release does
not count the extra bench.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Port skew
     - IR drop
     - Cells
     - Mutants, all / control
     - Lines / branches
   * - fie_slice
     - +222.3 ps
     - +8.8 ps
     - 7.6 ps
     - 0.55%
     - 18,420
     - 28 / 18
     - 100 / 100%
   * - fie_observer
     - +316.6 ps
     - +9.7 ps
     - 8.5 ps
     - 0.31%
     - 17,734
     - 29 / 14
     - 99.4 / 98.9%
   * - fie_top
     - +117.6 ps
     - +8.7 ps
     - 16.6 ps
     - 1.18%
     - 25,535
     - 28 / 19
     - 99.8 / 99.3%
   * - fie_slice, drop
     - +256.0 ps
     - +9.9 ps
     - 5.6 ps
     - 0.30%
     - 19,398
     - 28 / 19
     - 100 / 100%
   * - fie_observer, drop
     - +312.4 ps
     - +7.7 ps
     - 5.3 ps
     - 0.31%
     - 18,020
     - 29 / 15
     - 99.4 / 98.9%
   * - fie_top, drop
     - +47.8 ps
     - +8.9 ps
     - 21.7 ps
     - 1.18%
     - 25,940
     - 28 / 19
     - 99.8 / 99.3%

The drop top's worst setup path runs from the result_ready port to the enable
of the result path's clock gate. The gate sits high in the tree and is
clocked about 120 ps before the registers whose mean arrival the port budget
counts from, and the input's port buffer is a delay cell that hold repair
chose. The base top's worst is the same kind of path, from seg_in_valid into
a lane's clock gate.
Both slew ECO stages reported ``eco: 0 pins over the slew limit``. Global
routing ended 8 gcell edges over the adjusted capacity in the base top and
30 in the drop, each by one track and with free tracks; the router then
reported no violation at any level.

Hand-off
--------

``make handoff`` and ``make drop-handoff`` then ran in the same clone (1.7
and about 2 minutes) and wrote the ten files of every level of both
revisions: GDS, abstract LEF, Liberty at the slow, typical and fast corners,
netlist, SPEF, the flow's final SDC, the project's SDC by mode and the scan
chain list. The views were not read back into a chip-level session.

Not checked
-----------

The DRC deck ran on 36 windows of each partition and 126 of the top's 630,
and its markers in the rules that stock ASAP7 blocks also break were counted
and not judged. ASAP7 has no LVS deck or antenna rules. The release run was
not repeated on the commits after d4a0b5a, which change only documents.
