Release 1.3
===========

Release 1.3 is commit d1354d9. It differs from release 1.2 (commit 20ebdf5)
in the testbench alone: three runs of the design's list carry a second test
after a fresh reset, ``model_basic`` then ``flip_octet``, ``model_campaign``
then ``late`` and ``reset_reg`` then ``load_select``, so that a release now
judges those three tests, which stood in the extra bench before
(``doc/testbench.rst``). The slice and top configurations have no extra bench
left, and the observer's keeps ``statistics`` and ``carry``. The RTL, the
constraints, the flow, the layouts of every level, the outline and the pins
are those of release 1.2.

Record
------

Before the release run, ``make signoff SIGNOFF_FLAGS=--record`` ran in the
working build folder at commit d1354d9. The make rebuilt no layout (the final
DEFs kept the checksums of release 1.2, below), every level of both revisions
gave SIGNOFF PASS, the own checks passed in both revisions, and
``runs/signoff.csv`` came out byte for byte as it was: the recorded figures
are layout, timing, power and the ``workload`` run's throughput, none of
which the change touches. The run took just under two hours::

    SIGNOFF PASS fie_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS fie_observer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS fie_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS fie_slice-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fie_observer-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fie_top-drop: 30 passed; not applicable: antenna, rebuilt, faults, record

Release run
-----------

A fresh clone of d1354d9, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

which built every level of both revisions to GDS, ran ``signoff`` with the
release bars at each level, and ran the project's own checks in each
revision. It took 6,528 s on 15 cores, the builds included, and ended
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

The final DEFs of this run (``sha1sum``) are those of release 1.2::

    509fb21025b14263275a9049bb712ebf8daaef87  fie_slice
    badef4f8bf2f72f13a1dd4e0b9a59da80ab18359  fie_observer
    253d27187f793573ce2d4c5b1e473e96af15b3e8  fie_top
    b6279ca5cc6bb86a808cd99a1503493d8413457e  fie_slice, drop
    520679e37a5066c9ad93e60461b3581695fc2662  fie_observer, drop
    2dd1a44728654b63ca9edf69b62b492ddd7e8cd6  fie_top, drop

Own checks
----------

The own checks passed in both revisions, with the figures of release 1.2::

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

The scan chains of the partitions shifted 849 (slice) and 788 (observer)
cycles in the base, 884 and 805 in the drop, and the four-state reset check
passed on RTL and netlists in both revisions.

Bench, coverage and mutants
---------------------------

A release judges the design's list alone. Against release 1.2, the folded
tests add these figures (all mutants and control mutants caught out of 30
and 20, lines and branches covered):

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, release 1.2
     - Mutants, release 1.3
     - Lines / branches, release 1.2
     - Lines / branches, release 1.3
   * - fie_slice
     - 28 / 18
     - 29 / 18
     - 100 / 100%
     - 100 / 100%
   * - fie_observer
     - 30 / 16
     - 30 / 16
     - 99.4 / 98.9%
     - 99.4 / 98.9%
   * - fie_top
     - 28 / 19
     - 28 / 19
     - 99.8 / 99.3%
     - 99.8 / 99.3%
   * - fie_slice, drop
     - 28 / 19
     - 29 / 19
     - 100 / 100%
     - 100 / 100%
   * - fie_observer, drop
     - 30 / 15
     - 30 / 15
     - 99.4 / 98.9%
     - 99.4 / 98.9%
   * - fie_top, drop
     - 28 / 19
     - 28 / 19
     - 99.8 / 99.3%
     - 99.8 / 99.3%

The slice gains one mutant in each revision; every other figure is that of
release 1.2, and no level gains a covered line or branch. Every level's
list carries the three tests, the observer's too; its survivors all lie in
the counters' carries, which only the extra bench's long runs reach.

The survivors of this run, each with its reason in ``doc/testbench.rst``:

- fie_slice: bit 14 of the step that ``start_fault`` loads into
  ``obs_fire_step`` of copy 3; ``reset_n`` stuck at 1 in the stage-3 valid of
  copy 0; ``load_valid`` stuck at 1 in the queue's commit. The drop's slice
  keeps the first two.
- fie_observer: four mutants of the 32-bit counters' carry into the upper
  half (the carry flag of histogram bin 0, the increment of bin 3's upper
  half, bit 14 of bin 13's upper half, the carry flag of bin 5), which need
  65,536 records or more of one bin. The drop adds bit 15 of the lower half
  of BURST_COUNT 3, which needs 32,768 records of one width.
- fie_top, both revisions: the observer's channel enable in the register
  control, lane 2's west enable under reset, and ``committed`` stuck at 0 in
  slice 1's queue-empty flag.

Sign-off's bench check, which builds the bench and runs the design's list,
and its gate-level check, which repeats the list from four starting states
on two netlists, took these times in this run:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench (s)
     - Gate-level (s)
   * - fie_slice
     - 403
     - 526
   * - fie_observer
     - 409
     - 450
   * - fie_top
     - 349
     - 506
   * - fie_slice, drop
     - 416
     - 603
   * - fie_observer, drop
     - 574
     - 561
   * - fie_top, drop
     - 540
     - 694

Each check shares the machine with the others of its sign-off run, so
these times move from run to run by tens of seconds.

Not checked
-----------

The DRC deck ran on the same sampled windows as before (36 of each
partition, 126 of the top's 630), and ASAP7 has no LVS deck or antenna
rules. The hand-off views were not written in this clone. The drop's top
still ends its global route one gcell edge over the adjusted capacity
(``top-grid.rst``).
