Partitions, hold buffers and final utilization
==============================================

Both partitions were on their utilization figures after placement (50.0% and
53.5%), but the routed netlists came out at 55.6% in the slice and 64.0% in
the observer. Utilization here is standard-cell area with the taps and
without fill, over the core less the SRAMs. Sign-off's cell area leaves the
taps out and reads half a point lower (55.1% and 63.5%). Almost all of the
growth was hold buffers: 3,515 in the slice and 5,891 in the observer, with
the repair aiming at 10 ps of hold slack at the fast corner. With the final
RTL drop the slice would have landed near 60%, over the 55% that the
requirements allow.

Where the buffers went
----------------------

Each hold buffer of the final database was put to the worst hold path that
runs through it, and counted by that path's start and end. A second pass took
all hold buffers out and timed the bare paths at the fast corner, to see what
each class is short of.

.. list-table:: Hold buffers (endpoints) by class, final netlist
   :header-rows: 1

   * - Class
     - fie_slice before
     - fie_slice after
     - fie_observer before
     - fie_observer after
   * - Input port to register
     - 941 (373)
     - 611 (339)
     - 3,518 (1,123)
     - 1,811 (1,121)
   * - Scan link, register to SI
     - 1,802 (1,754)
     - 165 (148)
     - 1,681 (1,608)
     - 85 (83)
   * - scan_in to the first SI
     - 29 (8)
     - 19 (8)
     - 32 (8)
     - 24 (8)
   * - Register to SRAM input
     - 296 (115)
     - 0
     - 344 (87)
     - 10 (10)
   * - Register to register
     - 447 (439)
     - 507 (479)
     - 316 (316)
     - 119 (119)
   * - Total
     - 3,515
     - 1,302
     - 5,891
     - 2,049

Input ports. Every input had ``-min 0`` against the mean clock arrival of the
partition's registers, as if the top's launching register had no clock to
output at all. The bare paths were short of the margin by 17 ps on average in
the slice, so each input took two to three buffers:

.. code-block:: text

            0.00  108.92 v input external delay
   5.09    10.21  120.47 v input277/Y (BUFx2_ASAP7_75t_L)
   15.02    2.74  126.90 ^ g_copy[0].u_copy.stage2_data[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            8.00  134.90   clock uncertainty
            5.79  140.69   library hold time
                  -20.16   slack (VIOLATED)

Scan links. The chains were stitched by location after global placement,
before there was a tree, so 2,341 of the slice's 5,183 flop-to-flop links
joined flops on two different leaves, often behind two different clock gates.
Such a link carries the skew between the branches and the derates of both.
Links within one leaf came out at 18 ps of slack on average and never under
10 ps:

.. code-block:: text

   same leaf: 2842 links, mean slack 18.0, under 10 ps: 0
   other leaf: 2341 links, mean slack 7.5, under 10 ps: 1664

SRAM inputs. fakeram_256x64 asks for 50 ps of hold, and its clock pin was
hung on the tree beside the registers around it, so its inputs fell about
22 ps short of the margin. Placement added a further 131 (slice) and 169
(observer) hold buffers against an ideal clock, nearly all on the SRAMs'
write data, and these stayed in the layout.

Register to register. These paths met hold but came within the 10 ps margin
(3 ps short on average), one buffer each.

Changes
-------

1. Least input delay of 20 ps, in both modes, on every input of both
   partitions. Each input is launched by an LVT scan flop in the top or at
   the end of another partition's chain. Its clock to QN at the fast corner
   is at least 26.8 ps at the least load and clock slew of the Liberty tables
   (SDFHx1, QN falling), 25.5 ps after the 5% early derate, and its wire only
   adds. That leaves 5 ps for the launching register being clocked ahead of
   the partition's mean. The derivation is written in each partition's
   constraints, and the port budgets of the sign-off configuration now read
   ``input_ns = [0.02, ...]``. The maximum delays are unchanged.
2. The scan chains are stitched again once the tree is built, in the clock
   tree hook. Flops are grouped by leaf, leaves are cut into 8 columns west to
   east as before, and in each column the leaves run north to south, each
   from the flop nearest to where the chain left the last one. The chains
   stay balanced (649 or 648 flops in the slice, 588 or 587 in the observer),
   a synchronizer's two stages stay next to each other, and no chain ends on
   a first stage, which the floorplan check confirms on the placed and the
   final layout. Cross-leaf links fell from 2,341 to 217 in the slice and
   182 in the observer. The chain list for the shift test is written again
   from the new order.
3. Each SRAM's clock buffer hangs three tree levels above its nearest leaf,
   which clocks it about 40 ps ahead of the registers' mean at the fast
   corner and 70 ps at the slow one. The paths into the SRAMs keep 410 ps of
   setup at the slow corner, and their read data gains the time (the slice's
   worst setup path, from the queue SRAM into the prefetch adder, went from
   159 to 232 ps). The hold buffers that placement put in against an ideal
   clock are taken out before the repair after the tree.
4. The hold margin stays at 10 ps, because flat timing at the top reads
   partitions 4 to 6 ps worse than they read alone and routing takes about
   2 ps more. Sign-off reads 9.3 ps and 9.7 ps of hold slack at the fast
   corner, which leaves about 3 ps once flat timing has taken its share.

A tree with ``-max_skew 10`` instead of 20 was tried and dropped, because it
took a third more tree buffers (306 to 408 in the slice) and saved no cell
area.

Outlines
--------

With the changes the routed netlists still grew 2.7 points (slice) and 4.3
points (observer) over their placed figures, from the clock tree and the
remaining hold buffers, so no outline sized for the placed netlist can land
on the base figures. Both outlines were grown, keeping 1.6:1, until the
final netlist did:

.. list-table::
   :header-rows: 1

   * - Partition
     - Core before, um
     - Core after, um
     - Die after, um
     - Growth
   * - fie_slice
     - 68.958 x 110.43
     - 70.74 x 112.86 (1,310 sites, 418 rows)
     - 72.90 x 115.02
     - +1.782 x +2.43 um, die +4.7%
   * - fie_observer
     - 63.936 x 102.33
     - 65.88 x 105.57 (1,220 sites, 391 rows)
     - 68.04 x 107.73
     - +1.944 x +3.24 um, die +6.1%

Every pin moves with the outline, since the pin plan spreads each group over
the edges of the core. The stack of four slices and the observer grows by
12.96 um north to south, and the widest partition by 1.78 um. The top's
floorplan takes its die from the partitions' abstracts, so it follows once
it reads the new views.

The floorplan check now holds the final layout to the base figures (50.0%
and 53.5%, 2.5 points either way) and the placed layout to the same figures
less the growth measured here (47.3% and 49.2%).

Results
-------

Both levels were rebuilt from synthesis to GDS and views with 4 threads
(``make views-fie_slice``, ``make views-fie_observer``, about two minutes
each), the placed and final netlists were proved equal to the RTL (four
runs, all equivalent), and sign-off ran its slack, electrical, clocks,
placement, routing and structure checks on each (all passed). Sign-off times
the layouts with extracted parasitics and 5% derates. Paths through the
SRAMs rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - fie_slice before
     - fie_slice after
     - fie_observer before
     - fie_observer after
   * - Hold buffers at placement, tree, global route
     - 131, 2,901, 483
     - 129 (taken out), 811, 491
     - 169, 5,108, 614
     - 160 (taken out), 1,802, 247
   * - Utilization, placed
     - 50.0%
     - 47.2%
     - 53.5%
     - 49.2%
   * - Utilization, final
     - 55.6%
     - 49.8%
     - 64.0%
     - 53.5%
   * - Utilization, final with the drop (slice 8%, observer 2.8%)
     - about 60%
     - about 53.8%
     - about 66%
     - about 55.0%
   * - Setup slack func SS / TT / FF, ps
     - 159.3 / 315.1 / 397.4
     - 232.3 / 370.7 / 422.7
     - 312.4 / 404.4 / 431.5
     - 316.6 / 422.6 / 445.4
   * - Hold slack func SS / TT / FF, ps
     - 23.6 / 13.9 / 7.7
     - 19.8 / 14.9 / 9.3
     - 24.7 / 13.9 / 8.7
     - 13.1 / 10.0 / 9.7
   * - Setup slack shift SS, ns
     - 5.578
     - 5.639
     - 5.799
     - 5.830
   * - Clock skew, port skew, ps
     - 14.9, 7.8
     - 19.6, 11.3
     - 9.4, 4.1
     - 16.1, 8.5

Hold slack in the shift mode equals that of the functional mode at every
corner, since hold does not depend on the period and the same checks apply.

Open
----

The inputs are now the largest class: 611 buffers in the slice and 1,811 in
the observer, about 1.5 an input. They come from the partition's own clock
spread against its mean, where the early reference register and a late
capture register stand 25 to 30 ps apart with derates, and not from the
top's launch. A larger least input delay than 20 ps would rest on the top's
wire, which nothing bounds from below.

The top must now deliver every partition input at least 20 ps after the
partition's mean clock arrival at the fast corner, in both modes. Its hold
repair sees that through the partitions' timing views, and flat timing
checks it. Neither the top against the new views nor flat timing was run
here. The observer at 53.5% reaches 55.0% with the 2.8% that the drop adds
to it by the requirements' estimates (18,000 to 18,500 cells), which leaves
no room.

Sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks were run on
the final layouts as well, and passed. Not run here: the rest of sign-off
(bench, DRC, LVS, IR drop and others), the scan shift simulation on the
restitched chains, and flat timing.
