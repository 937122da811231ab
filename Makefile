# Rorqual-FIE partitions: synthesis and the layout flow through placement.
# Tool names and invocations are in tools/tools.mk; each level works in build/<level>/.

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_DIR)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 4
SYNTH_EFFORT ?= medium
PYTHON ?= python3

LEVELS := fie_slice fie_observer

# RTL of a level: rtl/common and the level's own folder (fie_slice: rtl/slice),
# packages first
rtl_dirs = $(PROJECT_DIR)/rtl/common $(PROJECT_DIR)/rtl/$(patsubst fie_%,%,$(1))
rtl_files = $(foreach dir,$(rtl_dirs),$(wildcard $(dir)/*_pkg.sv)) \
            $(filter-out %_pkg.sv,$(foreach dir,$(rtl_dirs),$(wildcard $(dir)/*.sv)))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

.PHONY: all help test-floorplan-check
all: $(addprefix place-,$(LEVELS))

help:
	@echo "make synth-LEVEL      synthesis into build/LEVEL/synth/"
	@echo "make floorplan-LEVEL  floorplan, scan swap, pins, macros, taps and power grid"
	@echo "make place-LEVEL      through placement and its timing repair, with the checks"
	@echo "make check-floorplan-LEVEL  placed layout against the floorplan and scan targets"
	@echo "make test-floorplan-check   the floorplan check on its bad inputs"
	@echo "LEVEL is one of: $(LEVELS)"

define level_rules
# $(1): level name
$(1)_RESULTS := $(PROJECT_DIR)/build/$(1)/results/asap7/$(1)/base
$(1)_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
  WORK_HOME=$(PROJECT_DIR)/build/$(1) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$$$$(FLOW_DONT_USE)' \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: synth-$(1) floorplan-$(1) place-$(1) check-floorplan-$(1) clean-$(1)
synth-$(1): $(PROJECT_DIR)/build/$(1)/synth/$(1).v

$(PROJECT_DIR)/build/$(1)/synth/$(1).v: $(call rtl_files,$(1)) $(PROJECT_DIR)/constraints/$(1).sdc $(SYNTH_SCRIPT)
	$$(run_synthesis)
$(PROJECT_DIR)/build/$(1)/synth/$(1).v: export DESIGN_NAME = $(1)
$(PROJECT_DIR)/build/$(1)/synth/$(1).v: export PLATFORM_DIR = $(PLATFORM_DIR)
$(PROJECT_DIR)/build/$(1)/synth/$(1).v: export SYNTH_DIR = $(PROJECT_DIR)/build/$(1)/synth
$(PROJECT_DIR)/build/$(1)/synth/$(1).v: export NUM_CORES := $(NUM_CORES)
$(PROJECT_DIR)/build/$(1)/synth/$(1).v: export RTL_FILES = $(call rtl_files,$(1))
$(PROJECT_DIR)/build/$(1)/synth/$(1).v: export SDC_FILE = $(PROJECT_DIR)/constraints/$(1).sdc
$(PROJECT_DIR)/build/$(1)/synth/$(1).v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(PROJECT_DIR)/build/$(1)/synth/$(1).v: export FIE_MODE = func

# The flow takes the netlist and constraints as its synthesis results. It is
# told they are old (-o), so that it does not synthesize again, and the
# stages built on earlier ones are cleared here instead.
$$($(1)_RESULTS)/1_2_yosys.v: $(PROJECT_DIR)/build/$(1)/synth/$(1).v
	mkdir -p $$(dir $$@)
	rm -f $$($(1)_RESULTS)/1_synth.* $$($(1)_RESULTS)/[23]_*
	cp $$< $$@
$$($(1)_RESULTS)/1_2_yosys.sdc: $(PROJECT_DIR)/constraints/$(1).sdc
	mkdir -p $$(dir $$@)
	rm -f $$($(1)_RESULTS)/1_synth.* $$($(1)_RESULTS)/[23]_*
	cp $$< $$@

# The stock flow does not see its hooks and settings change, so a change of
# them clears the layout stages.
$(PROJECT_DIR)/build/$(1)/flow_settings.stamp: $(wildcard $(PROJECT_DIR)/flow/*.mk $(PROJECT_DIR)/flow/scripts/*.tcl $(PROJECT_DIR)/flow/$(1)/*) $(PROJECT_DIR)/constraints/$(1).sdc
	rm -f $$($(1)_RESULTS)/[23]_*
	mkdir -p $$(dir $$@)
	touch $$@

floorplan-$(1): $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc $(PROJECT_DIR)/build/$(1)/flow_settings.stamp
	$$($(1)_FLOW) floorplan

place-$(1): $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc $(PROJECT_DIR)/build/$(1)/flow_settings.stamp
	$$($(1)_FLOW) place_repair_timing
	$$($(1)_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/place_checks.tcl RUN_LOG_NAME_STEM=3_7_place_checks
	$$($(1)_FLOW) 2_floorplan.odb.def 3_3_place_gp.odb.def 3_5_place_dp.odb.def
	$(MAKE) --no-print-directory check-floorplan-$(1)

check-floorplan-$(1):
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py $(1) \
	  --def $$($(1)_RESULTS)/3_6_place_repair_timing.def \
	  --flow-config $(PROJECT_DIR)/flow/$(1)/config.mk

clean-$(1):
	rm -rf $(PROJECT_DIR)/build/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

test-floorplan-check:
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --cases $(PROJECT_DIR)/tests/cases/floorplan \
	  --def $(fie_slice_RESULTS)/3_6_place_repair_timing.def \
	  --flow-config $(PROJECT_DIR)/flow/fie_slice/config.mk
