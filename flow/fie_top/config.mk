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

# Cells kept out, as in the partitions. The platform sets this list itself, so it must reach the flow
# on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

# Floorplan: in um from the die edge to the partitions, and between them
export FIE_TOP_COLUMN = 8.0
export FIE_TOP_NORTH_STRIP = 15.0
export FIE_TOP_SOUTH_STRIP = 7.0
export FIE_TOP_CHANNEL = 10.0
export FIE_TOP_CORE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = $(FIE_TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(FIE_TOP_FLOW)/post_floorplan.tcl
export FIE_SCAN_SWAP = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Power grid; M8 and M9 carry only power
export PDN_TCL = $(FIE_TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(FIE_TOP_FLOW)/power_sources.tcl
export LAYER_PARASITICS_FILE = $(FIE_TOP_FLOW)/parasitics.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FIE_TOP_FLOW)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FIE_TOP_FLOW)/dont_use.tcl
export TNS_END_PERCENT = 100
