# Sign-off power by unit and class, with clock-gating coverage. Included after flow/flow.mk.

# The build folder whose sign-off run and layout dump are read
POWER_DATABASE ?= $(CURDIR)/build
POWER_OUT      ?= build/power

POWER_INSTANCES := $(POWER_DATABASE)/signoff/full/power/instances.tsv
POWER_REPORT    := $(POWER_DATABASE)/signoff/full/report.json
POWER_ACTIVITY  := $(POWER_DATABASE)/signoff/full/activity/activity.tcl
POWER_INPUTS     = --instances $(POWER_INSTANCES) --report $(POWER_REPORT) \
	--layout $(POWER_DATABASE)/flow/pictures/layout.txt --activity $(POWER_ACTIVITY) \
	--limits signoff/wrp.limits.toml
POWER_SELFTEST  := $(POWER_OUT)/selftest

.PHONY: power-by-unit power-by-unit-selftest

# The inputs are only read, so a missing one fails in the script, not in make.
power-by-unit:
	@mkdir -p $(POWER_OUT)
	@rm -f $(POWER_OUT)/by_unit.rst
	$(FLOW_PYTHON) flow/power_by_unit.py $(POWER_INPUTS) --out $(POWER_OUT)/by_unit.rst
	@cat $(POWER_OUT)/by_unit.rst

# One bad input must make the script fail with its own message.
# $(1) case, $(2) replaced input, $(3) expected message
define power-must-fail
if $(FLOW_PYTHON) flow/power_by_unit.py $(POWER_INPUTS) $(2) --out $(POWER_SELFTEST)/$(1).rst \
		> $(POWER_SELFTEST)/$(1).log 2>&1; then \
	echo "power-by-unit-selftest: $(1) passed"; exit 1; \
fi; \
grep -q "$(3)" $(POWER_SELFTEST)/$(1).log || \
	{ tail -5 $(POWER_SELFTEST)/$(1).log; echo "power-by-unit-selftest: $(1) failed for another reason"; exit 1; }; \
printf '%s: %s\n' $(1) "$$(tail -1 $(POWER_SELFTEST)/$(1).log)"
endef

power-by-unit-selftest:
	@rm -rf $(POWER_SELFTEST)
	@mkdir -p $(POWER_SELFTEST)

# Bad copies
	@sed 2d $(POWER_INSTANCES) > $(POWER_SELFTEST)/row_removed.tsv
	@awk 'BEGIN { FS = OFS = "\t" } NR == 3 { $$6 = "n/a" } { print }' $(POWER_INSTANCES) > $(POWER_SELFTEST)/unparsed.tsv
	@{ cat $(POWER_INSTANCES); printf 'stray_buffer\tBUFx2_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0\n'; } > $(POWER_SELFTEST)/no_unit.tsv
	@sed 's/"clock_power_mw": \([0-9]\)/"clock_power_mw": 1\1/' $(POWER_REPORT) > $(POWER_SELFTEST)/report.json
	@grep -v '\.ENA)" {' $(POWER_ACTIVITY) > $(POWER_SELFTEST)/activity.tcl
	@! cmp -s $(POWER_INSTANCES) $(POWER_SELFTEST)/row_removed.tsv
	@! cmp -s $(POWER_REPORT) $(POWER_SELFTEST)/report.json
	@! cmp -s $(POWER_ACTIVITY) $(POWER_SELFTEST)/activity.tcl

	@$(call power-must-fail,row_removed,--instances $(POWER_SELFTEST)/row_removed.tsv,missing from instances.tsv)
	@$(call power-must-fail,unparsed,--instances $(POWER_SELFTEST)/unparsed.tsv,cannot parse)
	@$(call power-must-fail,no_unit,--instances $(POWER_SELFTEST)/no_unit.tsv,stray_buffer .* has no unit)
	@$(call power-must-fail,clock_total,--report $(POWER_SELFTEST)/report.json,differs from report.json)
	@$(call power-must-fail,no_enable,--activity $(POWER_SELFTEST)/activity.tcl,no activity for .*\.ENA)
	@echo "power-by-unit-selftest: the script failed on each bad input, as it must"
