Rorqual-FIE integration
=======================

Rorqual-FIE is placed on the chip as one hard block, ``fie_top``, of
87.48 x 586.17 um in ASAP7, with clk_emu at 1.0 GHz. Inside it, four copies of
the slice partition ``fie_slice`` (``u_slice0`` to ``u_slice3``) and one
observer ``fie_observer`` (``u_observer``) are stacked north to south, and
each partition holds two 256x64 SRAMs. The segment lanes of a slice enter on
the west edge and leave on the east edge at that slice's latitude. The strobes
enter and the results leave beside the observer at the south end. The register
port is on the north edge and scan on the south edge. Behaviour at the ports
is specified in ``doc/interface.rst`` and the implementation is described in
``doc/plan.rst``.

The block comes in two revisions. The base revision is the frozen RTL. The
final RTL drop adds burst flips, and is built from ``eco/drop/*.patch`` with
the same scripts, outline and pins. Sign-off holds the drop's ports, pins, pin
order and outline equal to those of the base layout, so one chip floorplan
serves either revision. Every measured figure below comes from the record
run at commit b000ab7, which lays out and signs off every level of both
revisions. The slice's own sign-off ran at commit d14a98c, whose slice layout
is the same.

Views
-----

``make handoff`` writes the views of every level of the base revision into
``build/handoff/LEVEL``, and ``make drop-handoff`` writes those of the final
RTL drop into ``build/drop/src/build/handoff/LEVEL``, for LEVEL ``fie_slice``,
``fie_observer`` and ``fie_top``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``LEVEL.gds``
     - Final layout. The top's has the partitions' layouts merged in.
   * - ``LEVEL.lef``
     - Abstract with the outline, the signal and supply pins, and an
       obstruction over the whole outline on every layer that the level
       uses.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model at the slow (SS, 0.63 V, 100 C), typical and fast
       corners. Each is written in a session of its own from the final layout
       and its parasitics, with constraints that leave out the input drivers,
       so that no arc carries a driver's delay. The top's model reaches the
       partitions through their own views.
   * - ``LEVEL.v``
     - Final netlist. The top's instantiates the five partitions as blocks,
       and each partition's netlist instantiates its two SRAMs.
   * - ``LEVEL.spef``
     - Parasitics of the final layout. ASAP7 has one set of extraction
       rules, so the one file serves every corner.
   * - ``LEVEL.sdc``
     - The layout flow's final constraints, in func mode, with every port
       budget tied to the clock pin of a named reference register.
   * - ``LEVEL_modes.sdc``
     - The project's constraints (``constraints/LEVEL.sdc``) for both modes.
       ``FIE_MODE``, as a Tcl global or an environment variable, selects
       func (the default) or shift.
   * - ``LEVEL_scan_chains.txt``
     - Every chain in shift order, with a mark on each flop whose QN carries
       the complement of the bit that entered its segment.

The chip needs only the top's views. The partitions' netlists and parasitics
are for flat timing, which links the top's netlist over the partitions' and
reads each partition's SPEF at each of its instances
(``flow/fie_top/flat_timing.tcl``). In both revisions the top's views are
written from the top as the slew ECO stage leaves it, which is its last
stage.

``LEVEL_modes.sdc`` sources the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``, so a session that reads it needs that file. With the Tcl
global ``clock_tree_built`` set to 1, the procedure ties each port budget to
the register clock pin nearest the level's mean clock arrival at every
corner. Without it the budgets count from the ideal clock.

SRAM views
~~~~~~~~~~

The SRAMs are the kit's ``fakeram_256x64``, whose only Liberty view is at
the typical corner. The slow and fast timing of every path into or out of an
SRAM uses that view, derated by 10% instead of the usual 5%, and is an
estimate. Power and IR drop take each SRAM at 3 mW (``macro_mw`` in
``signoff/fie_slice.limits.toml`` and ``signoff/fie_observer.limits.toml``),
so they are estimates at every level. The partitions' timing views hold no
SRAM path, because every partition input meets a register before any logic
and every output comes from a register. The top's slack and clock figures
therefore do not rest on the SRAM view. The partitions' slack can, and so can
flat timing and the power and IR-drop figures of every level.

The kit has no layout for the memory either. Each GDS holds it as an empty
cell named ``fakeram_256x64``, which the chip's GDS merge must fill with the
memory's layout.

Outline and floorplan
---------------------

The die is the partition stack with the top's own areas round it. The
partitions stand unrotated with their west edges aligned, on the top's site
and track grid so that every partition pin meets a track, with a halo of
1 um. Corners are from the lower-left corner of the die.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Lower-left corner in fie_top (um)
   * - fie_top
     - 87.48 x 586.17 (51,278 um2)
     - 86.40 x 585.09, margin 0.54
     - n/a
   * - fie_slice, u_slice0
     - 65.72 x 103.68
     - 63.56 x 101.52, margin 1.08
     - 9.936, 467.520
   * - fie_slice, u_slice1
     - 65.72 x 103.68
     - 63.56 x 101.52, margin 1.08
     - 9.936, 353.856
   * - fie_slice, u_slice2
     - 65.72 x 103.68
     - 63.56 x 101.52, margin 1.08
     - 9.936, 240.192
   * - fie_slice, u_slice3
     - 65.72 x 103.68
     - 63.56 x 101.52, margin 1.08
     - 9.936, 126.528
   * - fie_observer, u_observer
     - 67.50 x 107.73
     - 65.88 x 106.11, margin 0.81
     - 9.936, 6.912

The top's own cells fill the areas round the stack:

.. list-table::
   :header-rows: 1

   * - Area
     - Size
     - Holds
   * - West column
     - 10 um
     - Input port registers, the stage-1 copies of each slice, the step
       counter, and the ``rb_`` channel registers beside their partitions'
       ``rb_`` pins
   * - East column
     - 10 um beside the observer and 11.8 um beside the narrower slices
     - Output port registers, the result path
   * - North strip
     - 15 um
     - Register port, the clk_reg domain
   * - South strip
     - 7 um
     - Scan ports and the chains' last top flops
   * - Channels
     - 9.98 um between slices, 11.89 um above the observer
     - Pipeline registers of win_end and ``obs_``, and the ``obs_``
       repeaters

The two SRAMs of each partition stand in a column 2 um inside its east edge,
with their pins facing the logic. The column blocks M1 to M4 over 84 um of
that edge, which is why lanes leave the slices on M6.

Signals are routed on M2 to M6 in the partitions and on M2 to M7 in the top,
where ``obs_`` crosses the partitions on M7 lanes of its own and ``rb_`` runs
in the west column, beside its partition pins. M8 and M9 carry
only power. The top's abstract obstructs every layer that the block uses, M1
to M9, over the whole outline, so chip wiring does not cross the block and
every pin is reached from outside its edge.

Pins
----

The top has 2,857 signal pins and the supplies VDD and VSS. A port that feeds
or takes a partition pin sits beside it, on the same layer and the facing
edge. The other ports are spread over the stretch of edge that the plan gives
their interface. No pin lies within 2 um of a die corner. Spans run along the
edge, as y on the west and east edges and as x on the north and south edges,
from the lower-left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 18 24 7 7 10 14 20

   * - Group
     - Ports
     - Pins
     - Edge
     - Layer
     - Span (um)
     - Order
   * - Lanes in, slice 0
     - seg_in_data[255:0]
     - 256
     - west
     - M4
     - 469.1 to 569.6
     - Bit 0 at the north end, rising southward, so that copy 0 of the
       slice takes the northmost quarter
   * - Lanes in, slice 1
     - seg_in_data[511:256]
     - 256
     - west
     - M4
     - 355.5 to 456.0
     - As slice 0
   * - Lanes in, slice 2
     - seg_in_data[767:512]
     - 256
     - west
     - M4
     - 241.8 to 342.3
     - As slice 0
   * - Lanes in, slice 3
     - seg_in_data[1023:768]
     - 256
     - west
     - M4
     - 128.1 to 228.6
     - As slice 0
   * - Lanes out, slice 0
     - seg_out_data[255:0]
     - 256
     - east
     - M6
     - 469.1 to 569.6
     - As the lanes in
   * - Lanes out, slice 1
     - seg_out_data[511:256]
     - 256
     - east
     - M6
     - 355.4 to 456.0
     - As the lanes in
   * - Lanes out, slice 2
     - seg_out_data[767:512]
     - 256
     - east
     - M6
     - 241.7 to 342.3
     - As the lanes in
   * - Lanes out, slice 3
     - seg_out_data[1023:768]
     - 256
     - east
     - M6
     - 128.1 to 228.6
     - As the lanes in
   * - Strobe words, beside the observer
     - strobe_copy[511:0]
     - 512
     - west
     - M4
     - 7.9 to 113.6
     - Copy 0 in the northmost sixteenth, bit 0 of each word at the north
       end of its sixteenth
   * - Strobe control, beside the observer
     - strobe_golden[31:0], strobe_valid, strobe_sig
     - 34
     - west
     - M6
     - 57.9 to 69.8
     - strobe_golden[31] north, down to strobe_golden[0], then strobe_valid
       and strobe_sig
   * - Segment control and load, mid-west
     - load_data[63:0], load_ready, load_valid, seg_in_index[9:0],
       seg_in_step[15:0], seg_in_valid
     - 93
     - west
     - M4 and M6 alternating
     - 329.1 to 368.7
     - South to north in the order listed, centred on the channel between
       slices 1 and 2
   * - Engine clock and reset
     - clk_emu, rst_emu_n
     - 2
     - west
     - M4
     - 292.6, 293.6
     - clk_emu south of rst_emu_n, at the middle of the die
   * - Results, beside the observer
     - result_valid, result_data[63:0], result_ready
     - 66
     - east
     - M6
     - 41.4 to 80.8
     - result_valid north, result_data[63] down to result_data[0], then
       result_ready
   * - Register port
     - clk_reg, reg_ack, reg_addr[15:0], reg_rdata[31:0], reg_req,
       reg_wdata[31:0], reg_we, rst_reg_n
     - 85
     - north
     - M5
     - 4.4 to 83.0
     - West to east in the order listed, bus bits rising eastward
   * - Scan chains
     - scan_in[7:0], scan_out[7:0]
     - 16
     - south
     - M5
     - 14.8 to 72.5
     - scan_in[k] and scan_out[k] side by side under the observer's
       scan_out[k], chain 0 westmost
   * - Scan enable
     - scan_en
     - 1
     - south
     - M5
     - 43.7
     - Middle of the edge
   * - Supplies
     - VDD, VSS
     - 2
     - top face
     - M9
     - The core's height
     - Straps north to south (see `Power`_)

The partitions' pins follow the same plan, so that each top port meets its
partner across the column:

.. list-table::
   :header-rows: 1

   * - Partition
     - West edge
     - East edge
     - North edge (M5)
     - South edge (M5)
   * - fie_slice
     - Lanes in on M4 by copy band. On M6, clk_emu at the middle, with
       index, step, valid, reset, window handshake and slice_id within 7 um
       of it, ``rb_`` above and ``ql_`` below.
     - Lanes out on M6 by copy band
     - scan_in[k] at the middle of the k-th eighth of the width, scan_en at
       the middle
     - ``obs_`` copy by copy west to east, scan_out[k] under scan_in[k]
   * - fie_observer
     - Strobe words on M4 by copy. On M6, clk_emu at the middle, with strobe
       control, strobe_step and reset within 9 um of it, and ``rb_`` above.
     - Results on M6 within 20 um of the middle
     - ``obs_`` copy by copy west to east, with scan_in[k] after copy 2k and
       scan_en after copy 7
     - scan_out[k] at the middle of the k-th eighth of the width

Port timing
-----------

Port budgets are the outside share of the cycle. They count from the mean
clock arrival at the block's registers (``at_mean_arrival`` in
``constraints/fie_top.sdc``), not from the clock pin. A chip register that
drives or takes a port should therefore be balanced to the block's clock pin
plus the insertion delay that `Clocks`_ gives. Minimum delays are 0, so the
block holds any input that changes no earlier than its mean arrival, and a
chip register clocked ahead of that point must make up the difference on its
own side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
   * - seg_in_data, seg_in_index, seg_in_step, seg_in_valid
     - clk_emu
     - 450 / 0
     -
   * - seg_out_data
     - clk_emu
     -
     - 450 / 0
   * - strobe_copy, strobe_golden, strobe_valid, strobe_sig
     - clk_emu
     - 500 / 0
     -
   * - load_valid, load_data
     - clk_emu
     - 550 / 0
     -
   * - load_ready
     - clk_emu
     -
     - 550 / 0
   * - result_ready
     - clk_emu
     - 550 / 0
     -
   * - result_valid, result_data
     - clk_emu
     -
     - 550 / 0
   * - reg_req, reg_we, reg_addr, reg_wdata
     - clk_reg
     - 2,000 / 0
     -
   * - reg_rdata, reg_ack
     - clk_reg
     -
     - 2,000 / 0
   * - scan_in
     - clk_emu
     - 250 / 0
     -
   * - scan_out
     - clk_emu
     -
     - 250 / 0
   * - rst_emu_n, rst_reg_n
     - none
     - Asynchronous. The wire to each synchronizer is bounded to 1,000 ps
       without clock latency, and hold is not checked.
     -

The scan ports get only a quarter of the func cycle, because each chain
starts at the south edge and takes its first register at the north end,
nearly the die's full 586 um away. In shift every port has 4,000 ps outside
and a minimum of 0, against its own clock. Sign-off times every input driven
by BUFx2_ASAP7_75t_L and every output loaded with 5 fF. On-chip variation is
5% early and late on cells and nets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - func
     - shift
     - Uncertainty, setup / hold, func (ps)
     - Reaches
   * - clk_emu
     - west, M4, y 292.6
     - 1.000 ns
     - 10 ns
     - 30 / 8
     - the top and every partition
   * - clk_reg
     - north, M5, x 4.4
     - 5.000 ns
     - 10 ns
     - 150 / 8
     - the register port in the north strip

In shift both clocks have 30 ps of setup and 8 ps of hold uncertainty.

clk_emu enters mid-west, and the top builds a trunk to each partition's clock
pin at the middle of its west edge. The tree is of BUFx12f_ASAP7_75t_L cells
and balances the top's registers to the partitions' registers, taking each
partition's own insertion delay from its Liberty view. The plan allows each
partition about 250 ps. At every level the port registers must lie within
5% of the period of their level's mean arrival (50 ps for clk_emu in func).
clk_reg reaches only the north strip.

In func the two clocks are asynchronous. The register port is the only
crossing. Its request and acknowledge pass through two-stage synchronizers,
while address, write data and read data stay still under the handshake. The
constraints bound every path between the clocks to 1 ns without clock latency
and check no hold on them.

In scan shift the tester runs both clocks at 100 MHz in step, so the chains
pass between clk_emu and clk_reg as timed paths. The clk_reg tree is shorter
than clk_emu's, so after the tree is built, delay buffers (BUFx4f_ASAP7_75t_L)
are put at clk_reg's root until its mean arrival lies within 8 ps of
clk_emu's at the fast corner as the tree step measures it
(``flow/fie_top/clock_tree_post.tcl``). Sign-off reads the routed tops' mean
arrivals 14 ps apart in the base revision and 10 ps in the drop. The
paths from clk_emu into clk_reg then hold without delay cells of their own.
The chip must therefore bring both clocks to the block's pins in phase during
shift, and any skew between the two pins comes out of the shift-mode hold
slack in the table below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Figure (ns)
     - Base
     - Drop
   * - clk_emu insertion delay, pin to mean register arrival, func, slow
     - 0.339
     - 0.356
   * - clk_emu insertion delay, func, fast
     - 0.210
     - 0.221
   * - clk_reg insertion delay, func, slow
     - 0.334
     - 0.360
   * - clk_emu mean arrival, shift, fast
     - 0.210
     - 0.221
   * - clk_reg mean arrival, shift, fast
     - 0.196
     - 0.211
   * - Hold slack, shift, fast
     - +0.0087
     - +0.0076
   * - fie_slice's own insertion delay, func, slow
     - 0.193
     - 0.183
   * - fie_observer's own insertion delay, func, slow
     - 0.169
     - 0.169

Resets
------

rst_emu_n resets the clk_emu domain, the partitions included, and rst_reg_n
the clk_reg domain. Both are active low and asynchronous to both clocks. Each
raw reset pin feeds only two-stage synchronizers: rst_reg_n the one of the
clk_reg domain, and rst_emu_n the one of the clk_emu domain and a second one
in the register port's clk_reg side, which holds reg_ack low during a clk_emu
reset. Every other flop takes the synchronized reset as a synchronous input,
because no ASAP7 scan flop has an asynchronous reset. The two resets are
independent and need no order. Both clocks must run while either reset is
asserted.

.. list-table::
   :header-rows: 1

   * - Requirement
     - rst_emu_n
     - rst_reg_n
   * - Minimum length
     - 40 clk_emu cycles
     - 8 clk_reg cycles

A reset of one domain alone has these effects at the ports:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - rst_emu_n alone
     - rst_reg_n alone
   * - load_ready, result_valid
     - Low within 4 clk_emu cycles of rst_emu_n falling, and held low until
       the domain is out of reset. The whole clk_emu domain is in reset from
       the fifth edge.
     - No effect
   * - seg_out_data
     - Undefined until the first segment taken after the reset leaves the
       engine
     - No effect. Segments, slots, queues, records and counters carry on.
   * - reg_ack
     - Can rise only at the first rising clk_reg edge at which rst_emu_n is
       low (the first two when the synchronizer's first stage resolves a
       cycle late), and is 0 from the next one until the domain is out of
       reset. An access acknowledged by then is not performed again. Any
       other access whose reg_req is high then, or rises during the reset,
       is performed once the domain is out of reset and acknowledged as
       usual.
     - 0 within 3 clk_reg cycles of rst_reg_n falling, for as long as the
       reset lasts. An access in progress is aborted.
   * - reg_rdata
     - Keeps its value
     - 0 within 3 clk_reg cycles, for as long as the reset lasts

A reset of the clk_emu domain clears every slot, both fault-queue banks of
every slice, the load buffer, the record writer, both result buffers, the
class counters, the histogram and every sticky flag and count. A write
performed before the reset is lost with them. A write aborted by a clk_reg
reset may or may not have taken effect, so the host should repeat it.

.. list-table::
   :header-rows: 1

   * - After
     - First access
   * - rst_emu_n rises
     - With the cycle in which rst_emu_n rises counted as cycle 0, the first
       segment, strobe word or load entry is sampled at the 9th rising
       clk_emu edge after the release, which ends cycle 8 (the 10th edge
       when the synchronizer's first stage resolves a cycle late), and
       load_ready is 1 in that cycle. Register accesses arrive later. A
       segment presented earlier is lost and does not advance the slots'
       LFSRs.
   * - rst_reg_n rises
     - An access that starts in the first clk_reg cycle is served normally.

Power
-----

The top's grid has M1 and M2 rails in its own rows, M7 straps over the whole
die (0.544 um wide, a pair every 5.4 um, so that every column and channel row
meets both nets), and an M8 and M9 mesh under the bumps. The rails join the
straps by via stacks one cut wide, which leave the M3 and M5 tracks under a
strap free for signals. The mesh straps are
1.6 um wide with each net every 8 um and the two nets 4 um apart, on M8 east
to west and on M9 north to south. The block's supply pins are its M9 straps.
Each partition's grid ends in M6 supply pins, which meet the top's M7 straps.
The settings are in ``flow/fie_top/pdn.tcl`` and ``flow/scripts/pdn.tcl``.

The IR-drop figures assume a bump grid of 2 columns by 15 rows at a 40 um
pitch, centred on the die. Bump centres are at x 23.74 and 63.74 um and at
y 13.085 + 40k um for k from 0 to 14. VDD and VSS alternate along each row
and each column, with VDD at the south-west bump. Each bump feeds the analysis
at points on its own M9 straps under a 16 um pad, at its centre and 6 um north
and south of it (``flow/fie_top/power_sources.toml``, written by the power
grid step and read by sign-off). The figures hold only for a chip bump map
with a bump of the same net at each of these positions. They start at the
feed points, so the package and the bumps are not in them.

The requirements allow 3% static drop on each rail. It is split into 2% for
the top and 1% for each partition, because the drops of the levels add, so
the block's own share is the top's figure plus the worse partition's. The
analysis runs at the typical corner with the power of the workload run, each
SRAM at 3 mW. Every drop and power figure is therefore an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit (%)
     - Static drop, base (%)
     - Static drop, drop (%)
     - Power, base (mW)
     - Power, drop (mW)
   * - fie_top
     - 2
     - 1.20
     - 1.20
     - 98.0
     - 98.2
   * - fie_slice
     - 1
     - 0.31
     - 0.37
     - 18.6
     - 18.7
   * - fie_observer
     - 1
     - 0.30
     - 0.30
     - 14.6
     - 14.8
   * - Block, top plus the worse partition
     - 3
     - 1.51
     - 1.57
     -
     -

The top's power counts each partition at its own run's power, the SRAMs
included.

Scan
----

Every level has 8 scan chains. Scan flops are swapped in after the floorplan,
stitched by location after global placement, and stitched again by clock-tree
leaf after the tree, because links between flops on different leaves took
most of the hold cells. Links tap each flop's QN, so the chain lists mark the
flops whose output is inverted. A synchronizer's first stage always sits
right ahead of its second, and no chain ends on a first stage. Every clock
gate takes scan_en on its test enable.

In a partition, chain k enters at scan_in[k] on the north edge, runs through
the flops of the k-th eighth of the width and leaves at scan_out[k] on the
south edge. In the top, chain k runs from scan_in[k] on the south edge
through the partitions in stack order, with the top's own flops between them
(``flow/fie_top/scan_stitch.tcl``, ``flow/fie_top/scan_restitch.tcl``):

#. the top's flops in the north strip and beside slice 0,
#. ``u_slice0`` chain k, then the top's flops in the channel below it and
   beside slice 1,
#. ``u_slice1``, ``u_slice2`` and ``u_slice3`` chain k in the same way,
#. ``u_observer`` chain k,
#. the top's flops in the south strip, ending at scan_out[k].

Chain 0 also carries the register port's clk_reg flops, in the middle of its
first stretch of top flops. Behind them a lockup latch
(``scan_lockup_clk_reg``, DLLx1_ASAP7_75t_L) is open while clk_reg is low and
holds the last clk_reg bit through the high phase, so the clk_emu flop behind
it may be clocked up to half a cycle late. The clk_emu flop ahead of the
segment needs no latch, because the two clocks are in step in shift (see
`Clocks`_). Chain 0 takes fewer clk_emu flops so that the chains stay
balanced.

scan_en is one port at the middle of the south edge. It reaches the scan
enable of every scan flop, the test enable of every clock gate and each
partition's scan_en pin. The constraints hold it at 0 by case analysis in func
and at 1 in shift, so no path from it is timed, and it must be settled before
the first shift edge and held through the shift. The timer gives a driver
with a constant input no slew, so the layout flow repairs and checks the
slew of the scan enable's nets with the case analysis lifted
(``flow/fie_top/scan_enable.tcl``). Shift runs at 100 MHz with both clocks
in step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Drop
   * - fie_slice, flops per chain
     - 547 to 548
     - 570 to 571
   * - fie_observer, flops per chain
     - 589 to 590
     - 606 to 607
   * - fie_top, the top's own flops per chain
     - 718 to 724
     - 719 to 723
   * - fie_top, clk_reg flops on chain 0
     - 126
     - 126
   * - fie_top, flops on the longest chain, partitions included
     - 3,506
     - 3,614

Final RTL drop
--------------

The drop changes the slice and the observer only. No port of any level, no
pin, clock, SRAM or pipeline stage changes, and the top's RTL is the same in
both revisions. The slice's obs_burst outputs, which the base drives to 0,
now carry each copy's burst width to the observer.

Inside the partitions, each slice gains a 2-bit BURST register, and each copy
a 2-bit register of the width that its fault was loaded with. Each slot
registers its burst reach when it is loaded, and its stage-3 mask register
changes from a 6-bit bit number to a 3-bit octet with an 11-bit mask within
and above it, so that stage 4 gains no register stage. The observer gains
three 32-bit burst counters with their read path (``eco/drop/rtl.patch``).

Software sees these differences:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base revision
     - Final RTL drop
   * - ID, 0x0000
     - 0x52460001
     - 0x52460001
   * - SLICE_CONFIG bits 5:4 (BURST), 0x1001 + 0x100 x s
     - Ignored on write, read 0
     - Read and write, reset 0. A flip acts on BURST + 1 adjacent bits.
   * - Flip mask of a slot (models 2 and 3)
     - The entry's bit
     - BURST + 1 bits from the entry's bit upward, clipped at bit 63.
       Stuck-at slots keep one bit.
   * - Record bits 7:6 (burst)
     - 0
     - The BURST that the fault was loaded with, if a flip entry of the
       fault was loaded into a slot, and 0 otherwise
   * - BURST_COUNT, 0x2040 to 0x2042
     - Read 0
     - Records with burst 1, 2 and 3 (2-, 3- and 4-bit bursts), modulo
       2^32, cleared by OBS_CONTROL.CLEAR
   * - Segment latency
     - 7 cycles
     - 7 cycles

A host tells the revisions apart by writing BURST and reading it back,
because ID is the same in both. Burst flips are selected per slice. A copy
takes its slice's BURST at the moment its fault's first entry is loaded into
a slot, so BURST must be written before the refill that loads the faults,
which is the one that START or the previous window's strobe_sig begins, or
the one before it for a fault that a window end finds still being loaded. A
fault loaded while the write is in progress may take either width. For
example, a write of 0x21 to 0x1201 enables injection in slice 2 with 3-bit
bursts, and reads back 0x21 in the drop and 0x01 in the base. A write to
SLICE_CONFIG sets every field, so software that writes INJECT_ENABLE alone
clears BURST in the drop.

The three BURST_COUNT registers are read at 0x2040 (2-bit bursts), 0x2041
(3-bit) and 0x2042 (4-bit). They count the same records as CLASS_COUNT, so
with every slice at BURST 3 and a flip entry of every fault in a slot,
BURST_COUNT at 0x2042 rises with every record.

Sign-off results
----------------

Only SIGNOFF PASS from ``signoff`` counts as signed off. The configurations
are ``signoff/LEVEL.toml`` for the base revision and ``signoff/LEVEL_drop.toml``
for the drop, and each run leaves its ``report.json`` in
``build/signoff/NAME``. The drop's configurations hold a ``[frozen]`` table
that compares the drop's final layout with the base revision's, on ports, pin
shapes, the edge and order of pins, and the die and core outline.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict, base
     - Verdict, drop
     - Frozen, ports
     - Frozen, pins
     - Frozen, pin order
     - Frozen, outline
   * - fie_slice
     - SIGNOFF PASS
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - fie_observer
     - SIGNOFF PASS
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - fie_top
     - SIGNOFF PASS
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - PASS

The main figures of each run follow. Slack is the worst over both modes and
all three corners. The partitions' slack is an estimate whenever the worst
path starts or ends at an SRAM. The slack items of each report name the worst
path, and a note lists the paths that touch a typical-only view. Utilization
is the project's measure (``make targets``), standard cells and taps over the
core less the SRAMs, which the final netlist of each partition must bring to
55% within half a point in the drop and to at most 55% in the base.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - fie_slice, base
     - fie_slice, drop
     - fie_observer, base
     - fie_observer, drop
     - fie_top, base
     - fie_top, drop
   * - Setup slack (ns)
     - +0.2364
     - +0.2649
     - +0.3144
     - +0.3212
     - +0.0847
     - +0.1038
   * - Hold slack (ns)
     - +0.0098
     - +0.0073
     - +0.0083
     - +0.0093
     - +0.0087
     - +0.0076
   * - Port registers, farthest from the mean arrival (ns)
     - 0.0089
     - 0.0080
     - 0.0091
     - 0.0068
     - 0.0265
     - 0.0239
   * - Clock slew at registers, typical (ps, at most 60)
     - 26.3
     - 22.4
     - 29.7
     - 24.0
     - 26.6
     - 25.3
   * - Placed cells, taps left out
     - 14,793
     - 15,418
     - 17,750
     - 17,976
     - 25,874
     - 25,862
   * - Utilization (%)
     - 52.5
     - 55.1
     - 53.0
     - 54.9
     - n/a
     - n/a
   * - Router violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Segment latency, testbench (cycles)
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7

The segment latency is measured by the testbench's ``workload`` run on the
RTL of ``fie_top``, which every level's run repeats. It is the largest latency
of any valid segment, and the run fails if any valid segment takes other than
7 cycles.

Sign-off times the top with the partitions as their Liberty views, which leave
out the paths inside them. The project's own checks, which ``make signoff``
runs after sign-off in each revision, time the whole hierarchy flat in func
mode (``make flat-timing``), shift data through every chain of every level's
netlist (``make scan-shift``), check that no control output is unknown after
reset in RTL and netlists (``make xcheck xcheck-netlist``), and measure the
targets that sign-off does not (``make targets``). Flat timing reads the SRAMs
at their typical view, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Own check
     - Base
     - Drop
   * - Flat timing, slow corner, setup / hold (ps), at commit 5c6c39c
     - +82.7 / +22.9
     - +101.1 / +25.9
   * - Flat timing, fast corner, setup / hold (ps), at commit 5c6c39c
     - +230.5 / +8.3
     - +242.6 / +9.8
   * - Scan shift, all chains of all levels
     - passed, 8 chains at every level
     - passed, 8 chains at every level
   * - Four-state reset check, RTL and netlists
     - passed
     - passed
   * - Targets
     - all met
     - all met

What was not checked
--------------------

ASAP7 has no sign-off decks, so sign-off runs the flow's DRC deck on a sample
of each die. A die of more than 36 windows of 10 um is checked on 36 windows
or a fifth of them, whichever is more, and the runs of the top drew 107 of
its 531 windows. Markers in the rules that stock ASAP7 blocks also
break are counted and not judged. These are rules on the kit's own cells, their
abutment and the vias onto their pins (M1.S.2 and LIG.S.4-5 among them), wire
rules that the technology LEF does not give the router, and the via arrays of
supply grids.

.. list-table::
   :header-rows: 1

   * - Level, revision
     - Windows checked
     - Markers in stock rules, not judged
     - Markers in other rules
   * - fie_slice, base
     - 36 of 77
     - 14,292
     - 0
   * - fie_slice, drop
     - 36 of 77
     - 14,742
     - 0
   * - fie_observer, base
     - 36 of 77
     - 15,673
     - 0
   * - fie_observer, drop
     - 36 of 77
     - 15,484
     - 0
   * - fie_top, base
     - 107 of 531
     - 116,427
     - 0
   * - fie_top, drop
     - 107 of 531
     - 115,683
     - 0

ASAP7 has no LVS deck either. Sign-off's lvs holds each cell's layout to its
library's and traces the GDS's metal and vias to every pin, supplies included,
without extracting devices. At the top it does not look inside the
partitions, which it takes on their own runs. The kit has no antenna rules, so
no antenna check was made at any level or at the block's pins.

Other limits of what was checked:

- Sign-off times the top through the partitions' views. Only the project's
  flat timing crosses the levels, and it runs in func mode at the slow and
  fast corners. Shift mode is not timed flat.
- The timing of SRAM paths, and all power and IR-drop figures, rest on the
  SRAM's typical-only view and the 3 mW assumption.
- The IR-drop figures hold only for the bump grid above and leave out the
  package.
- Scan is checked by shifting data through every chain in a gate-level
  simulation. No capture patterns or fault-coverage figures exist.
- In equivalence checking, scan_en and the partitions' scan inputs are held
  at 0 (``[[inserted]]`` in ``signoff/fie_top.toml``), so only func mode is
  proved equal to the RTL.
- The base top ends its global route one gcell edge over the adjusted
  capacity, by one track and with free tracks, in the channel above the
  observer near x = 60 um, where the ``obs_`` runs turn to the observer's
  pins. Detailed routing then finishes without violations. The drop's top
  ends its global route with no edge over, so the rule of routing in detail
  only without overflow is kept in the drop's top and not in the base top.
- The testbench's twelve runs are the design's list. Its ``records`` run
  starts with the counter sequence, and some of its runs go on, after a
  fresh reset, with further tests: ``late``, ``load_select``,
  ``flip_octet`` and the ten port tests (``doc/testbench.rst``). The whole
  sign-off of this layout ran before the port tests joined the lists, so
  its gate-level and planted-fault checks have not run with them; the
  landing check ran the bench, coverage and mutant checks of both tops with
  them. The observer's runs ``statistics`` and
  ``carry`` stand as an extra bench, which counts in the coverage and mutant
  checks of an ordinary sign-off run but not at a release
  (``doc/testbench.rst``). The ``carry`` run, in that extra bench since
  commit 0f3724d, reads counters in the cycles around a carry into their
  upper halves and found every read coherent.

The testbench has these known weaknesses (``doc/testbench.rst``):

- A segment sent in the first cycle after strobe_sig is not counted toward
  the late flag, and no run checks that case.
- The upper bits of the 32-bit counters are out of any run's reach, so
  mutants there survive.

The partitions' own layout flows repair slew with scan_en held by case
analysis, so the scan enable's nets inside a partition are checked only by
sign-off (``runs/scan-enable-slew.rst``). In the base partitions' own
sign-off runs the worst slew is on such a net in the observer, at 159 ps
against the 320 ps limit. The slice's worst, 155 ps, is on a fault-queue
register's output.
