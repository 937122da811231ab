# The final RTL drop: a copy of the frozen project with the patches of eco/drop applied, built by its
# own make in build/drop/src with the same scripts, outline and pins, and signed off from here.

DROP_PATCHES := $(sort $(wildcard $(PROJECT_DIR)/eco/drop/*.patch))
DROP_STAGE := $(PROJECT_DIR)/build/drop/stage
DROP_SRC := $(PROJECT_DIR)/build/drop/src
DROP_MAKE = $(MAKE) --no-print-directory -C $(DROP_SRC) FIE_REVISION=drop

.PHONY: drop-src drop-partitions drop-build drop-signoff drop-bench drop-handoff
.PHONY: drop-signoff-fie_slice drop-signoff-fie_observer drop-signoff-fie_top

# The copy is laid out afresh and then synchronized by content, so that only
# the files that the patches change get new dates in build/drop/src, and the
# drop's stages are rebuilt from the first that such a file touches.
drop-src:
	@test -n "$(DROP_PATCHES)" || { echo "drop: eco/drop holds no patch"; exit 1; }
	rm -rf $(DROP_STAGE)
	mkdir -p $(DROP_STAGE) $(DROP_SRC)
	cd $(PROJECT_DIR) && tar -c --exclude=./build --exclude=./.git . | tar -x -C $(DROP_STAGE)
	for patch in $(DROP_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(DROP_STAGE) < $$patch || exit 1; \
	done
	rsync -rlc --delete --exclude=/build $(DROP_STAGE)/ $(DROP_SRC)/

# The two partitions are independent, so they are built side by side, each
# by a make of its own, because a level's stages run only in order.
drop-partitions: drop-src
	$(DROP_MAKE) views-fie_slice > $(PROJECT_DIR)/build/drop/fie_slice.log 2>&1 & slice=$$!; \
	$(DROP_MAKE) views-fie_observer > $(PROJECT_DIR)/build/drop/fie_observer.log 2>&1; observer=$$?; \
	wait $$slice; slice=$$?; \
	tail -n 3 $(PROJECT_DIR)/build/drop/fie_slice.log $(PROJECT_DIR)/build/drop/fie_observer.log; \
	[ $$slice -eq 0 ] && [ $$observer -eq 0 ]

# The drop's top is finished by the slew ECO on its routed database
drop-build: drop-partitions
	$(DROP_MAKE) eco-fie_top

# The frozen table of each drop configuration compares with the base layout,
# which is built first.
drop-signoff-fie_slice: drop-build signoff-build
	signoff run signoff/fie_slice_drop.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fie_slice-drop

drop-signoff-fie_observer: drop-signoff-fie_slice
	signoff run signoff/fie_observer_drop.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fie_observer-drop

drop-signoff-fie_top: drop-signoff-fie_observer
	signoff run signoff/fie_top_drop.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fie_top-drop

drop-signoff: drop-signoff-fie_top
	$(DROP_MAKE) scan-shift xcheck xcheck-netlist targets flat-timing

# The drop's model tests, and its testbench on its RTL, for the landing check
drop-bench: drop-src
	$(DROP_MAKE) check-model
	signoff run signoff/fie_top_drop.toml --only lock,design,bench,coverage,mutants --out $(PROJECT_DIR)/build/ci/bench-drop

# The drop's hand-off views, in build/drop/src/build/handoff
drop-handoff: drop-build
	$(DROP_MAKE) handoff
