Hold repair on the top's global routes (a trial, not kept)
==========================================================

The top's global route ends a few gcell edges over the adjusted capacity (8 in
the base, 30 in the drop, ``scan-enable-slew.rst``), and ``top-cells.rst``
counts some 9,400 hold delay cells in the top. This record finds at which
stage those cells come in, tries a repair on the global routes that adds delay
only where an end misses the margin, and tries three floorplans judged at
global routing. None was kept: the top's flow and layouts are those of
release 1.1 again.

The trials were made on the top of commit d8d7de2, whose RTL and flow are
those of release 1.1: its rebuilt final DEFs have the sha1 sums that
``release-1.1.rst`` lists. Each trial laid out the top at 8 threads from a
copy of the top's flow scripts with one change, outside the repository, and
was judged at global routing; only the first was committed (c0b76c0, with
its setting in 3b20d86) and signed off, and both commits were reverted
afterwards. The analysis scripts (hold ends by kind, cut counts) were short
session scripts and are not committed.

Where the hold cells come in
----------------------------

The tree step repairs hold on the placement's estimates with 10 ps in hand
(``HOLD_SLACK_MARGIN``), and the hook on the global routes repairs it again
on the routes' estimates. Each delay cell is classed here by where its chain
starts and ends (base top):

.. list-table::
   :header-rows: 1

   * - Chain
     - Tree step
     - Global routes
   * - Input port to a top register
     - 3,348
     - 1,507
   * - Partition output to a top register
     - 233
     - 2,632
   * - Register or partition output to a scan input
     - 133
     - 70
   * - Gate or register output to a data pin or partition input
     - 39
     - 415
   * - All
     - 3,753
     - 4,624

Ahead of the repair on the global routes, 212 ends lay under the margin: at
the fast corner 137 partition outputs into top registers (worst 4.4 ps, an
``obs_fire_step`` run from slice 2), and in scan shift 64 paths between
registers, the worst from clk_reg into clk_emu (-19.4 ps, ``access_wdata[2]``
to ``held_wdata[2]``), and the reset synchronizers' first stages. The repair's
own table shows every end within 0.6 ps of the margin after 1,936 cells;
it then added 2,688 more while the worst slack stayed at 9.9 ps. That is the
repair's default: it keeps slack in hand at ends that already meet the
margin.

Trial: delay only where an end misses
-------------------------------------

With the router's option that keeps nothing in hand at ends that meet the
margin (``tools/fie_top_repair_settings.tcl`` in 3b20d86), the repair on the
global routes added 221 cells instead of 4,624:

.. list-table::
   :header-rows: 1

   * - Top
     - Placed cells
     - Hold cells behind inputs / scan / ``obs_`` registers / other
     - Global route, first / after repair
   * - Base, release 1.1
     - 30,419
     - 4,854 / 203 / 1,340 / 1,980
     - 5 / 8 edges
   * - Base, trial
     - 26,016
     - 3,354 / 136 / 274 / 210
     - 5 / 3 edges
   * - Drop, release 1.1
     - 30,824
     - 4,641 / 254 / 977 / 2,853
     - 32 / 30 edges
   * - Drop, trial
     - 26,414
     - 3,313 / 167 / 221 / 614
     - 32 / 31 edges

Both trial tops routed with 0 router violations, and both slew ECO stages
reported ``eco: 0 pins over the slew limit``. The base top's sign-off
(``signoff run signoff/fie_top.toml --record``, commit c0b76c0) failed on
hold::

    FAIL  slack        35 of 36 items passed, 52 s
            fail hold/shift/FF: -0.003692 ns (at least 0), u_register_port.access_addr[5]$_DFF_P_/QN
              to u_register_control.held_addr[5]$_DFF_P_/D; 1 of 14152 endpoints miss
    SIGNOFF FAIL fie_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, record

and its worst functional hold at the fast corner fell from +8.7 to +4.3 ps
(``u_slice0/obs_fire_step[29]`` into a top register). The failing end is a
clk_reg to clk_emu path of scan shift: it met the 10 ps margin on the global
routes, and extraction took 13.7 ps of it. The two clocks' trees share
no cell, so an error in the estimate of either tree falls on
such a path whole. The record file that the run wrote was not committed.

A flat margin instead does worse. With the same option and a margin of 18 ps
on the global routes, the repair added 6,392 cells, the global route ended 9
edges over, and sign-off's slack check (``--only slack,electrical``) read a
worst hold of +6.0 ps, against +8.7 ps with 4,624 cells in release 1.1. With
14 ps it added 814 cells and ended 4 edges over; that top was not signed off.

So the slack that the repair keeps in hand is what carries the top's hold
from the global routes' estimates to extraction, and the 10 ps margin does
not do it alone. The change was reverted (commits 98affb8 and ce8a471), and
both rebuilt tops' final DEFs have release 1.1's sha1 sums again. The
rebuilt base top then passed a whole sign-off run of its level (commit
6f40929, without --record), its figures within ``runs/signoff.csv``::

    SIGNOFF PASS fie_top: 31 passed; not applicable: frozen, antenna, rebuilt

Floorplans judged at global routing
-----------------------------------

The same option was kept for these trials, so their repair figures are not
those of a top that signs off. The columns, the channel above the observer
and the die:

.. list-table::
   :header-rows: 1

   * - West / east column, channel above the observer
     - Die
     - Base, first / after repair
     - Drop, first / after repair
   * - 10 / 10 / 10 um (release 1.1's outline)
     - 91.53 x 621.27 um
     - 5 / 3 edges
     - 32 / 31 edges
   * - 10.5 / 10.5 / 10 um
     - 92.56 x 621.27 um
     - 0 / 0
     - 3 / 8
   * - 10.5 / 10 / 12 um
     - 92.07 x 623.16 um
     - 2 / 2
     - 6 / 5
   * - 10.75 / 10 / 12 um
     - 92.29 x 623.16 um
     - 3 / 3
     - 1 / 1
   * - 11 / 10 / 11 um
     - 92.56 x 622.08 um
     - not run
     - 4 / 4

Every outline was within the top's goal of 57,600 um2. The edges that stay sit
at the same few places in most trials:

- Gcells of the west column at x 6.27 to 6.84 um, under a VDD strap of M7
  (0.544 um wide, with via stacks from the M2 rails through M3 to M6), where
  root buffers of the clock gates' trees stand. Four
  vertical tracks are left there, and the clock routes on M4 to M7 only.
- The west column where it meets the channel between slice 1 and slice 2
  (y 357 to 372 um), which holds segment control and the fault-list load. A
  cut of release 1.1's routed base top at y = 358 um crosses 320 vertical
  wires in the column: 126 of the register bus and register control, 69 of the load unit,
  59 of nets that repair buffered, 27 scan links, 19 hold chains and 15
  clock nets. In the drop of the first trial that column is full, and one
  net more runs along the die's west edge beside the load pins, where the
  pins leave 7 tracks a gcell: 19 of its 31 edges.
- The channel above the observer, where the 408 ``obs_`` runs turn from
  their lanes to the observer's north pins. In the base top of the first
  trial, 238 of them cross x = 60 um westward beside 99 other nets, against
  some 340 horizontal tracks (17 gcell rows of about 20). In release 1.1's
  base top the lanes' repeaters above the observer stand over x = 13.9 to
  90.0 um and their observer pins over 11.5 to 60.2 um: M7 over a slice holds
  a lane on one free track in three, so 159 of the 408 lanes lie in the east
  column.

None of these floorplans cleared both revisions, and each moves the outline
and every pin of the released block, so none was taken. The rule of routing
in detail only without overflow stays unkept at the top.

Not checked
-----------

The drop's trial top was not signed off, and neither were the tops of the
floorplan trials. Setup was not compared across the trials.
