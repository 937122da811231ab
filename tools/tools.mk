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
