# Simulator commands of the project's own checks, whose rules are in flow/checks.mk

SIM_THREADS ?= 4
SIM_TIME_LIMIT ?= 1800

# Netlists run from X with the cell models' timing left out
SIM_GATE_OPTIONS = -nospecify

# Scan shift bench on a netlist: $(1) run folder holding scan_expect.svh, $(2) netlist and model
# files, $(3) defines. It runs in that folder, so that its own expectations are the ones included.
sim_scan_shift = cd $(1) && timeout $(SIM_TIME_LIMIT) $(SIM_EXE) sim --threads $(SIM_THREADS) $(SIM_GATE_OPTIONS) \
  $(addprefix +define+,$(3)) +incdir+. $(2) $(PROJECT_DIR)/tests/scan/scan_shift_tb.sv \
  --top scan_shift_tb > $(1)/scan_shift.log 2>&1

# Four-state bench: $(1) run folder, $(2) bench module, $(3) sources, $(4) further options
sim_xcheck = cd $(1) && timeout $(SIM_TIME_LIMIT) $(SIM_EXE) sim --threads $(SIM_THREADS) --seed 1 $(4) \
  $(3) $(PROJECT_DIR)/tests/xcheck/$(2).sv --top $(2) > $(1)/xcheck.log 2>&1

# The testbench's workload run, from the project's root: $(1) log, $(2) sources
sim_bench = cd $(PROJECT_DIR) && timeout $(SIM_TIME_LIMIT) $(SIM_EXE) sim --threads $(SIM_THREADS) --seed 1 \
  +incdir+tb $(2) --top fie_tb +test=workload +seed=1 > $(1) 2>&1
