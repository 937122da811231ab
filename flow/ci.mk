# The landing check: specification data, model, bench of both revisions, the
# slice's flow through placement with its equivalence proof, and the early
# sign-off of every level.

CI_OUT := $(PROJECT_DIR)/build/ci
CI_PARTS := check-own check-bench check-drop check-early

.PHONY: check check-model check-own check-bench check-drop check-flow check-early

# After the model's tests, the four parts run side by side, each by a make of its own with its log in
# build/ci, because each takes minutes and none reads what another writes. The log of a part that
# fails is printed at its end.
check: check-model
	mkdir -p $(CI_OUT)
	set --; \
	for part in $(CI_PARTS); do \
	  $(MAKE) --no-print-directory $$part > $(CI_OUT)/$$part.log 2>&1 & set -- "$$@" $$!; \
	done; \
	status=0; \
	for part in $(CI_PARTS); do \
	  if wait $$1; then \
	    echo "$$part: passed"; tail -n 3 $(CI_OUT)/$$part.log; \
	  else \
	    echo "$$part: FAILED"; tail -n 40 $(CI_OUT)/$$part.log; status=1; \
	  fi; \
	  shift; \
	done; \
	exit $$status

check-model:
	$(PYTHON) scripts/seeds.py --check > /dev/null
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) -m pytest -q tests/model tests/scripts

check-own:
	$(MAKE) --no-print-directory xcheck test-xcheck test-targets

check-bench:
	signoff run signoff/fie_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench

check-drop:
	$(MAKE) --no-print-directory drop-bench

check-flow:
	$(MAKE) --no-print-directory place-fie_slice
	$(MAKE) --no-print-directory test-floorplan-check
	$(MAKE) --no-print-directory equiv-place-fie_slice

# The top's synthesis times the partitions by their views, so both partitions
# are built to their views first (about two minutes each).
check-early: check-flow
	$(MAKE) --no-print-directory views-fie_slice views-fie_observer
	$(MAKE) --no-print-directory synth-fie_top
	signoff run signoff/fie_slice.toml --early build/fie_slice/results/asap7/fie_slice/base/3_6_place_repair_timing.def --out $(CI_OUT)/early-fie_slice
	signoff run signoff/fie_observer.toml --early build/fie_observer/results/asap7/fie_observer/base/3_6_place_repair_timing.def --out $(CI_OUT)/early-fie_observer
	signoff run signoff/fie_top.toml --early build/fie_top/synth/fie_top.v --out $(CI_OUT)/early-fie_top
