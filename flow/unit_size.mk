# Cells and area by unit, from a hierarchical synthesis. Included after flow/flow.mk.

UNIT_SIZE_BUILD := $(CURDIR)/build/unit_size

UNIT_SIZE_VARS := LIB_FILES ADDITIONAL_LIBS LATCH_MAP_FILE SCRIPTS_DIR FLOW_HOME ABC_CLOCK_PERIOD_IN_PS ABC_DRIVER_CELL \
	ABC_LOAD_IN_FF TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS

.PHONY: unit-size
unit-size: $(UNIT_SIZE_BUILD)/units.rst
	@cat $<

# The libraries, cells and ABC settings come from ORFS with our design configuration,
# so they follow the flat synthesis of the flow.
$(UNIT_SIZE_BUILD)/stat.txt: $(FLOW_RTL) flow/unit_size.tcl flow/config.mk flow/stages/synth.mk flow/flow.mk
	rm -rf $(UNIT_SIZE_BUILD)
	mkdir -p $(UNIT_SIZE_BUILD)
	$(FLOW_ORFS) $(addprefix print-,$(UNIT_SIZE_VARS)) > $(UNIT_SIZE_BUILD)/platform.txt
	WRP_UNIT_SIZE=$(UNIT_SIZE_BUILD) WRP_PLATFORM_VARS=$(UNIT_SIZE_BUILD)/platform.txt \
		WRP_RTL="$(FLOW_RTL)" WRP_DONT_USE="$(FLOW_DONT_USE_SYNTH)" \
		yosys -c flow/unit_size.tcl > $(UNIT_SIZE_BUILD)/yosys.log 2>&1 \
		|| { tail -20 $(UNIT_SIZE_BUILD)/yosys.log; rm -f $@; exit 1; }

$(UNIT_SIZE_BUILD)/units.rst: $(UNIT_SIZE_BUILD)/stat.txt flow/unit_size.py design.json
	$(FLOW_PYTHON) flow/unit_size.py $(UNIT_SIZE_BUILD)/stat.txt $(UNIT_SIZE_BUILD)/top.json design.json > $@.new \
		|| { rm -f $@.new; exit 1; }
	mv $@.new $@
