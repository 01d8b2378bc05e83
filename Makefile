# Passionflower-WRP: models, checks, flow and sign-off
PYTHON ?= python3
SIGNOFF_CORES ?= 8

.PHONY: all model model-check cases-check lint xcheck xcheck-selftest stall-mutants stall-mutants-selftest listed-mutants listed-mutants-selftest crossing-bounds crossing-bounds-selftest bench-signoff early ci signoff help

all: place

include flow/flow.mk
include flow/unit_size.mk
include flow/views.mk
include flow/power.mk

# Reference model
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/test_model.py --mutants

model:
	$(PYTHON) model/estimate.py
	$(PYTHON) model/make_cases.py

# The committed cases are what the model writes now
cases-check:
	rm -rf build/cases
	mkdir -p build/cases
	WRP_CASES_DIR=$(CURDIR)/build/cases $(PYTHON) model/make_cases.py > build/cases/make_cases.log
	for case in ref small origins negx gaze wide bottom; do \
		diff -r -q tests/cases/$$case build/cases/$$case || { echo "tests/cases/$$case is stale"; exit 1; }; \
	done

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Irtl $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
		tb/models/*.v --top-module wrp

# Four-state reset check, and the same check on a design without a reset
xcheck:
	tests/checks/xcheck.sh

xcheck-selftest:
	tests/checks/xcheck_selftest.sh

# Mutants of the stream stall flag, each of which the bench must catch
stall-mutants:
	tests/checks/stall_mutants.sh

stall-mutants-selftest:
	tests/checks/stall_mutants_selftest.sh

# Listed mutants of the plane edge clamps and the commit's copy wait, each of
# which some run of the bench must catch
listed-mutants:
	tests/checks/listed_mutants.sh

listed-mutants-selftest:
	tests/checks/listed_mutants_selftest.sh

# Commits around the end of an AHB reset with the clock domain crossings at
# their SDC bounds, and the same sweep on the module that lost them
crossing-bounds:
	tests/checks/crossing_bounds.sh

crossing-bounds-selftest:
	tests/checks/crossing_bounds_selftest.sh

# Sign-off checks that need only the sources
bench-signoff:
	signoff run signoff/wrp.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Constraints and taps on the placed database
early: $(FLOW_STAMPS)/place.done
	signoff run signoff/wrp.toml -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

ci: model-check cases-check lint xcheck xcheck-selftest crossing-bounds crossing-bounds-selftest listed-mutants listed-mutants-selftest bench-signoff place floorplan-check floorplan-check-bad early

# Every stage to GDS, the project's own checks, then the whole sign-off run
# The hand-off views read the sign-off run's extraction, so they follow it
# whatever its verdict, and the verdict is make's status.
signoff: $(FLOW_SIGNED_DONE) xcheck crossing-bounds crossing-bounds-selftest listed-mutants listed-mutants-selftest targets-check scan-shift scan-shift-selftest loop-final \
		flow-image-final flow-pictures
	signoff run signoff/wrp.toml -j $(SIGNOFF_CORES) --out build/signoff/full; \
		status=$$?; $(MAKE) --no-print-directory views views-read views-read-selftest loop-corners \
		power-by-unit power-by-unit-selftest || exit 1; exit $$status

# The stepper loop's worst paths at each corner, on the placed and final databases
loop-place: $(FLOW_STAMPS)/place.done
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tcl/loop_paths.tcl RUN_LOG_NAME_STEM=loop_place \
		WRP_LOOP_STAGE=3_place WRP_LOOP_OUT=$(FLOW_BUILD)/loop_place.rpt > /dev/null
	@grep -A8 "^max_delay/setup\|^min_delay/hold" $(FLOW_BUILD)/loop_place.rpt

loop-final: $(FLOW_SIGNED_DONE)
	$(FLOW_ORFS) FLOW_VARIANT=$(FLOW_SIGNED_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/tcl/loop_paths.tcl RUN_LOG_NAME_STEM=loop_final \
		WRP_LOOP_STAGE=6_final WRP_LOOP_OUT=$(FLOW_BUILD)/loop_final.rpt > /dev/null
	@grep -A8 "^max_delay/setup\|^min_delay/hold" $(FLOW_BUILD)/loop_final.rpt
