# Top level, with the four slices and the observer as blocks, by stage

export FIE_TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(FIE_TOP_FLOW)/../..)

# Design
export DESIGN_NAME = fie_top
export DESIGN_NICKNAME = fie_top
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/fie_top/synth/fie_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/fie_top.sdc
export FIE_MODE = func
export NUM_CORES ?= 4
export SKIP_REPORT_METRICS = 1

# Libraries: LVT gives the flops and the clock tree, SLVT the critical paths. The partitions come in
# through their abstracts and one Liberty view per corner.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
PARTITION_VIEWS = $(PROJECT_DIR)/build/fie_top/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/fie_slice.lef $(PARTITION_VIEWS)/fie_observer.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/fie_slice_slow.lib $(PARTITION_VIEWS)/fie_observer_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/fie_slice_fast.lib $(PARTITION_VIEWS)/fie_observer_fast.lib

# Cells kept out, as in the partitions, but for the HB delay cells. Every input port needs 40 to 50 ps
# of hold delay at the fast corner against the mean clock arrival, and in plain buffers that came to
# 11,940 cells, which filled the 8 um columns beside the partitions until global routing overflowed.
# The platform sets this list itself, so it must reach the flow on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* OAI31xp67_ASAP7* \
  ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

# Floorplan: in um from the die edge to the partitions, and between them. The columns are 10 um, over the
# 6 to 8 um first planned: at 8 um the west column beside slice 2 had 604 tracks for 609 nets that must
# leave it north or south (register bus, queue load, step and index to the stage-1 copies).
export FIE_TOP_COLUMN = 10.0
export FIE_TOP_NORTH_STRIP = 15.0
export FIE_TOP_SOUTH_STRIP = 7.0
export FIE_TOP_CHANNEL = 10.0
# The channel above the observer is wider, because every obs_ run turns there to its observer pin and
# those from the east column cross it westward: at 10 um its gcell edges near x = 60 um were 1 to 2
# tracks short.
export FIE_TOP_OBSERVER_CHANNEL = 11.8
export FIE_TOP_CORE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = $(FIE_TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(FIE_TOP_FLOW)/post_floorplan.tcl
export FIE_SCAN_SWAP = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export FIE_TOP_LAYOUT_SETTINGS = $(PROJECT_DIR)/tools/fie_top_layout_settings.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(FIE_TOP_FLOW)/tapcell.tcl

# The stock halo of 10 um round each macro would take the whole of the columns and channels, and the
# placer then crowded the top's cells into what was left (84.7% of the free rows against 24.8%), so that
# the west column could not carry its wires. 1 um keeps the partitions' pins reachable.
export MACRO_PLACE_HALO = 1 1

# Power grid; M8 and M9 carry only power
export PDN_TCL = $(FIE_TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(FIE_TOP_FLOW)/power_sources.tcl
export LAYER_PARASITICS_FILE = $(FIE_TOP_FLOW)/parasitics.tcl
export FIE_TOP_ESTIMATES = $(PROJECT_DIR)/tools/fie_top_estimates.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FIE_TOP_FLOW)/global_place_post.tcl
export FIE_TOP_REPEATER = BUFx6f_ASAP7_75t_L
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FIE_TOP_FLOW)/dont_use.tcl
# The placement step's design repair sees the scan enable's nets (scan_enable.tcl)
export PRE_RESIZE_TCL = $(FIE_TOP_FLOW)/resize_pre.tcl
export TNS_END_PERCENT = 100

# Clock tree: BUFx12 cells with the skew bounded, since the tree builder otherwise spends skew on slack
# and the port registers drift from the mean. The builder takes each partition's own insertion delay from
# its Liberty view, so the top's registers are balanced to the partitions' registers. Leaf clusters of
# up to 40 sinks within 40 um take a level out of the trunks to the partitions, about 40 ps of latency
# at the slow corner that every port path and every hold check at the ports pays for in derate. Timing
# repair waits for the hook, behind a second read of the constraints, because the port delays count
# from the built tree.
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -max_skew 20 -sink_clustering_size 40 -sink_clustering_max_diameter 40
export POST_CTS_TCL = $(FIE_TOP_FLOW)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FIE_SDC_FILE = $(SDC_FILE)

# In scan shift clk_reg is timed against clk_emu, so its root is delayed by these buffers until its mean
# arrival lies within this many ps of clk_emu's at the fast corner
export FIE_TOP_CLOCK_DELAY = BUFx4f_ASAP7_75t_L
export FIE_TOP_CLOCK_GAP = 8

# Hold is repaired at the fast corner with 10 ps in hand, as in the partitions
export HOLD_SLACK_MARGIN = 10

# Routing. Timing repair on the global routes is the hook's, which repairs slew again behind the hold
# buffers.
export FASTROUTE_TCL = $(FIE_TOP_FLOW)/fastroute.tcl

# Slew on the global routes is repaired with this many per cent in hand (the hook's own margin).
# Sign-off's extraction read long nets behind hold buffers and the scan enable's nets up to 14% slower
# than the router's estimates after repair, 15 pins over the 320 ps limit at the slow corner in one top.
export FIE_TOP_ROUTE_SLEW_MARGIN = 20
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FIE_TOP_FLOW)/global_route_post.tcl

# Final layout: the partitions' own GDS goes into the top's
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/fie_slice/final/fie_slice.gds $(PROJECT_DIR)/build/fie_observer/final/fie_observer.gds
