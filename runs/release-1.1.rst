Release 1.1
===========

Release 1.1 is commit c1835e6. It has the layouts of release 1.0 (commit
d4a0b5a): no RTL, constraint, flow or floorplan setting has changed since.
What changed is the bench, whose ``records`` run now starts with the counter
sequence so that a release counts it (commit c3c258a), a script that measures
the top's routed wire by region (commit eb183b4), and the record, which now
comes from one whole run of every level.

Whole run with --record
-----------------------

A fresh clone of eb183b4, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--record

which built every level of both revisions to GDS, ran ``signoff`` at each
level with the extra bench and renewed each level's rows of
``runs/signoff.csv``, and ran the project's own checks in each revision. It
took 6,434 s on 15 cores and ended with exit status 0::

    SIGNOFF PASS fie_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS fie_observer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS fie_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS fie_slice-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fie_observer-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fie_top-drop: 30 passed; not applicable: antenna, rebuilt, faults, record

Every recorded figure came out as before, except the drop top's power, which
had been kept from the whole run of commit 5acaced (102.256 mW) and is now
that of its own whole run (102.335 mW, commit 905a40f). Every row of
``runs/signoff.csv`` therefore comes from this one run. The final DEF of
every level of both revisions is identical to that of the release 1.0 run
(``cmp``); the GDS files differ only in the date stamps of their library and
structure headers.

The own checks passed in both revisions, with the figures of release 1.0::

    flat timing slow setup WNS    116.5 ps  TNS        0.0 ps      (base)
    flat timing slow hold  WNS     23.3 ps  TNS        0.0 ps
    flat timing fast setup WNS    248.4 ps  TNS        0.0 ps
    flat timing fast hold  WNS      9.1 ps  TNS        0.0 ps
    flat timing slow setup WNS     45.1 ps  TNS        0.0 ps      (drop)
    flat timing slow hold  WNS     19.4 ps  TNS        0.0 ps
    flat timing fast setup WNS    216.8 ps  TNS        0.0 ps
    flat timing fast hold  WNS      7.5 ps  TNS        0.0 ps
    SCAN PASS: 8 chains, 4105 shift cycles                          (fie_top, base)
    SCAN PASS: 8 chains, 4262 shift cycles                          (fie_top, drop)
    ok    fie_slice utilization                  55.2%   55.0 +- 0.5% in the final netlist (3468 um2 over 6277 um2)
    ok    fie_observer utilization               54.6%   55.0 +- 0.5% in the final netlist (3030 um2 over 5550 um2)
    targets: all met
    eco: 0 pins over the slew limit:                                (both tops)

With the extra bench, the mutant checks of this run caught:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Lines / branches
   * - fie_slice
     - 29
     - 18
     - 100 / 100%
   * - fie_observer
     - 30
     - 19
     - 100 / 100%
   * - fie_top
     - 28
     - 19
     - 99.8 / 99.3%
   * - fie_slice, drop
     - 29
     - 19
     - 100 / 100%
   * - fie_observer, drop
     - 30
     - 19
     - 100 / 100%
   * - fie_top, drop
     - 28
     - 19
     - 99.8 / 99.3%

The survivors are those that ``doc/testbench.rst`` shows no output of the
top can change, and bit 14 of a counter's upper half, which needs 2^30
records.

Top routing by region
---------------------

``make route-regions`` on the routed tops of this run (and of the release 1.0
run, whose DEFs are the same) gives the top's own wire by net group and
region (um, all layers; ``scripts/route_regions.py``):

.. list-table::
   :header-rows: 1

   * - Group, revision
     - West column
     - Over a partition
     - Channels and strips
     - East column
   * - ``obs_``, base
     - 0
     - 73,678 (all M7)
     - 33,848
     - 25,203
   * - ``rb_``, base
     - 49,050
     - 241 (all M7)
     - 1,295
     - 142
   * - ``obs_``, drop
     - 0
     - 73,576 (all M7)
     - 33,820
     - 25,346
   * - ``rb_``, drop
     - 45,898
     - 121 (all M7)
     - 946
     - 57

``obs_`` runs over the partitions on their M7 lanes and never enters the
west column. ``rb_`` runs in the west column, where its partition pins, the
register control and the ``rb_`` channel registers stand, so no ``rb_``
stretch is routed over a partition and there is nothing there to keep on M7.
No check fails a run on ``rb_`` routing; sign-off's slew and capacitance
checks cover these nets, and the slew ECO stage found nothing to mend.

Release run
-----------

A fresh clone of c1835e6, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

It took 5,821 s on 15 cores, the builds included, and ended with exit status
0::

    SIGNOFF PASS fie_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS fie_observer: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS fie_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS fie_slice-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fie_observer-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fie_top-drop: 31 passed; not applicable: antenna, rebuilt, faults

Every ``record`` check passed against the ``runs/signoff.csv`` of this
commit, and every drop level's ``frozen`` check found 0 changes of ports,
pins, pin order and outline. The own checks gave the same lines as the
record run above in both revisions, and both slew ECO stages reported
``eco: 0 pins over the slew limit``.

Every figure of the release 1.0 run came out the same (setup, hold, port
skew, IR drop, placed cells, coverage and power, read from each level's
``report.json``), except the observer's mutants. With the design's twelve
runs alone, a release judges:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all / control
     - Release 1.0
     - Lines / branches
   * - fie_slice
     - 28 / 18
     - 28 / 18
     - 100 / 100%
   * - fie_observer
     - 30 / 16
     - 29 / 14
     - 99.4 / 98.9%
   * - fie_top
     - 28 / 19
     - 28 / 19
     - 99.8 / 99.3%
   * - fie_slice, drop
     - 28 / 19
     - 28 / 19
     - 100 / 100%
   * - fie_observer, drop
     - 30 / 15
     - 29 / 15
     - 99.4 / 98.9%
   * - fie_top, drop
     - 28 / 19
     - 28 / 19
     - 99.8 / 99.3%

The counter sequence at the start of ``records`` catches the observer's
counter mutants that only the extra bench caught before. The bars are 26 of
30 and 14 of 20, so the observer's control figure no longer sits on its bar
in the base revision.

The final DEFs of this run, for a later comparison (``sha1sum``)::

    509fb21025b14263275a9049bb712ebf8daaef87  fie_slice
    badef4f8bf2f72f13a1dd4e0b9a59da80ab18359  fie_observer
    c1ebbd9c71272fdd68e59af3987c3caada0c1656  fie_top
    b6279ca5cc6bb86a808cd99a1503493d8413457e  fie_slice, drop
    520679e37a5066c9ad93e60461b3581695fc2662  fie_observer, drop
    5372337a6faa65a1ebbceaff18019aba2fcfc1ce  fie_top, drop

``make handoff`` and ``make drop-handoff`` then ran in the same clone (70 s
and 108 s, exit status 0) and wrote the ten files of every level of both
revisions. The views were not read back into a chip-level session.

Not checked
-----------

The release 1.0 run's databases were not kept, so this run's DEFs were not
compared with that run's by file. The record run above had found them equal,
and every figure of this run matches. The DRC deck ran on the same sampled
windows as before (36 of each partition, 126 of the top's 630), and ASAP7 has
no LVS deck or antenna rules.
