# Every level of both revisions from a clean checkout to GDS, then sign-off at
# each level and the project's own checks. One whole sign-off runs at a time,
# partitions first, because the top's check 'levels' reads their runs.

SIGNOFF_OUT := $(PROJECT_DIR)/build/signoff

# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-build signoff-fie_slice signoff-fie_observer signoff-fie_top signoff-own

signoff: signoff-fie_top signoff-own drop-signoff

signoff-build:
	$(MAKE) --no-print-directory final-fie_slice views-fie_slice
	$(MAKE) --no-print-directory final-fie_observer views-fie_observer
	$(MAKE) --no-print-directory eco-fie_top

signoff-fie_slice: signoff-build
	signoff run signoff/fie_slice.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fie_slice

signoff-fie_observer: signoff-fie_slice
	signoff run signoff/fie_observer.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fie_observer

signoff-fie_top: signoff-fie_observer
	signoff run signoff/fie_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fie_top

signoff-own: signoff-build
	$(MAKE) --no-print-directory scan-shift xcheck xcheck-netlist targets flat-timing
