# Own checks beside sign-off, included from the Makefile after its own rules

include $(PROJECT_DIR)/tools/sim.mk

CHECKS_DIR := $(PROJECT_DIR)/build/checks
CHECK_LEVELS := fie_slice fie_observer fie_top
CHECK_THREADS := 4

.PHONY: scan-shift xcheck xcheck-netlist targets top-cells route-regions test-scan-shift test-xcheck test-targets clean-checks
scan-shift: $(addprefix scan-shift-,$(CHECK_LEVELS))
xcheck: $(addprefix xcheck-rtl-,$(CHECK_LEVELS))
xcheck-netlist: $(addprefix xcheck-netlist-,$(CHECK_LEVELS))

# Layouts of each level: the final one where it exists, else the placed one
level_results = $(PROJECT_DIR)/build/$(1)/results/asap7/$(1)/base
level_def = $(firstword $(wildcard $(PROJECT_DIR)/build/$(1)/final/$(1).def) \
  $(call level_results,$(1))/3_6_place_repair_timing.def)
level_netlist = $(or $(wildcard $(PROJECT_DIR)/build/$(1)/final/$(1).v),$(CHECKS_DIR)/netlist/$(1).v)
level_chains = $(call level_results,$(1))/scan_chains.txt

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CHECK_PARTITION_LEFS := $(PROJECT_DIR)/build/fie_top/views/fie_slice.lef $(PROJECT_DIR)/build/fie_top/views/fie_observer.lef

# Netlists written from a DEF, for a level that has no final netlist yet
define netlist_rule
# $(1): level
$(CHECKS_DIR)/netlist/$(1).v: $(call level_def,$(1)) $(PROJECT_DIR)/scripts/netlist_from_def.tcl
	mkdir -p $$(dir $$@)
	NETLIST_LEFS="$(TECH_LEF) $(CELL_LEFS) $(if $(filter fie_top,$(1)),$(CHECK_PARTITION_LEFS))" \
	NETLIST_DEF=$$< NETLIST_VERILOG=$$@ \
	  $(PNR_EXE) -exit -threads $(CHECK_THREADS) $(PROJECT_DIR)/scripts/netlist_from_def.tcl \
	  > $(CHECKS_DIR)/netlist/$(1).log 2>&1 || { tail -20 $(CHECKS_DIR)/netlist/$(1).log; exit 1; }
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call netlist_rule,$(level))))

# Cell models
# The kit's models are for its RVT cells, so each Vt gets a renamed copy, with its own names for the
# shared primitives. Flop and latch outputs get 50 ps, because with the models' delays left out a
# flop behind a deeper clock branch could take its neighbour's new bit in the same edge.
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_VERILOG)/asap7sc7p5t_$(group)_RVT_*.v))
CELL_MODELS := $(CHECKS_DIR)/cells/cells_L.v $(CHECKS_DIR)/cells/cells_SL.v

$(CHECKS_DIR)/cells/cells_%.v: $(KIT_MODELS)
	mkdir -p $(dir $@)
	sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/altos_/altos_$*_/g' \
	  -e 's/^(\s*)buf \((QN?), /\1buf #0.05 (\2, /' $(KIT_MODELS) > $@

# A level's netlist runs with the partitions' netlists under it
SRAM_MODEL := $(PROJECT_DIR)/tb/models/fakeram_256x64.sv
gate_sources = $(CELL_MODELS) $(SRAM_MODEL) \
  $(if $(filter fie_top,$(1)),$(call level_netlist,fie_slice) $(call level_netlist,fie_observer)) $(call level_netlist,$(1))

# Scan shift through every chain of a level's netlist
scan_dir = $(CHECKS_DIR)/scan/$(1)
scan_blocks = $(if $(filter fie_top,$(1)),$(foreach part,fie_slice fie_observer,$(part)=$(call level_chains,$(part))))
scan_defines = SCAN_DUT=$(1) $(if $(filter fie_top,$(1)),SCAN_CLK_REG)
STACK_ORDER := u_slice0,u_slice1,u_slice2,u_slice3,u_observer
scan_order = $(if $(filter fie_top,$(1)),--order $(STACK_ORDER))

define scan_rules
# $(1): level
$(call scan_dir,$(1))/scan_expect.svh: $(call level_netlist,$(1)) $(call level_chains,$(1)) \
    $(foreach block,$(call scan_blocks,$(1)),$(lastword $(subst =, ,$(block)))) $(PROJECT_DIR)/scripts/scan_shift_expect.py
	mkdir -p $$(dir $$@)
	$(PYTHON) $(PROJECT_DIR)/scripts/scan_shift_expect.py --netlist $(call level_netlist,$(1)) \
	  --chains $(call level_chains,$(1)) $(addprefix --block ,$(call scan_blocks,$(1))) $(call scan_order,$(1)) \
	  --output $$@

.PHONY: scan-shift-$(1)
scan-shift-$(1): $(call scan_dir,$(1))/scan_expect.svh $(call gate_sources,$(1))
	@echo "scan shift of $(1) on $(call level_netlist,$(1))"
	$(call sim_scan_shift,$(call scan_dir,$(1)),$(call gate_sources,$(1)),$(call scan_defines,$(1))); \
	  status=$$$$?; grep -v warning $(call scan_dir,$(1))/scan_shift.log | tail -12; exit $$$$status
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_rules,$(level))))

# Bad netlists: one scan link cut in the slice, which must break exactly one chain, and the top's
# lockup latch made a buffer, which must break chain 0 behind the clk_reg segment
define scan_case_rules
# $(1): case, $(2): level, $(3): message that the bench must print
.PHONY: test-scan-shift-$(1)
test-scan-shift-$(1): $(call scan_dir,$(2))/scan_expect.svh $(call gate_sources,$(2))
	mkdir -p $(CHECKS_DIR)/scan/$(1)
	cp $$< $(CHECKS_DIR)/scan/$(1)/scan_expect.svh
	sed -f $(PROJECT_DIR)/tests/cases/scan/$(1).sed $(call level_netlist,$(2)) > $(CHECKS_DIR)/scan/$(1)/$(2).v
	cmp -s $(call level_netlist,$(2)) $(CHECKS_DIR)/scan/$(1)/$(2).v && { echo "scan shift: $(1) no longer applies"; exit 1; } || true
	if $(call sim_scan_shift,$(CHECKS_DIR)/scan/$(1),$(filter-out $(call level_netlist,$(2)),$(call gate_sources,$(2))) \
	    $(CHECKS_DIR)/scan/$(1)/$(2).v,$(call scan_defines,$(2))); then echo "scan shift: $(1) was not found"; exit 1; fi
	grep -v warning $(CHECKS_DIR)/scan/$(1)/scan_shift.log | tail -12
	grep -q '$(3)' $(CHECKS_DIR)/scan/$(1)/scan_shift.log
	grep -q 'SCAN FAIL: 1 of 8 chains broken' $(CHECKS_DIR)/scan/$(1)/scan_shift.log
	@echo "test-scan-shift-$(1): found"
endef

$(eval $(call scan_case_rules,cut_link,fie_slice,SCAN FAIL chain))
$(eval $(call scan_case_rules,no_lockup,fie_top,SCAN FAIL chain 0 at))
test-scan-shift: test-scan-shift-cut_link test-scan-shift-no_lockup

# Four-state reset check on each level's RTL, packages first, and on its netlists
xcheck_rtl = $(sort $(foreach level,$(if $(filter fie_top,$(1)),$(CHECK_LEVELS),$(1)),$(call rtl_files,$(level))))
xcheck_sources = $(filter %_pkg.sv,$(call xcheck_rtl,$(1))) $(filter-out %_pkg.sv,$(call xcheck_rtl,$(1))) \
  $(SRAM_MODEL) $(PROJECT_DIR)/tb/models/ICGx1_ASAP7_75t_L.sv
xcheck_bench = xcheck_$(patsubst fie_%,%,$(1))_tb

define xcheck_rules
# $(1): level, $(2): rtl or netlist, $(3): sources, $(4): further simulator options
.PHONY: xcheck-$(2)-$(1)
xcheck-$(2)-$(1): $(3) $(PROJECT_DIR)/tests/xcheck/$(call xcheck_bench,$(1)).sv
	mkdir -p $(CHECKS_DIR)/xcheck/$(2)/$(1)
	@echo "four-state check of $(1) on $(or $(filter %/$(1).v,$(3)),its RTL)"
	$(call sim_xcheck,$(CHECKS_DIR)/xcheck/$(2)/$(1),$(call xcheck_bench,$(1)),$(3),$(4)); \
	  status=$$$$?; grep -v warning $(CHECKS_DIR)/xcheck/$(2)/$(1)/xcheck.log | tail -22; exit $$$$status
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call xcheck_rules,$(level),rtl,$(call xcheck_sources,$(level)))))
$(foreach level,$(CHECK_LEVELS),$(eval $(call xcheck_rules,$(level),netlist,$(call gate_sources,$(level)),$(SIM_GATE_OPTIONS))))

# A slice whose fault queue misses one reset must fail
BAD_RTL_DIR := $(CHECKS_DIR)/xcheck/bad
BAD_QUEUE := $(PROJECT_DIR)/rtl/slice/fie_slice_queue.sv
BAD_SOURCES = $(patsubst $(BAD_QUEUE),$(BAD_RTL_DIR)/fie_slice_queue.sv,$(call xcheck_sources,fie_slice))
test-xcheck: $(call xcheck_sources,fie_slice)
	mkdir -p $(BAD_RTL_DIR)
	sed -f $(PROJECT_DIR)/tests/cases/xcheck/queue_no_reset.sed $(BAD_QUEUE) > $(BAD_RTL_DIR)/fie_slice_queue.sv
	cmp -s $(BAD_QUEUE) $(BAD_RTL_DIR)/fie_slice_queue.sv && { echo "xcheck: the case no longer applies"; exit 1; } || true
	if $(call sim_xcheck,$(BAD_RTL_DIR),xcheck_slice_tb,$(BAD_SOURCES)); then \
	  echo "xcheck: the missing reset was not found"; exit 1; fi
	grep -v warning $(BAD_RTL_DIR)/xcheck.log | tail -6
	grep -q 'XCHECK FAIL at .*: ql_ready is x' $(BAD_RTL_DIR)/xcheck.log
	@echo "test-xcheck: the missing reset was found"

# Targets that sign-off does not measure. The segment latency comes from a workload run of the
# testbench, unless BENCH_LOG names another log, such as sign-off's.
BENCH_LOG ?= $(CHECKS_DIR)/bench/workload.log
BENCH_SOURCES = $$($(PYTHON) -c "import json; d = json.load(open('designs/fie_top.json')); \
  print(' '.join(d['files'] + d['bench']['files']))") tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv

$(CHECKS_DIR)/bench/workload.log: $(PROJECT_DIR)/designs/fie_top.json \
    $(wildcard $(PROJECT_DIR)/rtl/*/*.sv $(PROJECT_DIR)/tb/*.sv $(PROJECT_DIR)/tb/*.svh $(PROJECT_DIR)/tb/models/*.sv)
	mkdir -p $(dir $@)
	$(call sim_bench,$@.partial,$(BENCH_SOURCES)) || { grep -v warning $@.partial | tail -20; exit 1; }
	mv $@.partial $@

targets: $(BENCH_LOG)
	$(PYTHON) $(PROJECT_DIR)/scripts/targets.py \
	  $(foreach level,fie_slice fie_observer,--partition $(level)=$(call level_def,$(level))) \
	  --top $(call level_def,fie_top) $(addprefix --lef ,$(CELL_LEFS) $(CHECK_PARTITION_LEFS)) --bench-log $(BENCH_LOG) \
	  --revision $(FIE_REVISION)

# The top's placed cells by kind, for the plan's levels table
top-cells:
	$(PYTHON) $(PROJECT_DIR)/scripts/top_cell_kinds.py --def $(call level_def,fie_top) \
	  $(addprefix --lef ,$(CELL_LEFS) $(CHECK_PARTITION_LEFS)) --detail

# The top's routed wire by net group (obs_, rb_, the rest), region and layer, for the plan
route-regions:
	$(PYTHON) $(PROJECT_DIR)/scripts/route_regions.py $(call level_def,fie_top) $(CHECK_PARTITION_LEFS)

# Each case must be reported as a miss: in the base revision a partition
# over 55%, and in the final netlist's revision one over and one far under
TARGET_CASES := $(PROJECT_DIR)/tests/cases/targets
test-targets:
	mkdir -p $(CHECKS_DIR)/targets
	if $(PYTHON) $(PROJECT_DIR)/scripts/targets.py --partition partition_case=$(TARGET_CASES)/partition.def \
	    --top $(TARGET_CASES)/top.def --lef $(TARGET_CASES)/cells.lef --bench-log $(TARGET_CASES)/bench.log \
	    --revision base > $(CHECKS_DIR)/targets/cases.log; then \
	  echo "targets: the cases passed"; exit 1; fi
	if $(PYTHON) $(PROJECT_DIR)/scripts/targets.py --partition partition_case=$(TARGET_CASES)/partition.def \
	    --partition partition_low=$(TARGET_CASES)/partition_low.def --lef $(TARGET_CASES)/cells.lef \
	    --bench-log $(TARGET_CASES)/bench.log --revision drop > $(CHECKS_DIR)/targets/cases_drop.log; then \
	  echo "targets: the final netlist's cases passed"; exit 1; fi
	cat $(CHECKS_DIR)/targets/cases.log $(CHECKS_DIR)/targets/cases_drop.log
	while read -r miss; do \
	  grep -q "MISS  $$miss" $(CHECKS_DIR)/targets/cases.log || { echo "targets: not reported: $$miss"; exit 1; }; \
	done < $(TARGET_CASES)/expected_misses.txt
	while read -r miss; do \
	  grep -q "MISS  $$miss" $(CHECKS_DIR)/targets/cases_drop.log || { echo "targets: not reported: $$miss"; exit 1; }; \
	done < $(TARGET_CASES)/expected_misses_drop.txt
	@echo "test-targets: every case was reported"

# Layout pictures for the documents; doc/pictures holds copies of them
PICTURE_DIR := $(PROJECT_DIR)/build/pictures
picture_width = $(if $(filter fie_top,$(1)),160,360)
.PHONY: pictures
pictures: $(addprefix $(PICTURE_DIR)/,$(addsuffix .png,$(CHECK_LEVELS)))
define picture_rule
# $(1): level
$(PICTURE_DIR)/$(1).png: $(PROJECT_DIR)/build/$(1)/final/$(1).def $(PROJECT_DIR)/scripts/layout_picture.tcl
	mkdir -p $$(dir $$@)
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(if $(filter fie_top,$(1)),$(CHECK_PARTITION_LEFS))" DEF=$$< PNG=$$@ \
	  WIDTH=$(call picture_width,$(1)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit $(PROJECT_DIR)/scripts/layout_picture.tcl \
	  > $(PICTURE_DIR)/$(1).log 2>&1 || { tail -20 $(PICTURE_DIR)/$(1).log; exit 1; }
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call picture_rule,$(level))))

clean-checks:
	rm -rf $(CHECKS_DIR)
