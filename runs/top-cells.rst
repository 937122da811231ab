The top's placed cells by kind
==============================

The top was planned at 10,000 cells and synthesis gave 11,522, but the
routed top of commit 99ba79d held 31,706 placed cells. ``make top-cells``
(``scripts/top_cell_kinds.py``) sorts the final layout's cells by what they
do: a hold delay cell is classed by where its chain starts and ends, a
register by its name, and the rest by master. The counts below are from the
final layouts of the commits named, built at 8 threads. 104c957 has the
restitched scan chains and the ``obs_`` lanes, 5292b6e the taps below as well,
40ef53d the sweep of idle buffers and the scan enable's slew repair
(``scan-enable-slew.rst``), and d5c892e the one-cut stacks of the top's power
grid (``top-grid.rst``).

.. list-table::
   :header-rows: 1

   * - Kind
     - 99ba79d, base
     - 104c957, base
     - 5292b6e, base
     - 5292b6e, drop
     - 40ef53d, base
     - 40ef53d, drop
     - d5c892e, base
     - d5c892e, drop
   * - Registers, port and pipeline
     - 5,201
     - 5,201
     - 5,201
     - 5,201
     - 5,201
     - 5,201
     - 5,201
     - 5,201
   * - Registers, ``obs_`` channel
     - 544
     - 544
     - 544
     - 544
     - 544
     - 544
     - 544
     - 544
   * - ``obs_`` repeaters
     - 816
     - 1,224
     - 1,224
     - 1,224
     - 1,224
     - 1,224
     - 1,224
     - 1,224
   * - Hold cells behind input ports
     - about 5,900
     - 4,435
     - 4,600
     - 4,363
     - 4,854
     - 4,641
     - 4,177
     - 4,436
   * - Hold cells on scan links
     - about 3,200
     - 225
     - 250
     - 271
     - 203
     - 254
     - 267
     - 247
   * - Hold cells ahead of ``obs_`` channel registers
     - about 1,400
     - 1,173
     - 1,419
     - 1,499
     - 1,340
     - 977
     - 1,169
     - 1,247
   * - Other hold cells
     - about 4,300
     - 2,831
     - 3,974
     - 3,463
     - 1,980
     - 2,853
     - 3,429
     - 3,241
   * - Port buffers
     - about 2,200
     - 2,813
     - 2,814
     - 2,813
     - 2,814
     - 2,812
     - 2,814
     - 2,813
   * - Taps and row ends
     - 9,240
     - 9,114
     - 4,884
     - 4,884
     - 4,884
     - 4,884
     - 4,884
     - 4,884
   * - Clock tree and clock gates
     - about 260
     - 504
     - 528
     - 528
     - 468
     - 547
     - 538
     - 568
   * - Repair buffers
     - 1,143
     - 1,165
     - 1,249
     - 1,249
     - 1,215
     - 1,191
     - 1,325
     - 1,169
   * - Logic gates
     - about 5,000
     - 5,684
     - 5,694
     - 5,693
     - 5,692
     - 5,696
     - 5,685
     - 5,693
   * - Placed cells
     - 31,706
     - 34,913
     - 32,381
     - 31,732
     - 30,419
     - 30,824
     - 31,257
     - 31,267

The first column was counted by hand from the 99ba79d layout, before the
script sorted hold chains, so its hold and buffer rows are approximate.
The hold counts also move between builds whose placement differs: the
other hold cells went from 2,831 to 3,974 with the taps change alone, which
touched no path. Differences of that size between columns say little.

Scan links
----------

The top's chains were stitched by location after global placement, and the
clock tree then put neighbouring flops on different leaves. A link between
two leaves carries their skew and both branches' derates, and hold repair
padded some 3,200 of them. The chains are now stitched again by leaf right
after the tree (``flow/fie_top/scan_restitch.tcl``): each leaf's flops run
one after another and only 250 to 300 of the 5,703 links cross leaves.
Scan-link hold cells fell to 225.

``obs_`` repeaters
------------------

Each of the 408 ``obs_`` runs that cross a slice on the way to the observer now
has a lane of its own on M7 and a repeater in every channel below its
register, the one above the observer included, so that the router can't take
a stretch round a partition. That adds one repeater a run (816 to 1,224), and
it is what removed the slew miss that the ECO stage used to mend.

Hold cells behind the input ports
---------------------------------

These come from the port budgets. Every input has a minimum delay of 0 ns
against the mean clock arrival of the top's registers, and sign-off derates
cells and wires by 5% early and late. A register at the mean arrival must
therefore hold for the clock uncertainty (8 ps), its hold time and a tenth of
the tree's insertion delay, less the port buffer. At the fast corner, from
the base layout of 9f180d2::

     211.1   input external delay (mean arrival, early)
     222.5 v input714/Y (HB1xp67_ASAP7_75t_L)
     293.7 v g_lane[0].u_lane.slice_data[5]$_DFF_P_/D    after 4 hold cells
     246.0 ^ g_lane[0].u_lane.slice_data[5]$_DFF_P_/CLK (late)
     259.5   data required time
      34.2   slack (MET)

The lane registers sit behind the lane clock gates and are clocked 20 to 35
ps after the mean, so they need more. The repair meets the slow corner,
where the insertion delay and so the derate are about twice as large, which
is why this fast-corner path has 34 ps to spare. Neither the floorplan nor
the constraints can remove this: the minimum delay and the derates are the
specification's. A shorter tree, or lane registers clocked ahead of the
mean, would reduce it, and neither was tried.

Hold cells on the partitions' outputs
-------------------------------------

Most of the other hold cells (1,395 of 2,831 in the base) and those ahead of
the ``obs_`` channel registers sit between a partition output and a top register.
The same 5% derates apply to the whole of the top's tree and the partition's
own tree, while the partition's fast view gives the short clock-to-output of
its output registers. These are not removable by floorplan or constraints
either.

``route-hold.rst`` finds that 2,632 of them come in at the repair on the
global routes, which keeps slack in hand at ends that already meet the hold
margin. A repair without that slack in hand left 4,400 fewer cells in either
top, but the base top then failed hold at sign-off, so it was not kept.

Taps
----

The partitions cut the top's rows beside them into 4,230 segments of 8.4 to
12 um in the west and east columns, and the platform's tap script put a tap
at both ends of each segment (8,460 taps); the 182 full-width rows of the
channels and strips hold the rest. Within half the 25 um tap distance one
tap serves the whole segment, so each segment now keeps only its tap at the
die edge (``flow/fie_top/tapcell.tcl``, commit 5292b6e). A trial top with
this passed timing, electrical, routing and the DRC deck in a sign-off run of
those checks. The deck's markers in the columns, all in the 15 rules that
stock blocks also break, came out in the same rules and in about the same
numbers as in the base top of 104c957 on the same windows (M1.S.2 in the
west column 2,278 against 2,309, LIG.S.4-5 2,207 against 2,182), so the row
ends without a tap add no rule of their own.

Not done
--------

The top's estimate in the plan was not raised to the measured count, since
the estimate is the one the engine was planned with; the plan's levels table
gives both.
