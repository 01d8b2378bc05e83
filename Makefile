# Passionflower-WRP: models, checks, flow and sign-off
PYTHON ?= python3
SIGNOFF_CORES ?= 8

.PHONY: all model model-check cases-check lint xcheck xcheck-selftest stall-mutants stall-mutants-selftest bench-signoff early ci signoff help frozen-selftest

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
	for case in ref small origins negx gaze wide; do \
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

# Sign-off checks that need only the sources
bench-signoff:
	signoff run signoff/wrp.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Constraints and taps on the placed database
early: $(FLOW_STAMPS)/place.done
	signoff run signoff/wrp.toml -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

ci: model-check cases-check lint xcheck xcheck-selftest bench-signoff place floorplan-check floorplan-check-bad early

# Every stage to GDS, the project's own checks, then the whole sign-off run
# The hand-off views read the sign-off run's extraction, so they follow it
# whatever its verdict, and the verdict is make's status.
signoff: $(FLOW_STAMPS)/synth.done $(FLOW_SIGNED_DONE) xcheck targets-check scan-shift scan-shift-selftest loop-final \
		flow-image-final flow-pictures frozen-selftest
	signoff run signoff/wrp.toml -j $(SIGNOFF_CORES) --out build/signoff/full; \
		status=$$?; $(MAKE) --no-print-directory views views-read views-read-selftest loop-corners \
		power-by-unit power-by-unit-selftest || exit 1; exit $$status

# The frozen check on a wrong metal ECO (one used spare cell moved by a site),
# which must fail on the base layers
FROZEN_BAD := $(FLOW_BUILD)/results/asap7/wrp/$(FLOW_SIGNED_VARIANT)_bad

frozen-selftest: $(FLOW_SIGNED_DONE)
	rm -rf $(FROZEN_BAD)
	mkdir -p $(FROZEN_BAD)
	WRP_FROZEN_GOOD=$(FLOW_SIGNED) WRP_FROZEN_BAD=$(FROZEN_BAD)/6_final.odb \
		openroad -no_init -no_splash -exit tests/cases/frozen_bad/move_spare.tcl > $(FROZEN_BAD)/move.log 2>&1 \
		|| { tail -5 $(FROZEN_BAD)/move.log; exit 1; }
	cp $(FLOW_SIGNED:.odb=.gds) $(FROZEN_BAD)/6_final.gds
	if signoff run signoff/wrp.toml -j $(SIGNOFF_CORES) --only frozen -D signed=$(FLOW_SIGNED_VARIANT)_bad \
			--out build/signoff/frozen-bad > $(FROZEN_BAD)/signoff.log 2>&1; then \
		cat $(FROZEN_BAD)/signoff.log; echo "frozen-selftest: the moved spare passed"; exit 1; \
	fi
	grep -q "fail base_layers: .*spare_g01_dff_0" $(FROZEN_BAD)/signoff.log || \
		{ cat $(FROZEN_BAD)/signoff.log; echo "frozen-selftest: failed for another reason"; exit 1; }
	grep "fail base_layers" $(FROZEN_BAD)/signoff.log

# The stepper loop's worst paths at each corner, on the placed and final databases
loop-place: $(FLOW_STAMPS)/place.done
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tcl/loop_paths.tcl RUN_LOG_NAME_STEM=loop_place \
		WRP_LOOP_STAGE=3_place WRP_LOOP_OUT=$(FLOW_BUILD)/loop_place.rpt > /dev/null
	@grep -A8 "^max_delay/setup\|^min_delay/hold" $(FLOW_BUILD)/loop_place.rpt

loop-final: $(FLOW_SIGNED_DONE)
	$(FLOW_ORFS) FLOW_VARIANT=$(FLOW_SIGNED_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/tcl/loop_paths.tcl RUN_LOG_NAME_STEM=loop_final \
		WRP_LOOP_STAGE=6_final WRP_LOOP_OUT=$(FLOW_BUILD)/loop_final.rpt > /dev/null
	@grep -A8 "^max_delay/setup\|^min_delay/hold" $(FLOW_BUILD)/loop_final.rpt
