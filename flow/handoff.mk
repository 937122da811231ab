# Views for chip integration: GDS, abstract LEF, Liberty per corner, netlist, parasitics and
# constraints of every level, in build/handoff/LEVEL. LEVEL.sdc is the flow's final one, and
# LEVEL_modes.sdc the project's, which sets func or shift by the variable FIE_MODE. LEVEL_scan_chains.txt
# lists each chain's flops in shift order.

HANDOFF_DIR := $(PROJECT_DIR)/build/handoff
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff $(addprefix handoff-,fie_slice fie_observer fie_top) views-handoff-fie_top
handoff: $(addprefix handoff-,fie_slice fie_observer fie_top)

define handoff_copy
# $(1): level, $(2): final folder, $(3): views folder, $(4): scan chain list
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	for kind in gds v spef sdc; do cp $(2)/$(1).$$kind $(HANDOFF_DIR)/$(1)/ || exit 1; done
	cp $(PROJECT_DIR)/constraints/$(1).sdc $(HANDOFF_DIR)/$(1)/$(1)_modes.sdc
	cp $(3)/$(1).lef $(HANDOFF_DIR)/$(1)/
	for corner in $(HANDOFF_CORNERS); do cp $(3)/$(1)_$$corner.lib $(HANDOFF_DIR)/$(1)/ || exit 1; done
	cp $(4) $(HANDOFF_DIR)/$(1)/$(1)_scan_chains.txt
endef

handoff-fie_slice: views-fie_slice
	$(call handoff_copy,fie_slice,$(fie_slice_FINAL),$(fie_slice_VIEWS),$(fie_slice_RESULTS)/scan_chains.txt)

handoff-fie_observer: views-fie_observer
	$(call handoff_copy,fie_observer,$(fie_observer_FINAL),$(fie_observer_VIEWS),$(fie_observer_RESULTS)/scan_chains.txt)

# The top's own views, one session a corner as for the partitions. Its settings name no typical
# libraries, so they are given here, the partitions' typical views among them. They are written from
# the top as finished by its last stage, the slew ECO.
TOP_HANDOFF_VIEWS := $(TOP_BUILD)/handoff_views
TOP_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $(TOP_VIEWS)/fie_slice_typical.lib $(TOP_VIEWS)/fie_observer_typical.lib
views-handoff-fie_top: eco-fie_top
	mkdir -p $(TOP_HANDOFF_VIEWS)
	sed '/set_driving_cell/d' $(PROJECT_DIR)/constraints/fie_top.sdc > $(TOP_HANDOFF_VIEWS)/fie_top.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)' VIEW_CORNER=$$corner VIEW_ODB=$(TOP_FINAL)/fie_top.odb \
	    VIEW_SPEF=$(TOP_FINAL)/fie_top.spef VIEW_SDC=$(TOP_HANDOFF_VIEWS)/fie_top.sdc \
	    VIEW_DIR=$(TOP_HANDOFF_VIEWS) || exit 1; \
	done

handoff-fie_top: views-handoff-fie_top
	$(call handoff_copy,fie_top,$(TOP_FINAL),$(TOP_HANDOFF_VIEWS),$(TOP_RESULTS)/scan_chains.txt)
