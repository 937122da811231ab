# fie_top from synthesis to its final layout and flat timing, in build/fie_top; included after the
# partitions' rules, whose variables it uses

TOP_BUILD := $(PROJECT_DIR)/build/fie_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/fie_top/base
TOP_VIEWS := $(TOP_BUILD)/views
PARTITIONS := fie_slice fie_observer

# A layout repeats exactly only at the same thread count, so the top's is
# pinned, as the partitions' is (NUM_CORES, 4).
TOP_NUM_CORES := 8

# Partition views: the abstract and one Liberty view per corner, from the partition flow. The partition
# writes its final layout and then its views, so a copy is taken only while the abstract's outline
# matches the final DEF. The partition writes its views again at every make, so a file is copied only
# where its content differs, and the top is laid out again only for a changed partition.
partition_views = $(PROJECT_DIR)/build/$(1)/views
partition_def = $(PROJECT_DIR)/build/$(1)/final/$(1).def
VIEW_CORNERS := slow typical fast
partition_view_files = $(1).lef $(foreach c,$(VIEW_CORNERS),$(1)_$(c).lib)
TOP_VIEW_FILES := $(foreach p,$(PARTITIONS),$(addprefix $(TOP_VIEWS)/,$(call partition_view_files,$(p))))

define partition_view_rules
# $(1): partition
$(addprefix $(TOP_VIEWS)/,$(call partition_view_files,$(1))) &: \
    $(addprefix $(call partition_views,$(1))/,$(call partition_view_files,$(1))) $(call partition_def,$(1))
	@lef=$$$$(awk '/^ *SIZE/ {print $$$$2 * 1000, $$$$4 * 1000; exit}' $(call partition_views,$(1))/$(1).lef); \
	def=$$$$(awk '/^DIEAREA/ {print $$$$7, $$$$8; exit}' $(call partition_def,$(1))); \
	if [ "$$$$lef" != "$$$$def" ]; then \
	  echo "$(1): abstract outline $$$$lef differs from the final DEF $$$$def; the partition is being rebuilt"; exit 1; fi
	mkdir -p $(TOP_VIEWS)
	for file in $(call partition_view_files,$(1)); do \
	  cmp -s $(call partition_views,$(1))/$$$$file $(TOP_VIEWS)/$$$$file || \
	    cp $(call partition_views,$(1))/$$$$file $(TOP_VIEWS)/ || exit 1; \
	done
endef

$(foreach p,$(PARTITIONS),$(eval $(call partition_view_rules,$(p))))

# Synthesis: the partitions' RTL only declares them; their slow views time them
TOP_RTL_ALL = $(sort $(foreach level,top slice observer,$(call rtl_files,fie_$(level))))
TOP_RTL = $(filter %_pkg.sv,$(TOP_RTL_ALL)) $(filter-out %_pkg.sv,$(TOP_RTL_ALL))

# Committed inputs count by content (content_stamp_rule in the Makefile), built ones by date
$(eval $(call content_stamp_rule,$(TOP_BUILD)/stamps/synth,$(TOP_RTL) $(PROJECT_DIR)/constraints/fie_top.sdc \
  $(PROJECT_DIR)/tools/fie_top_synth.tcl))
$(eval $(call content_stamp_rule,$(TOP_BUILD)/stamps/sdc,$(PROJECT_DIR)/constraints/fie_top.sdc))

$(TOP_BUILD)/synth/fie_top.v: $(TOP_BUILD)/stamps/synth $(TOP_VIEW_FILES)
	$(run_synthesis)
$(TOP_BUILD)/synth/fie_top.v: SYNTH_SCRIPT = $(PROJECT_DIR)/tools/fie_top_synth.tcl
$(TOP_BUILD)/synth/fie_top.v: export DESIGN_NAME = fie_top
$(TOP_BUILD)/synth/fie_top.v: export PLATFORM_DIR := $(PLATFORM_DIR)
$(TOP_BUILD)/synth/fie_top.v: export SYNTH_DIR = $(TOP_BUILD)/synth
$(TOP_BUILD)/synth/fie_top.v: export NUM_CORES := $(TOP_NUM_CORES)
$(TOP_BUILD)/synth/fie_top.v: export RTL_FILES = $(TOP_RTL)
$(TOP_BUILD)/synth/fie_top.v: export SDC_FILE = $(PROJECT_DIR)/constraints/fie_top.sdc
$(TOP_BUILD)/synth/fie_top.v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(TOP_BUILD)/synth/fie_top.v: export FIE_MODE = func
$(TOP_BUILD)/synth/fie_top.v: export PARTITION_LIBS = $(foreach p,$(PARTITIONS),$(TOP_VIEWS)/$(p)_slow.lib)
$(TOP_BUILD)/synth/fie_top.v: export PARTITION_LEFS = $(foreach p,$(PARTITIONS),$(TOP_VIEWS)/$(p).lef)

# Layout flow. It takes the netlist and constraints as its synthesis results. Make is told that the step
# ahead of them is done, not the results themselves, so that a new netlist still reruns every later step.
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/fie_top/config.mk WORK_HOME=$(TOP_BUILD) \
  NUM_CORES=$(TOP_NUM_CORES) DONT_USE_CELLS='$$(FLOW_DONT_USE)' \
  -o $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth/fie_top.v
	mkdir -p $(dir $@)
	cp $< $@
$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_BUILD)/stamps/sdc
	mkdir -p $(dir $@)
	cp $(PROJECT_DIR)/constraints/fie_top.sdc $@

# Later stages go on from the database of the stage before. The stock tree step starts from 3_place.odb,
# which the flow would copy from detailed placement without its timing repair, so the repaired placement
# is put there instead. A changed hook clears the stages from the first that it touches.
TOP_PLACED := $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_STAGE_FLOW = $(TOP_FLOW) -o $(TOP_RESULTS)/3_place.odb
TOP_CTS_HOOKS := $(PROJECT_DIR)/flow/fie_top/clock_tree_post.tcl $(PROJECT_DIR)/flow/fie_top/scan_restitch.tcl \
  $(PROJECT_DIR)/flow/fie_top/global_route_post.tcl
TOP_PLACE_SETTINGS := $(filter-out $(TOP_CTS_HOOKS) %/flat_timing.tcl %/power_sources.toml %/eco_slew.tcl, \
  $(wildcard $(PROJECT_DIR)/flow/fie_top/*)) $(PROJECT_DIR)/flow/scripts/scan_swap.tcl $(wildcard $(PROJECT_DIR)/tools/fie_top_*.tcl) \
  $(PROJECT_DIR)/constraints/fie_top.sdc

$(eval $(call content_stamp_rule,$(TOP_BUILD)/stamps/place,$(TOP_PLACE_SETTINGS)))
$(eval $(call content_stamp_rule,$(TOP_BUILD)/stamps/cts,$(TOP_CTS_HOOKS)))

$(TOP_BUILD)/flow_settings.stamp: $(TOP_BUILD)/stamps/place
	rm -f $(TOP_RESULTS)/[23456]_*
	mkdir -p $(dir $@)
	touch $@

$(TOP_PLACED): $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_VIEW_FILES) $(TOP_BUILD)/flow_settings.stamp
	$(TOP_FLOW) place_repair_timing
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/fie_top/place_checks.tcl RUN_LOG_NAME_STEM=3_7_place_checks

$(TOP_RESULTS)/3_place.odb: $(TOP_PLACED)
	rm -f $(TOP_RESULTS)/[456]_*
	cp $< $@

$(TOP_BUILD)/cts_settings.stamp: $(TOP_BUILD)/stamps/cts $(TOP_BUILD)/flow_settings.stamp
	rm -f $(TOP_RESULTS)/[456]_*
	mkdir -p $(dir $@)
	touch $@

.PHONY: views-fie_top synth-fie_top floorplan-fie_top place-fie_top cts-fie_top route-fie_top final-fie_top
.PHONY: flat-timing clean-fie_top
views-fie_top: $(TOP_VIEW_FILES)

synth-fie_top: $(TOP_BUILD)/synth/fie_top.v

floorplan-fie_top: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_VIEW_FILES)
	$(TOP_FLOW) floorplan

place-fie_top: $(TOP_PLACED)

cts-fie_top: $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/cts_settings.stamp
	$(TOP_STAGE_FLOW) cts

route-fie_top: cts-fie_top
	$(TOP_STAGE_FLOW) route

# Final files under stable names, for sign-off and flat timing. The partitions' GDS is merged in. The
# flow streams the GDS again at every make, so a GDS whose layout is unchanged is kept (final_gds.py).
TOP_FINAL := $(TOP_BUILD)/final
final-fie_top: route-fie_top
	$(TOP_STAGE_FLOW) finish
	mkdir -p $(TOP_FINAL)
	for kind in odb def v sdc spef; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL)/fie_top.$$kind || exit 1; done
	$(PYTHON) $(PROJECT_DIR)/scripts/final_gds.py $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/fie_top.gds

# Slew repair by ECO on the routed top, in a flow variant of its own, as the last stage of either
# revision. Its finished files replace those in build/fie_top/final, and the flow's own stay in
# build/fie_top/pre_eco. It reports the pins over the slew limit that it found, normally none, and a
# later final-fie_top puts the flow's files back.
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/fie_top/eco
TOP_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco
.PHONY: eco-fie_top
eco-fie_top: final-fie_top
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $(TOP_ECO_RESULTS)/[56]_*
	cp $(TOP_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_eco_start.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_eco_start.sdc
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/fie_top/eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco_slew
	cp $(TOP_ECO_RESULTS)/5_eco_start.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(TOP_ECO_FLOW) -o $(TOP_ECO_RESULTS)/5_route.odb -o $(TOP_ECO_RESULTS)/5_route.sdc finish
	rm -rf $(TOP_BUILD)/pre_eco
	cp -r $(TOP_FINAL) $(TOP_BUILD)/pre_eco
	for kind in odb def v sdc spef; do cp $(TOP_ECO_RESULTS)/6_final.$$kind $(TOP_FINAL)/fie_top.$$kind || exit 1; done
	$(PYTHON) $(PROJECT_DIR)/scripts/final_gds.py $(TOP_ECO_RESULTS)/6_final.gds $(TOP_FINAL)/fie_top.gds

# Flat timing of the whole hierarchy from the final netlists and parasitics of every level, one session a
# corner. A session that ends without its closing line counts as failed.
STA_EXE ?= sta
FLAT_CORNERS := slow fast
flat-timing:
	mkdir -p $(TOP_BUILD)/flat
	status=0; for corner in $(FLAT_CORNERS); do \
	  FLAT_CORNER=$$corner FLAT_DIR=$(TOP_BUILD)/flat PROJECT_DIR=$(PROJECT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(STA_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $(PROJECT_DIR)/flow/fie_top/flat_timing.tcl \
	    > $(TOP_BUILD)/flat/$$corner.log 2>&1; \
	  grep '^flat timing' $(TOP_BUILD)/flat/$$corner.log; \
	  grep -q "^flat timing: $$corner corner met" $(TOP_BUILD)/flat/$$corner.log || status=1; \
	done; exit $$status

clean-fie_top:
	rm -rf $(TOP_BUILD)
