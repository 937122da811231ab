# Tool paths and invocations; every other make file and flow setting stays tool-neutral

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# The stock flow runs on the place-and-route tool through its OpenROAD entry.
export OPENROAD_EXE := $(PNR_EXE)

SYNTH_SCRIPT := $(PROJECT_DIR)/tools/synth.tcl

# Synthesis of one level into $(SYNTH_DIR). An SDC line that synthesis could
# not run only warns there (SDC-002), so the log is searched and the step fails.
define run_synthesis
	mkdir -p $(SYNTH_DIR)
	cd $(PROJECT_DIR) && $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E 'SDC-002\] [^ ]*\.sdc:' $(SYNTH_DIR)/synth.log; then \
	  echo "synthesis: a constraint was not applied"; exit 1; fi
	@grep -E 'FLOW-040|clock gates kept' $(SYNTH_DIR)/synth.log
endef

# Equivalence of a layout netlist with the RTL: $(1) level, $(2) job folder,
# whose in/netlist.v is already written. The reference is the RTL without
# its scan outputs, and synthesis's stages guide the search. eqcheck refuses
# a path through a symbolic link and inputs in its working folder, so it runs
# in the real folder with its inputs one folder below. Only exit 0 passes.
EQUIV_TEMPLATE := $(PROJECT_DIR)/tools/equivalence.yaml
EQUIV_WALL_S ?= 1800
define run_equivalence
	cd $(PROJECT_DIR) && $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(2)/in/reference.v --findings $(2)/reference_findings.txt \
	  $(call rtl_files,$(1)) > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
	cp -r $(PROJECT_DIR)/build/$(1)/synth/stages $(2)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
	  -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(NUM_CORES)|' $(EQUIV_TEMPLATE) > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -5 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef
comma := ,
space := $(subst x, ,x)
