Top power grid: one-cut stacks to the M7 straps
===============================================

The top's global route had ended a few gcell edges over the adjusted capacity
since the first whole top (8 in the base, 30 in the drop in releases 1.0 and
1.1), each by one track and with free tracks. Four attempts on the hold
repair and on the floorplan had not cleared it (``scan-enable-slew.rst``,
``route-hold.rst``). This record finds a cause in the top's power grid, fixes
it, and signs off both tops with the fix.

Cause
-----

The top's grid joins the M2 rails of its rows to the M7 straps (0.544 um
wide, VDD and VSS every 5.4 um) by a stack of vias at every rail under every
strap. The stacks were as wide as the strap: 7 cuts of V2, V3 and V4 across
0.5 um, with M3 and M5 landings as wide (read from the routed base top of
release 1.1 at x 6.2 to 7.2 um)::

    VDD M7 6.168-6.712 0.783-620.757
    VDD via VIA23_1_7_78_78 params=1x1 6.192-6.688 350.176-350.204
    VDD via VIA34_1_7_78_78 params=1x1 6.186-6.694 350.173-350.207
    VDD M5 6.194-6.686 350.163-350.217

A stack stands every 0.54 um along each strap, so a vertical M3 or M5 track
under a strap is closed in every gcell it passes. Each strap therefore took
some 14 M3 and 10 M5 tracks, and the west column, 9.4 um of rows beside the
partitions, has four straps: 56 of its 261 M3 tracks and 40 of its 196 M5
tracks, about a fifth. The columns carry the top's vertical traffic, and most
edges over capacity lay in gcells that a strap crosses: in release 1.1's
global routes, 7 of the base top's 8 edges and 27 of the drop's 29 (one of
them two tracks over), 17 of those in the gcells at x 0.57 to 1.14 um beside
the load pins, which the VDD strap at 0.768 to 1.312 um crosses.

Fix
---

The stack from the rails to the straps is one cut wide
(``add_pdn_connect -max_columns 1`` in ``flow/fie_top/pdn.tcl``, commit
bdc7fca). Every via of the stack is then a single cut, and its M3 landing is
0.018 um wide. The partitions' grids are unchanged. Each variant below laid
out the top from floorplan to detailed routing, from a copy of the top's flow
with the one change, outside the repository, on the synthesis results and
partition views of release 1.1 (one-cut rows at 6 threads, the others at 7);
the first two rows are the tops of release 1.1, at 8.

.. list-table::
   :header-rows: 1

   * - Stack from the rails to M7
     - Top
     - Routing resources
     - First route
     - After repair
     - Wire (um)
   * - 7 cuts (release 1.1)
     - base
     - 3,083,018
     - 5
     - 8
     - 380,758
   * - 7 cuts (release 1.1)
     - drop
     - 3,083,089
     - 32
     - 30
     - 381,333
   * - 2 cuts
     - base
     - 3,282,153
     - 1
     - 4
     - 373,787
   * - 2 cuts
     - drop
     - 3,282,223
     - 2
     - 3
     - 375,915
   * - 1 cut
     - base
     - 3,309,959
     - 0
     - 0
     - 377,531
   * - 1 cut
     - drop
     - 3,310,242
     - 0
     - 1
     - 376,718
   * - 1 cut, M4 and M6 landings on the routing tracks
     - drop
     - 3,330,236
     - 1
     - 1
     - 373,063
   * - 1 cut, M4 and M6 landings of minimum width
     - drop
     - 3,310,242
     - 0
     - 1
     - 376,718

Columns: edges over the adjusted capacity at the first global route and after
the repair hook, and the global route's wire length. The landing variants
were not kept: the first moved the last edge to the west column, and the
second changed nothing.

The tops that the flow of commit d5c892e built at its 8 threads reproduce the
one-cut rows (the same wire length and the same edges).

What stays
----------

One edge in the drop's top, horizontal, at x 59.85 to 60.42 um and y 118.56
um in the channel above the observer (capacity 20, usage 21). The observer's
north pins for the ``obs_`` runs of slices 0 to 2 lie west of x 60.2 um, and
240 of their 408 lanes come down east of it, so those runs turn west in this
channel: the drop's global routes take 222 of them across x = 60.42 um.
Slice 3's ``obs_`` registers stand in the same channel under their slice
pins, and 86 of their runs cross the same line eastward to observer pins east
of it, with about 20 other nets (scan, clock, resets). Counted from the
global routes' guides, every gcell row of the channel at that line carries
about 20 horizontal runs against a capacity of about 20, so the channel is
full there over its whole height. The crossing is set by the partitions' pin
plans and by the M7 tracks that the lanes can take over the slices; the base
top ends with no edge over.

The last route of the repair hook is incremental: it moves the changed nets
and those beside an edge over, in three passes. A whole route of every net
in its place, with the first route's iterations, was tried on both tops of
commit 7fb68e1 at the flow's 8 threads (the hook's ``global_route
-end_incremental`` followed by ``global_route`` with the flow's arguments).
The base top ended with no edge over, and the drop's with one, on M6 at the
same line (x 59.85 to 60.42 um, y 119.13 um, capacity 15, usage 16), after
the router had stalled at one edge for four iterations. The whole route gave
383,676 um of wire in the drop's top against 376,718 um for the first route
before the repair. The same whole route from the saved database at 4 threads
had ended with none, so it only moves the edge about within the full
channel, and it was not kept.

Sign-off
--------

Both tops of commit d5c892e were signed off at their level with
``--record`` (``signoff run signoff/fie_top.toml --record`` and the same for
``fie_top_drop.toml``), on the partitions of release 1.1::

    SIGNOFF PASS fie_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS fie_top-drop: 30 passed; not applicable: antenna, rebuilt, faults, record

The drop top's first run failed its ``levels`` check: the drop's make had
streamed the drop partitions' GDS again, with new time stamps only, after
their own runs, so no run of their own had judged those files, and the top's
power then counted the partitions at what their Liberty views state
(9.02 mW for the whole block). The drop partitions were signed off again on
the files as built (``--record``, figures unchanged), and the top after them
passed. Since commit 2b15a78 the final GDS is kept when the flow's new one
differs only in its time stamps (``scripts/final_gds.py``, with tests that see
it keep, copy and refuse a truncated stream), so a make no longer changes a
judged file.

Before and after, from sign-off's reports (release 1.1 from
``release-1.1.rst`` and the integration notes of that release), the global
router's log and ``make top-cells``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.1
     - Base, d5c892e
     - Drop, release 1.1
     - Drop, d5c892e
   * - Global route, edges over after repair
     - 8
     - 0
     - 30
     - 1
   * - Setup slack, func, slow (ps)
     - +117.6
     - +114.9
     - +47.8
     - +100.2
   * - Hold slack, fast (ps)
     - +8.7
     - +9.2
     - +8.9
     - +6.5
   * - Port registers from the mean arrival, clk_emu, slow (ps)
     - 16.6
     - 23.0
     - 16.2
     - 14.0
   * - Clock slew at registers, typical (ps)
     - 31.1
     - 25.6
     - 24.0
     - 22.4
   * - Static drop, VDD (%)
     - 1.18
     - 1.18
     - 1.18
     - 1.18
   * - Power (mW, whole block)
     - 101.95
     - 102.12
     - 102.34
     - 102.54
   * - Cell area of the top (um2)
     - 3,638.8
     - 3,711.6
     - 3,665.9
     - 3,728.6
   * - Routed wire of the top (um)
     - 338,711
     - 337,858
     - 338,899
     - 336,552
   * - Placed cells (sign-off, taps left out)
     - 25,535
     - 26,373
     - 25,940
     - 26,383
   * - Placed cells with taps (``make top-cells``)
     - 30,419
     - 31,257
     - 30,824
     - 31,267
   * - DRC markers in stock rules, not judged (126 windows)
     - 234,442
     - 130,083
     - 235,231
     - 131,335

The die (91.53 x 621.27 um), the pins and the partitions are unchanged. The
worst hold end of the drop's top is now an input port (``reg_addr[6]`` into
``u_register_port.access_addr[6]``, +6.5 ps at the fast corner); the hold
repair keeps 10 ps in hand on the global routes' estimates, and extraction
took the rest. The top gained some 840 hold cells in either revision
(``top-cells.rst``); the hold repair's counts move by that much between
builds whose placement differs. In the base top's sampled windows, the
stock rules' markers fell in the via rules V2.M3.AUX.2, V4.M5.AUX.2 and
V6.M7.AUX.2 (119,383 to 21,949, counted from sign-off's
``drc/violations.txt`` of both runs) and in M5.W.2 (6,069 to none), which the
grid's wide via arrays had set off; the other rules' counts moved little.

Not checked
-----------

The trial layouts were judged at global routing and detailed routing only;
only the one-cut tops were signed off. The flat timing, scan and target
checks of the new tops are in the release run (``release-1.2.rst``).
