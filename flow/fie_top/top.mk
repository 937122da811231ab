# fie_top through placement, in build/fie_top; included after the partitions' rules, whose variables it uses

TOP_BUILD := $(PROJECT_DIR)/build/fie_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/fie_top/base
TOP_VIEWS := $(TOP_BUILD)/views
PARTITIONS := fie_slice fie_observer

# Partition views. The partition flow writes its own abstract and one Liberty view per corner into
# build/PARTITION/views; until it has, interim views are made here from its placed database.
partition_results = $(PROJECT_DIR)/build/$(1)/results/asap7/$(1)/base
partition_views = $(PROJECT_DIR)/build/$(1)/views
partition_final = $(wildcard $(call partition_views,$(1))/$(1).lef)
VIEW_CORNERS := slow typical fast
TOP_VIEW_FILES := $(foreach p,$(PARTITIONS),$(TOP_VIEWS)/$(p).lef $(foreach c,$(VIEW_CORNERS),$(TOP_VIEWS)/$(p)_$(c).lib))

define partition_view_rules
# $(1): partition
ifneq ($(call partition_final,$(1)),)
$(TOP_VIEWS)/$(1).lef: $(call partition_views,$(1))/$(1).lef
	mkdir -p $$(dir $$@)
	cp $$< $$@
$(TOP_VIEWS)/$(1)_%.lib: $(call partition_views,$(1))/$(1)_%.lib
	mkdir -p $$(dir $$@)
	cp $$< $$@
else
$(TOP_VIEWS)/$(1).lef $(foreach c,$(VIEW_CORNERS),$(TOP_VIEWS)/$(1)_$(c).lib): \
    $(call partition_results,$(1))/3_6_place_repair_timing.odb $(PROJECT_DIR)/constraints/$(1).sdc \
    $(PROJECT_DIR)/flow/fie_top/partition_view.tcl
	mkdir -p $(TOP_VIEWS)
	sed '/set_driving_cell/d' $(PROJECT_DIR)/constraints/$(1).sdc > $(TOP_VIEWS)/$(1).sdc
	for corner in $(VIEW_CORNERS); do \
	  VIEW_DESIGN=$(1) VIEW_CORNER=$$$$corner VIEW_ODB=$$< VIEW_SDC=$(TOP_VIEWS)/$(1).sdc VIEW_DIR=$(TOP_VIEWS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) FIE_TOP_FLOW=$(PROJECT_DIR)/flow/fie_top FIE_MODE=func \
	  $(PNR_EXE) -exit -threads $(NUM_CORES) $(PROJECT_DIR)/flow/fie_top/partition_view.tcl \
	    > $(TOP_VIEWS)/$(1)_$$$$corner.log 2>&1 || { tail -20 $(TOP_VIEWS)/$(1)_$$$$corner.log; exit 1; }; \
	done
endif
endef

$(foreach p,$(PARTITIONS),$(eval $(call partition_view_rules,$(p))))

# Synthesis: the partitions' RTL only declares them; their slow views time them
TOP_RTL_ALL = $(sort $(foreach level,top slice observer,$(call rtl_files,fie_$(level))))
TOP_RTL = $(filter %_pkg.sv,$(TOP_RTL_ALL)) $(filter-out %_pkg.sv,$(TOP_RTL_ALL))

$(TOP_BUILD)/synth/fie_top.v: $(TOP_RTL) $(PROJECT_DIR)/constraints/fie_top.sdc \
    $(PROJECT_DIR)/tools/fie_top_synth.tcl $(TOP_VIEW_FILES)
	$(run_synthesis)
$(TOP_BUILD)/synth/fie_top.v: SYNTH_SCRIPT = $(PROJECT_DIR)/tools/fie_top_synth.tcl
$(TOP_BUILD)/synth/fie_top.v: export DESIGN_NAME = fie_top
$(TOP_BUILD)/synth/fie_top.v: export PLATFORM_DIR := $(PLATFORM_DIR)
$(TOP_BUILD)/synth/fie_top.v: export SYNTH_DIR = $(TOP_BUILD)/synth
$(TOP_BUILD)/synth/fie_top.v: export NUM_CORES := $(NUM_CORES)
$(TOP_BUILD)/synth/fie_top.v: export RTL_FILES = $(TOP_RTL)
$(TOP_BUILD)/synth/fie_top.v: export SDC_FILE = $(PROJECT_DIR)/constraints/fie_top.sdc
$(TOP_BUILD)/synth/fie_top.v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(TOP_BUILD)/synth/fie_top.v: export FIE_MODE = func
$(TOP_BUILD)/synth/fie_top.v: export PARTITION_LIBS = $(foreach p,$(PARTITIONS),$(TOP_VIEWS)/$(p)_slow.lib)
$(TOP_BUILD)/synth/fie_top.v: export PARTITION_LEFS = $(foreach p,$(PARTITIONS),$(TOP_VIEWS)/$(p).lef)

# Layout flow. It takes the netlist and constraints as its synthesis results. Make is told that the step
# ahead of them is done, not the results themselves, so that a new netlist still reruns every later step.
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/fie_top/config.mk WORK_HOME=$(TOP_BUILD) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$$(FLOW_DONT_USE)' \
  -o $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth/fie_top.v
	mkdir -p $(dir $@)
	cp $< $@
$(TOP_RESULTS)/1_2_yosys.sdc: $(PROJECT_DIR)/constraints/fie_top.sdc
	mkdir -p $(dir $@)
	cp $< $@

.PHONY: views-fie_top synth-fie_top floorplan-fie_top place-fie_top clean-fie_top
views-fie_top: $(TOP_VIEW_FILES)

synth-fie_top: $(TOP_BUILD)/synth/fie_top.v

floorplan-fie_top: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_VIEW_FILES)
	$(TOP_FLOW) floorplan

place-fie_top: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_VIEW_FILES)
	$(TOP_FLOW) place_repair_timing
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/fie_top/place_checks.tcl RUN_LOG_NAME_STEM=3_7_place_checks

clean-fie_top:
	rm -rf $(TOP_BUILD)
