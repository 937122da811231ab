# Flow settings common to the two partitions, by stage

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(FLOW_DIR)/..)
include $(PROJECT_DIR)/tools/tools.mk

# Design
export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc
export FIE_MODE ?= func
export NUM_CORES ?= 4
export SKIP_REPORT_METRICS = 1

# Libraries: LVT gives the flops and the clock tree, SLVT the critical paths
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(RAM_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIB)

# Cells kept out. The platform's list bars the scan flops, which are swapped
# in after the floorplan and must then stay sizable, so the list is given
# again here without them; flops without a scan twin are barred too.
# The platform sets this list itself, so it must reach the flow on make's
# command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/dont_use.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export PIN_PLAN = $(FLOW_DIR)/$(DESIGN_NAME)/pins.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/scripts/dont_use.tcl

# Clock tree: the platform's clock wire figure (51 ohm/um) is for M1 to M3;
# the tree is routed on M5 and above.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/parasitics.tcl

# The tree is built of BUFx12 cells with its skew bounded, since the tree
# builder otherwise spends skew on slack and the port registers drift from
# the mean. The SRAMs leave the clock net for the build and join the tree
# after it, ahead of the registers, and the scan chains are stitched again by
# leaf. Timing repair waits for the hook, behind a second read of the
# constraints, because the port delays count from the built tree.
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -max_skew 20
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FIE_SDC_FILE = $(SDC_FILE)

# Hold is repaired at the fast corner with 10 ps in hand, because the
# partitions read 4 to 6 ps worse in the top's flat timing than alone and
# routing takes another 2 ps.
export HOLD_SLACK_MARGIN = 10

# Views: the typical corner is written for the top's clock slew check
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RAM_LIB)
