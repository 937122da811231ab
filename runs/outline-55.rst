Closure in the 55% outline
==========================

The slice outline was first sized from the base revision's expected 50%,
but the target is the final netlist's utilization: 55% of the core less the
SRAMs in every partition, and the final netlist is the drop's. The drop's
slice landed at 52.7% (``drop-1``), so each of the four slices was about 4%
larger than it had to be. The slice core is now 69.39 x 110.70 um (1,285
sites by 410 rows, commit 20cfa94), with the SRAM column, pin plan and 1.6:1
shape kept, which puts the drop's routed slice at 55.2% and the base at
52.1%. The drop adds 5.8% of slice cell area, not the 8% to 10% that the
first cut assumed, which is why the base lands lower than planned. The
observer was on target and is unchanged. The top shrank with the slices to
91.53 x 621.27 um (56,865 um2, goal at most 57,600).

The targets script (``make targets``) now holds each partition of the final
netlist to 55% within half a point, and its test cases fail at both ends
(``make test-targets``).

Fixes at the cause
------------------

**obs_ runs on M7.** In the old top the router took two 124 um ``obs_``
stretches through the west column on M2 to M4 instead of straight down on
M7, and the slew ECO had to mend them. Each of the 408 runs that cross a
slice now has an M7 lane of its own, spread over the free M7 tracks above
the partitions and the tracks of the east column, with a repeater on its
lane in every channel below its register (``flow/fie_top/channel_registers.tcl``).
The strips between die and core are closed to vertical routing, and a check
after global routing fails the step if any run goes round a partition::

    channel registers: 544 ``obs_`` registers moved below their slices (0 not read by the observer), 1224 repeaters on 408 lanes of 426, 1632 nets held
    ``obs_`` runs over the partitions: 816, 212 of them on lanes in the east column, 3 moved to other M7 tracks, 0 round a partition
    eco: 0 pins over the slew limit:

Every ``make`` of a level used to rewrite the partitions' views and so lay
the top out again from placement. Since commit e4b2670 the top copies a view
only where its content differs, and every stage that reads committed files
depends on checksums of them rather than their dates.

The ECO stage stays as the last stage of both revisions. In the tops of
5acaced it reported nothing to mend while sign-off found six pins over the
slew limit in the drop's top (below), because the scan enable's nets were
hidden from the flow's slew checks by case analysis. That is fixed at commit
20f3537 (``scan-enable-slew.rst``).

**Scan links.** The top's chains are stitched again by clock-tree leaf right
after the tree, which took the scan-link hold cells from about 3,200 to 250.

**Taps.** Each row segment beside the partitions keeps one tap, at the die
edge, instead of one at each end (4,230 taps fewer).

The top's cells by kind, and the causes that were not removable, are in
``top-cells.rst``.

**Global routing.** The top's global route used to end 1,501 gcell edges
over the adjusted capacity. With the ``obs_`` lanes and M4 to M7 keeping more of
their tracks (``flow/fie_top/fastroute.tcl``), the base top of 983df1a ended
at 8 edges after the first route and 10 after the last repair, and the
drop's top of 5acaced at 32 and 40, each by one track or two and each with
free tracks that detailed routing then filled (0 router violations). The
rule of routing in detail only without overflow is therefore not yet kept at
the top.

**Idle buffers.** Flat timing of the first top in this outline failed on 28
slew buffers that drove nothing: the placement-stage repair had put them on
scan links that the restitch replaced. The restitch now sweeps every net left
without a load (57 nets with their buffers, commit 5acaced)::

    flat timing: 28 drivers have no parasitics
    scan restitch: 57 nets without a load swept

Whole sign-off
--------------

Every base level was run whole with ``make signoff SIGNOFF_FLAGS=--record`` at
commit 983df1a, which renewed their rows of ``runs/signoff.csv``::

    SIGNOFF PASS fie_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS fie_observer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS fie_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The own checks of that run passed scan shift through all 8 chains of every
level, the four-state reset check on RTL and netlists, and the targets::

    ok    fie_slice utilization                  52.1%   at most 55.0% in the base revision (3271 um2 over 6277 um2)
    ok    fie_observer utilization               53.5%   at most 55.0% in the base revision (2967 um2 over 5550 um2)
    ok    channel u_slice3 / u_observer        9.97 um   at most 12.0 um, no overlap
    targets: all met

Flat timing then failed on the idle buffers above, and the run stopped before
the drop. The top of commit 5acaced, rebuilt with the sweep, passed the
timing and electrical checks of a sign-off run of those checks alone, and
its whole run and record are still to be repeated; the base top's row in
``runs/signoff.csv`` is that of 983df1a. Flat timing of the 5acaced layouts
(``make flat-timing``) met both corners::

    flat timing slow setup WNS    120.6 ps  TNS        0.0 ps
    flat timing slow hold  WNS     23.3 ps  TNS        0.0 ps
    flat timing fast setup WNS    259.7 ps  TNS        0.0 ps
    flat timing fast hold  WNS      9.0 ps  TNS        0.0 ps

The drop's levels were then run whole with ``make drop-signoff
SIGNOFF_FLAGS=--record`` at commit 5acaced, against the base layouts of that
commit. Its partitions' figures came out equal to those already in
``runs/signoff.csv``, and each ``frozen`` check found the ports, pins, pin
order and outline unchanged against the base::

    SIGNOFF PASS fie_slice-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fie_observer-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       4 of 4 items passed

The drop's top failed its whole run on slew alone, every other check
passing, frozen included::

    SIGNOFF FAIL fie_top-drop (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record
    fail slew/func/SS: 6 pins over; worst rebuffer2927/A 0.3876 ns (at most 0.32), u_register_control.u_capture_gate.u_icg/SE 0.3837 ns (at most 0.32)

The ECO stage of the same top had reported ``eco: 0 pins over the slew
limit``, so its own extraction and slew report do not see what sign-off
sees on these nets, a repair buffer and a clock gate's scan enable in the
register control. Finding why, and making the ECO stage measure as sign-off
does, is open; the drop's own checks did not run, because ``make`` stopped
at this failure. ``runs/signoff.csv`` holds the figures that this failed run
wrote for ``fie_top-drop``.

The release run of commit d4a0b5a (``release-1.0.rst``), from a clean clone,
closed what these runs left open: the tops rebuilt with the scan enable's
slew fix (``scan-enable-slew.rst``), every level of both revisions with
SIGNOFF PASS at the release bars, the drop's own checks and flat timing, and
``make signoff`` from a clean clone in this outline.

The mutant checks of these runs count the extra bench (``doc/testbench.rst``):
fie_slice 29 of 30 and 18 of 20 in control logic, fie_observer 30 of 30 and
19 of 20, fie_top 28 of 30 and 19 of 20. The survivors are the ones that
``doc/testbench.rst`` shows no output can change, and bit 14 of a counter's
upper half, which needs 2^30 records.

Before and after
----------------

Before is the old outline (``signoff-1``, ``signoff-top``, ``drop-1``), after
the whole runs above. Setup is at the slow corner, hold at the fast corner,
overflow the global route's edges over the adjusted capacity after the last
repair. Partition cells are placed cells without taps and SRAMs, the top's
all placed cells but fill and decap.

.. list-table::
   :header-rows: 1

   * - Level, revision
     - Die (um)
     - Utilization
     - Setup
     - Hold
     - Overflow
     - Wire (um)
     - Cells
   * - fie_slice base, before
     - 72.90 x 115.02
     - 49.8%
     - +232.3 ps
     - +9.3 ps
     - 0
     - 118,353
     - 18,541
   * - fie_slice base, after
     - 71.55 x 112.86
     - 52.1%
     - +222.3 ps
     - +8.8 ps
     - 0
     - 118,405
     - 18,420
   * - fie_slice drop, before
     - 72.90 x 115.02
     - 52.7%
     - +233.6 ps
     - +9.6 ps
     - 0
     - 122,275
     - 19,455
   * - fie_slice drop, after
     - 71.55 x 112.86
     - 55.2%
     - +256.0 ps
     - +9.9 ps
     - 0
     - 121,929
     - 19,398
   * - fie_observer base, before and after
     - 68.04 x 107.73
     - 53.5%
     - +316.6 ps
     - +9.7 ps
     - 0
     - 81,705
     - 17,734
   * - fie_observer drop, before
     - 68.04 x 107.73
     - 54.6%
     - +312.4 ps
     - +7.7 ps
     - 0
     - 83,467
     - 18,020
   * - fie_observer drop, after
     - 68.04 x 107.73
     - 54.6%
     - +312.4 ps
     - +7.7 ps
     - 0
     - 83,467
     - 18,020
   * - fie_top base, before
     - 92.88 x 629.91
     - n/a
     - +114.1 ps
     - +8.5 ps
     - 1,322
     - 356,798
     - 31,706
   * - fie_top base, after (983df1a)
     - 91.53 x 621.27
     - n/a
     - +106.3 ps
     - +6.0 ps
     - 10
     - 341,817
     - 32,381
   * - fie_top drop, before
     - 92.88 x 629.91
     - n/a
     - +115.9 ps
     - +4.4 ps
     - 1,882
     - 356,584
     - 31,633
   * - fie_top drop, after (5acaced, failed on slew)
     - 91.53 x 621.27
     - n/a
     - +78.3 ps
     - +10.3 ps
     - 40
     - 338,958
     - 31,575
   * - fie_top base, release 1.0 (d4a0b5a)
     - 91.53 x 621.27
     - n/a
     - +117.6 ps
     - +8.7 ps
     - 8
     - 338,711
     - 30,419
   * - fie_top drop, release 1.0 (d4a0b5a)
     - 91.53 x 621.27
     - n/a
     - +47.8 ps
     - +8.9 ps
     - 30
     - 338,899
     - 30,824

The top of 983df1a lost 8 ps of setup and 2.5 ps of hold, and its port
registers spread to 46.4 ps from the mean arrival (13.9 ps before) against
the 50 ps limit. In the release the base top's port registers lie within
16.6 ps and the drop's within 21.7 ps. The drop top's setup fell from +78.3 to
+47.8 ps once the scan enable's slew repair changed its layout, on a path from the result_ready
port into a clock gate (``release-1.0.rst``). The slice's static IR drop rose from
0.27% to 0.55% in the smaller outline, within the 1% limit, and the top's to
1.18% against 2%.

Not checked
-----------

The DRC deck ran on a sample of windows at each level (126 of the top's 630),
and markers in the 15 rules that stock ASAP7 blocks also break were not
judged. ASAP7 has no LVS deck or antenna rules. The extra bench counts in the
mutant and coverage checks of these runs but not at a release. ``make
signoff`` from a clean clone in this outline is the release run.
