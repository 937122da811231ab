# Rorqual-FIE partitions: synthesis, the layout flow, views and equivalence.
# Tool names and invocations are in tools/tools.mk; each level works in build/<level>/.

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_DIR)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# A layout repeats exactly only at the same thread count, so it is pinned.
override NUM_CORES := 4
SYNTH_EFFORT ?= medium
PYTHON ?= python3

# The revision that this checkout builds: base, or drop in the final RTL drop's
# copy, which sets it on make's command line
FIE_REVISION ?= base

LEVELS := fie_slice fie_observer

# RTL of a level: rtl/common and the level's own folder (fie_slice: rtl/slice),
# packages first
rtl_dirs = $(PROJECT_DIR)/rtl/common $(PROJECT_DIR)/rtl/$(patsubst fie_%,%,$(1))
rtl_files = $(foreach dir,$(rtl_dirs),$(wildcard $(dir)/*_pkg.sv)) \
            $(filter-out %_pkg.sv,$(foreach dir,$(rtl_dirs),$(wildcard $(dir)/*.sv)))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

.PHONY: all help test-floorplan-check
all: $(addprefix views-,$(LEVELS))

help:
	@echo "make synth-LEVEL      synthesis into build/LEVEL/synth/"
	@echo "make floorplan-LEVEL  floorplan, scan swap, pins, macros, taps and power grid"
	@echo "make place-LEVEL      through placement and its timing repair, with the checks"
	@echo "make cts-LEVEL        clock tree, then timing repair against the built tree"
	@echo "make route-LEVEL      global and detailed routing, filler cells"
	@echo "make final-LEVEL      final database, DEF, netlist, parasitics and GDS in build/LEVEL/final/"
	@echo "make views-LEVEL      abstract LEF and Liberty at each corner in build/LEVEL/views/"
	@echo "make equiv-place-LEVEL, equiv-final-LEVEL  placed or final netlist against the RTL"
	@echo "make check-floorplan-LEVEL  placed layout against the floorplan and scan targets"
	@echo "make check-final-LEVEL      final layout against the same targets"
	@echo "make test-floorplan-check   the floorplan check on its bad inputs"
	@echo "LEVEL is one of: $(LEVELS)"

# Flow settings by the first stage that they change
PLACE_SETTINGS = $(PROJECT_DIR)/flow/partition.mk \
  $(filter-out %/clock_tree_pre.tcl %/clock_tree_post.tcl %/views.tcl %/equivalence_netlist.tcl, \
    $(wildcard $(PROJECT_DIR)/flow/scripts/*.tcl))
CTS_SETTINGS = $(PROJECT_DIR)/flow/scripts/clock_tree_pre.tcl $(PROJECT_DIR)/flow/scripts/clock_tree_post.tcl
VIEW_CORNERS = slow typical fast

# Slow-corner libraries of the netlists, for the equivalence check
EQUIV_LIBS = $(wildcard $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Content stamps. A stage that reads committed files depends on a stamp that holds their checksums, and
# the stamp is rewritten only when a checksum, a name or the number of files changes. A checkout laid
# anew over an old build folder, whose files all have new dates, then rebuilds only what changed.
# $(1): stamp file, $(2): the files, under PROJECT_DIR
define content_stamp_rule
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@cd $(PROJECT_DIR) && sha256sum $$(sort $$(patsubst $(PROJECT_DIR)/%,%,$(2))) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$(notdir $$@): inputs changed"; fi
endef
.PHONY: FORCE
FORCE:

define level_rules
# $(1): level name
$(1)_RESULTS := $(PROJECT_DIR)/build/$(1)/results/asap7/$(1)/base
$(1)_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
  WORK_HOME=$(PROJECT_DIR)/build/$(1) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$$$$(FLOW_DONT_USE)' \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: synth-$(1) floorplan-$(1) place-$(1) check-floorplan-$(1) check-final-$(1) cts-$(1) route-$(1) final-$(1) views-$(1) equiv-place-$(1) equiv-final-$(1) clean-$(1)
synth-$(1): $(PROJECT_DIR)/build/$(1)/synth/$(1).v

$(call content_stamp_rule,$(PROJECT_DIR)/build/$(1)/stamps/synth,$(call rtl_files,$(1)) $(PROJECT_DIR)/constraints/$(1).sdc $(SYNTH_SCRIPT))
$(call content_stamp_rule,$(PROJECT_DIR)/build/$(1)/stamps/sdc,$(PROJECT_DIR)/constraints/$(1).sdc)
$(call content_stamp_rule,$(PROJECT_DIR)/build/$(1)/stamps/place,$(PLACE_SETTINGS) $(wildcard $(PROJECT_DIR)/flow/$(1)/*) $(PROJECT_DIR)/constraints/$(1).sdc)
$(call content_stamp_rule,$(PROJECT_DIR)/build/$(1)/stamps/cts,$(CTS_SETTINGS))

$(PROJECT_DIR)/build/$(1)/synth/$(1).v: $(PROJECT_DIR)/build/$(1)/stamps/synth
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
$$($(1)_RESULTS)/1_2_yosys.sdc: $(PROJECT_DIR)/build/$(1)/stamps/sdc
	mkdir -p $$(dir $$@)
	rm -f $$($(1)_RESULTS)/1_synth.* $$($(1)_RESULTS)/[23]_*
	cp $(PROJECT_DIR)/constraints/$(1).sdc $$@

# The stock flow does not see its hooks and settings change, so a change of
# them clears the stages from the first that they touch.
$(PROJECT_DIR)/build/$(1)/flow_settings.stamp: $(PROJECT_DIR)/build/$(1)/stamps/place
	rm -f $$($(1)_RESULTS)/[23456]_*
	mkdir -p $$(dir $$@)
	touch $$@
$(PROJECT_DIR)/build/$(1)/cts_settings.stamp: $(PROJECT_DIR)/build/$(1)/stamps/cts $(PROJECT_DIR)/build/$(1)/flow_settings.stamp
	rm -f $$($(1)_RESULTS)/[456]_*
	touch $$@

floorplan-$(1): $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc $(PROJECT_DIR)/build/$(1)/flow_settings.stamp
	$$($(1)_FLOW) floorplan

place-$(1): $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc $(PROJECT_DIR)/build/$(1)/flow_settings.stamp
	$$($(1)_FLOW) place_repair_timing
	$$($(1)_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/place_checks.tcl RUN_LOG_NAME_STEM=3_7_place_checks
	$$($(1)_FLOW) 2_floorplan.odb.def 3_3_place_gp.odb.def 3_5_place_dp.odb.def
	$(MAKE) --no-print-directory check-floorplan-$(1)

check-floorplan-$(1):
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py $(1) --revision $(FIE_REVISION) \
	  --def $$($(1)_RESULTS)/3_6_place_repair_timing.def \
	  --flow-config $(PROJECT_DIR)/flow/$(1)/config.mk

# The stock tree step starts from 3_place.odb, which the flow would copy from
# detailed placement without its timing repair, so the repaired placement is
# put there instead, and the later stages go with the old one.
$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_6_place_repair_timing.odb
	rm -f $$($(1)_RESULTS)/[456]_*
	cp $$< $$@

cts-$(1): place-$(1) $$($(1)_RESULTS)/3_place.odb $(PROJECT_DIR)/build/$(1)/cts_settings.stamp
	$$($(1)_FLOW) -o $$($(1)_RESULTS)/3_place.odb cts

route-$(1): cts-$(1)
	$$($(1)_FLOW) -o $$($(1)_RESULTS)/3_place.odb route

# Final files under stable names, for sign-off and the top. The flow streams the GDS again at every
# make, so a GDS whose layout is unchanged is kept (final_gds.py): sign-off runs name the GDS they judged.
$(1)_FINAL := $(PROJECT_DIR)/build/$(1)/final
final-$(1): route-$(1)
	$$($(1)_FLOW) -o $$($(1)_RESULTS)/3_place.odb finish
	mkdir -p $$($(1)_FINAL)
	cp $$($(1)_RESULTS)/6_final.odb $$($(1)_FINAL)/$(1).odb
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_FINAL)/$(1).def
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_FINAL)/$(1).v
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_FINAL)/$(1).sdc
	cp $$($(1)_RESULTS)/6_final.spef $$($(1)_FINAL)/$(1).spef
	$(PYTHON) $(PROJECT_DIR)/scripts/final_gds.py $$($(1)_RESULTS)/6_final.gds $$($(1)_FINAL)/$(1).gds
	$(MAKE) --no-print-directory check-final-$(1)

# The chains are stitched again after the clock tree, and utilization is a
# target of the final netlist, so the final layout is checked too.
check-final-$(1):
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py $(1) --final --revision $(FIE_REVISION) \
	  --def $$($(1)_FINAL)/$(1).def \
	  --flow-config $(PROJECT_DIR)/flow/$(1)/config.mk

# Abstract and timing views, one session a corner, from constraints without
# the input drivers, which the view would count into every arc
$(1)_VIEWS := $(PROJECT_DIR)/build/$(1)/views
views-$(1): final-$(1)
	mkdir -p $$($(1)_VIEWS)
	sed '/set_driving_cell/d' $(PROJECT_DIR)/constraints/$(1).sdc > $$($(1)_VIEWS)/$(1).sdc
	for corner in $(VIEW_CORNERS); do \
	  $$($(1)_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_$$$$corner \
	    VIEW_CORNER=$$$$corner VIEW_ODB=$$($(1)_FINAL)/$(1).odb VIEW_SPEF=$$($(1)_FINAL)/$(1).spef \
	    VIEW_SDC=$$($(1)_VIEWS)/$(1).sdc VIEW_DIR=$$($(1)_VIEWS) || exit 1; \
	done

# Equivalence with the RTL, of the placed or the final netlist
$(1)_EQUIV := $(PROJECT_DIR)/build/$(1)/equiv
equiv-place-$(1) equiv-final-$(1): equiv-%-$(1):
	rm -rf $$($(1)_EQUIV)/$$*
	mkdir -p $$($(1)_EQUIV)/$$*/in
	$$($(1)_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/equivalence_netlist.tcl \
	  RUN_LOG_NAME_STEM=equivalence_netlist_$$* EQUIV_NETLIST=$$($(1)_EQUIV)/$$*/in/netlist.v \
	  EQUIV_ODB=$$(if $$(filter place,$$*),$$($(1)_RESULTS)/3_6_place_repair_timing.odb,$$($(1)_FINAL)/$(1).odb)
	$$(call run_equivalence,$(1),$$($(1)_EQUIV)/$$*)
equiv-place-$(1): place-$(1)
equiv-final-$(1): final-$(1)

clean-$(1):
	rm -rf $(PROJECT_DIR)/build/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

test-floorplan-check:
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --cases $(PROJECT_DIR)/tests/cases/floorplan \
	  --def $(fie_slice_RESULTS)/3_6_place_repair_timing.def \
	  --flow-config $(PROJECT_DIR)/flow/fie_slice/config.mk

# The top level and the landing check, when their files are present
-include $(PROJECT_DIR)/flow/fie_top/top.mk
-include $(PROJECT_DIR)/flow/ci.mk
-include $(PROJECT_DIR)/flow/checks.mk
-include $(PROJECT_DIR)/flow/signoff.mk
-include $(PROJECT_DIR)/flow/drop.mk
-include $(PROJECT_DIR)/flow/handoff.mk
