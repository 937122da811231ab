# The landing check: specification data, model, bench of both revisions, the
# slice's flow through placement with its equivalence proof, and the early
# sign-off of every level.

CI_OUT := $(PROJECT_DIR)/build/ci

.PHONY: check check-model check-own check-bench check-drop check-flow check-early

check: check-model check-own check-bench check-drop check-flow check-early

check-model:
	$(PYTHON) scripts/seeds.py --check > /dev/null
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) -m pytest -q tests/model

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
