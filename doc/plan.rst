Rorqual-FIE implementation plan
===============================

Rorqual-FIE is built as a top level, ``fie_top``, with two hardened partitions:
the copy slice ``fie_slice``, placed four times (``u_slice0`` to ``u_slice3``),
and the observer ``fie_observer``, placed once (``u_observer``). Slice i
carries faulty copies 4i to 4i+3 and segment bits 256i to 256i+255. The ports
and registers seen by the fabric and the host are specified in
``doc/interface.rst``; this page covers how the engine is built.

Levels
------

The estimates are those that the engine was planned with. The measured
counts are the placed cells of the final layouts, taps included and fill,
decap and SRAMs left out (the record run at commit b000ab7).

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Estimate, base / drop
     - Measured, base / drop
     - Memories
   * - fie_top
     - once
     - 10,000 / 10,000 cells
     - 30,506 / 30,494 cells
     - none
   * - fie_slice
     - 4 times
     - 20,000 / 22,000 cells
     - 15,760 / 16,385 cells
     - 2 x fakeram_256x64 (fault queue)
   * - fie_observer
     - once
     - 18,000 / 18,500 cells
     - 18,767 / 18,993 cells
     - 2 x fakeram_256x64 (result buffers)
   * - Engine
     -
     - 108,000 / 116,500 cells
     - 112,313 / 115,027 cells
     - 10 SRAMs

The observer came out close to its estimate, and the slice, with its four
slots, a fifth to a quarter below its own. The top came out at three times
its estimate, because the estimate counted its registers and logic (11,603
cells after synthesis) and left out what the layout adds around them. Of the
30,506 cells of the base top, 8,828 are hold delay cells, mostly behind the
input ports (4,177) and on the partitions' outputs into the top's registers.
A further 4,632 are taps, 2,814 buffer the ports, and 1,224 repeat the
``obs_`` runs in the channels (counted by kind as in ``runs/top-cells.rst``).

The size parameter ``SLOTS`` (override slots per copy) is 4, as planned, and
the slice's elaboration check accepts 2 to 6.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Reaches
   * - clk_emu
     - 1.000 ns
     - 10 ns
     - top and every partition
   * - clk_reg
     - 5.000 ns
     - 10 ns
     - top only (register port)

In ``func`` scan_en is 0 by case analysis. In ``shift`` scan_en is 1 and both
clocks run at 100 MHz. clk_emu and clk_reg are asynchronous; the register port
is the only crossing.

Each raw reset pin feeds only synchronizers (``fie_sync``): rst_reg_n the one
of the clk_reg domain, and rst_emu_n the one of the clk_emu domain and a second
one in the register port, where it holds reg_ack low during a clk_emu reset.
Every other flop takes the synchronized reset as a synchronous input, because
no ASAP7 scan flop has an asynchronous reset. The top passes its synchronized
clk_emu reset to each partition's ``rst_emu_n`` pin through registers, and
each partition registers it once more before use. A partition therefore sees
``rst_emu_n`` as an ordinary synchronous, active-low input.

Partition interfaces
--------------------

Every partition input except clk_emu, scan_en, scan_in and slice_id is
captured by a register before any logic, and every output except scan_out
comes from a register. The top puts a register on its side of every boundary
too, and pipeline registers in the channels where a path crosses more than one
partition. Cycle counts below are at the partition's pins.

fie_slice
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - clk_emu, rst_emu_n
     - in
     - Clock; synchronous active-low reset from the top. A partition takes
       every input from the 3rd cycle after its rst_emu_n rises.
   * - slice_id[1:0]
     - in
     - Static slice number, tied in the top. Selects the slots' seeds.
   * - seg_in_data[255:0], seg_in_index[9:0], seg_in_step[15:0], seg_in_valid
     - in
     - Segment of copies 4i to 4i+3, from the top's stage-1 registers.
   * - seg_out_data[255:0]
     - out
     - From the slice's stage-6 registers, 5 cycles after seg_in at the
       slice's pins.
   * - ql_valid, ql_commit, ql_data[63:0]
     - in
     - Queue load: one entry (ql_commit 0) or one commit (ql_commit 1) per
       cycle with ql_valid 1.
   * - ql_ready
     - out
     - The slice has an open fill bank.
   * - win_end
     - in
     - One-cycle pulse: retire the copies and start a refill. A copy that a
       running refill is loading keeps its fault.
   * - win_ready
     - out
     - No refill is running.
   * - obs_id[47:0], obs_loaded[3:0], obs_fired[3:0], obs_fire_step[63:0],
       obs_late[3:0], obs_dropped[3:0], obs_burst[7:0]
     - out
     - Per copy c of the slice: fault id (12 bits at 12c), fault loaded
       (0 while a running refill is still loading it), fired, first-firing
       step (16 bits at 16c), late, dropped, burst width (2 bits at 2c, 0 in
       the base revision). A firing shows on obs_fired within 7 cycles of its
       segment at the slice's pins.
   * - rb_valid, rb_we, rb_addr[7:0], rb_wdata[31:0]
     - in
     - Register bus request, a one-cycle pulse.
   * - rb_rvalid, rb_rdata[31:0]
     - out
     - One-cycle response to each request; read data for a read, 0 for a
       write. rb_rvalid comes within 8 cycles of rb_valid (2 at the slice).
   * - scan_en, scan_in[7:0], scan_out[7:0]
     - in/out
     - Scan; scan_out tied low in the RTL.

The top sends at most 256 entries to a slice between two commits. After it
sends a commit it sends nothing more to that slice until ql_ready, sampled at
least 8 cycles after the commit left the top, is 1. A commit reaching the
slice closes the fill bank, and ql_ready falls at the slice's pin within 2
cycles. If at most two entries of the drain bank are left, the slice swaps at
once and ql_ready rises again.

The ``obs_`` outputs are steady within a window: they change only in a refill
and while the fault's first firing is recorded. win_end and ``ql_`` entries that
arrive together are both taken; the entries go to the fill bank.

fie_observer
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - clk_emu, rst_emu_n
     - in
     - Clock; synchronous active-low reset from the top.
   * - strobe_copy[511:0], strobe_golden[31:0], strobe_valid, strobe_sig,
       strobe_step[15:0]
     - in
     - Strobe words from the top's port registers, with the step that the
       top's counter gives each word.
   * - obs_id[191:0], obs_loaded[15:0], obs_fired[15:0],
       obs_fire_step[255:0], obs_late[15:0], obs_dropped[15:0],
       obs_burst[31:0]
     - in
     - The 16 copies' fault state, slice s's fields at copy 4s to 4s+3.
   * - result_valid, result_data[63:0]
     - out
     - One record per cycle with result_valid 1; no handshake at this
       boundary.
   * - result_ready
     - in
     - The top's result buffer has room. The observer sends only in cycles
       in which the registered result_ready is 1. The top's buffer takes
       every record sent up to 8 cycles after it lowers result_ready.
   * - result_taken
     - in
     - One-cycle pulse in the cycle after each transfer at the top's result
       port. OBS_STATUS counts a record as left to drain until the observer
       has registered its pulse.
   * - rb_valid, rb_we, rb_addr[7:0], rb_wdata[31:0], rb_rvalid, rb_rdata[31:0]
     - in/out
     - Register bus, as at the slice.
   * - scan_en, scan_in[7:0], scan_out[7:0]
     - in/out
     - Scan; scan_out tied low in the RTL.

The observer takes the compare state when the signature word has passed its
compare stage, and the fault state 3 cycles later, from ``obs_`` as they stood
at the slices in the cycle in which win_end retires the copies (4 cycles after
strobe_sig at the top's pins). That snapshot holds every firing of segments
that entered the top at least 8 cycles before strobe_sig and every fault loaded
before the retire, and none of the refill that the window end starts. The
writer's delay follows the top's pipeline depths for win_end and ``obs_``, so
it must change with them.

Register bus
~~~~~~~~~~~~

The top decodes reg_addr[15:8]: 0x00 is its own block, 0x10 to 0x13 are
slices 0 to 3, and 0x20 is the observer. It sends a request to one partition
only, waits for its rb_rvalid, and serves one access at a time. Other
addresses are answered by the top itself with 0.

Segment pipeline
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Work
   * - 1
     - top
     - west port registers (data, index, step, valid), replicated per slice
   * - 2
     - slice
     - input registers
   * - 3
     - slice
     - slot match: index and step compare, LFSR decision, act flags
   * - 4
     - slice
     - mask build: bit decode, OR over the copy's slots into force-enable,
       force-value and flip masks
   * - 5
     - slice
     - apply
   * - 6
     - slice
     - output registers
   * - 7
     - top
     - east port registers

Each stage's registers are clock gated by that stage's own valid, so a bubble
never holds back the segments ahead of it. Stage 4 keeps at least 60 ps of
setup slack at the slow corner in the base revision, for the burst decode of
the final RTL drop.

Final RTL drop
--------------

The drop adds a burst flip: with SLICE_CONFIG bits 5:4 (BURST) set to 1,
2 or 3, every flip slot inverts 2, 3 or 4 adjacent bits upward from its bit,
clipped at bit 63. The slice reports on obs_burst the width of a fault that
has a flip entry in a slot, and the observer counts records by burst width in
three new read-only registers. Ports, pins, outline and latency are unchanged.

The drop is a patch in ``eco/drop`` to a copy of the frozen project, built by
the same scripts in the base outline and pins (``make drop-build``). Each
slot registers its burst reach when it is loaded, and stage 3 registers the
slot's mask within its octet, so stage 4 only ORs a few more terms on the
lowest three bits of each octet and gains no register stage.

Floorplan
---------

The partitions are stacked north to south with the observer southmost, each
about 1.6:1 with its long side north to south, so that the 256-bit lanes of a
slice enter and leave through its long west and east edges and cross only its
short width. The data flow runs west to east: segment and strobe pins on the
west edge, segment and result pins on the east edge, the register port on the
north edge and scan on the south edge.

.. code-block:: text

        north: register port, clk_reg domain
     +---+---------------+---+
     |   |    slice 0    |   |
  W  | p |    slice 1    | p |  E
  in | o |    slice 2    | o |  out
     | r |    slice 3    | r |
     | t |    observer   | t |
     +---+---------------+---+
        south: scan

Partition sizes
~~~~~~~~~~~~~~~

The first cut sizes each partition from its own cell estimate at the drop's
55% utilization, where utilization is standard-cell area over the core area
less the macros. With about 0.13 um2 per placed cell in ASAP7:

.. list-table::
   :header-rows: 1

   * - Partition
     - Cells, drop
     - Cell area
     - Free area at 55%
     - Macros
     - First cut
   * - fie_slice
     - 22,000
     - 2,860 um2
     - 5,200 um2
     - 2 x 16.72 x 42.0 um
     - 66 x 106 um
   * - fie_observer
     - 18,500
     - 2,400 um2
     - 4,370 um2
     - 2 x 16.72 x 42.0 um
     - 62 x 99 um

The measured area replaced the first cut. The outline is sized for the final
netlist, which is the final RTL drop's: after placement, clock tree, hold
repair and routing, the drop's cells fill each partition to 55% of its core
less the SRAMs, and the base revision lands below that in the same outline
(the record run at commit b000ab7):

.. list-table::
   :header-rows: 1

   * - Partition
     - Core
     - Die
     - Utilization, base
     - Utilization, drop
   * - fie_slice
     - 63.56 x 101.52 um
     - 65.72 x 103.68 um
     - 52.5%
     - 55.1%
   * - fie_observer
     - 65.88 x 106.11 um
     - 67.50 x 107.73 um
     - 53.0%
     - 54.9%

Each core is derived from the cell area of the drop's routed partition, taps
included and fill left out. The slice's holds 2,779 um2, so its core wants
2,779 / 0.55 = 5,053 um2 free plus 2 x 16.72 x 42.0 = 1,404 um2 of SRAM, 6,457
um2 in all. At the 1.6:1 shape that is 1,177 sites by 376 rows (63.56 x 101.52
um), and the die keeps a margin of 1.08 um round it for the pins. The base
slice holds 4.6% less cell area and so lands near 52.5%. The observer's core
is derived the same way from 3,088 um2 of routed cells, which want 3,088 /
0.55 = 5,615 um2 free plus the same 1,404 um2 of SRAM, 7,019 um2 in all, taken
as 1,220 sites by 393 rows (65.88 x 106.11 um). Its margin is 0.81 um, three
rows where the slice keeps four, because with 1.08 um its die would be 7,367
um2, over its goal of 7,340 um2. Utilization here counts standard cells and
taps, without fill and decap.

The two SRAMs of a partition stand in one column 2 um inside its east edge,
unrotated, with their pins (all on the macro's west side, on M4) facing the
logic. The column blocks M1 to M4 over 84 um of the east edge, and M5 runs
north to south, so east pins in the column's span are on M6.

Inside a slice the four copies form four bands from north to south, each about
25 um tall, holding that copy's 64 lanes and its slots, so that a slot's masks
fan out within its band and only index and step run the full height.

Die
~~~

The die is the partition stack plus the top's own areas: a west column (port
registers, stage-1 replicas and the step counter), an east column of the same
width (output port registers and the result path), a north strip of 15 um
(register port and clk_reg domain), a south strip of 7 um (scan ports), and
channels between partitions, which hold the win_end and ``obs_`` pipeline
registers and repeaters. The ``rb_`` channel registers stand in the west
column beside the partitions, next to the partitions' ``rb_`` pins. The first
cut took columns of 6 to 8 um and came to about 82 x 585 um.

The top's floorplan script derives the die from the partitions' own outlines,
so it follows them. The columns are 10 um, because at 8 um the west column
beside slice 2 had 604 tracks for 609 nets that must leave it north or south.
The channels are 10 um between slices and 11.8 um above the observer (12 um
at most). Every ``obs_`` run turns in that last channel to its observer pin,
and those from the east column cross it westward, so at 10 um its gcell edges
near x = 60 um were 1 to 2 tracks short.

The width is the widest partition, the observer at 67.50 um, plus the two
columns, which gives 87.50 um. The height is the stack, 4 x 103.68 + 107.73 =
522.45 um, plus three channels of 10 um, one of 11.8 um and the strips of 15
and 7 um, which gives 586.25 um. Snapped to whole sites and rows inside the
top's core margin of 0.54 um, the die is 87.48 x 586.17 um (51,278 um2,
within the specification's 57,600 um2). The partitions stand on the site and
track grid of the top, so that every partition pin meets a track, with a halo
of 1 um. On that grid the channels come to 9.98 um between slices and
11.89 um above the observer, and the east column is 11.8 um wide beside the
narrower slices.

Routing layers
~~~~~~~~~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7; M8 and M9 carry only
power. Partition pins are on M4 and M6 on the west and east edges and on M5
on the north and south edges. The top routes every ``obs_`` run over the
partitions on an M7 lane of its own. ``rb_`` runs in the west column instead:
its partition pins are on the west edges, and its register control and
channel registers stand in that column, so the column is its direct path and
no ``rb_`` stretch crosses a partition. ``scripts/route_regions.py`` gives the
routed wire of both groups by region and layer (``make route-regions``); in
the routed tops of both revisions of release 1.0 all the top's wire over the
partitions is on M7, ``obs_`` has none in the west column, and ``rb_`` has
about 0.2 mm over the partitions against 46 to 49 mm in the west column.

Budgets
-------

Timing
~~~~~~

Every clk_emu stage closes in 1 ns at the slow corner (SS, 0.63 V, 100 C) with
5% on-chip variation and 30 ps of setup uncertainty. Boundary paths fall in
three classes:

- Lane paths (seg_in_data, seg_out_data) are a register, up to 25 um of wire
  and a register.
- Index, step, valid and ``ql_`` enter mid-stack and reach slices up to 180 um
  away. Their stage-1 registers are replicated per slice at the slice's
  latitude, so the pin-to-register path spends the input budget on
  repeaters.
- ``obs_``, win_end and ``rb_`` cross up to 500 um and get a pipeline register in a
  channel. The cycles that these registers add are counted in the
  specification (minimum window gap, snapshot timing, register access time).

Every partition input arrives at least 20 ps after the partition's mean clock
arrival. The fastest LVT scan flop's clock to QN is 26.8 ps at the fast corner
(25.5 ps after derate), which leaves 5 ps for the top's flop being clocked
early. The top meets this minimum, and flat timing checks it. Without it,
every input took two or three hold buffers.

The slice's stage 4 (mask build) keeps 60 ps of setup slack in the base
revision, for the drop's burst decode.

Clock
~~~~~

clk_emu enters mid-west. The top builds a trunk to each partition's clock pin,
at the middle of its west edge, and balances its own port registers to the
partitions' registers, allowing each partition about 250 ps of insertion
delay. Port registers lie within 5% of the period (50 ps) of their level's
mean arrival. clk_reg reaches only the north strip. Its tree is about 150 ps
shorter than clk_emu's at the slow corner, so delay buffers at its root bring
its mean arrival to within 8 ps of clk_emu's at the fast corner after the
tree step (14 ps in the routed base top).
The two clocks are asynchronous in operation, but the tester runs them in step
in scan shift, and the paths from clk_reg into clk_emu then hold without delay
cells of their own.

Ports
~~~~~

Input and output delays are the requirements' figures, taken against the mean
clock arrival at the port registers. Inputs are driven by BUFx2_ASAP7_75t_L
and outputs load 5 fF.

IR drop
~~~~~~~

The requirements allow 3% static drop per rail. It is split into 2% for the
top and 1% for each partition, because the drops of the levels add. Each SRAM
is taken at 3 mW, from its typical view only, so every drop figure is an
estimate.

Threshold voltage
~~~~~~~~~~~~~~~~~

Flops, the clock tree and most logic are LVT. SLVT is allowed on critical
paths, up to 32% of the cells of each level.

Scan
----

Every level has scan_en, scan_in[7:0] and scan_out[7:0] in its RTL, with the
outputs tied low until stitching. Scan flops are swapped in after the
floorplan and stitched by location after global placement, 8 chains per level.
In the partitions the chains are stitched again after the clock tree, grouped
by clock-tree leaf, because links between flops on different leaves took
most of the hold buffers (1,664 of the slice's 2,341 such links).
The top's chains run through the partitions in stack order, north to south,
and the clk_reg flops sit on their own chain segment behind a lockup latch.
No chain ends on a synchronizer's first stage. Clock gates take scan_en on
their test enable.
