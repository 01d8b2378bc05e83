# Physical flow of wrp: the ORFS stages with our hooks, rerun by content.
# Included from the top Makefile, so every path counts from the checkout.

FLOW_HOME  ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_ROUTE_CORES ?= 14
FLOW_PYTHON ?= python3

FLOW_BUILD   := $(CURDIR)/build/flow
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/wrp/base
FLOW_LOGS    := $(FLOW_BUILD)/logs/asap7/wrp/base
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/wrp/base

# The timing ECO works on a copy of the final database, as its own flow variant,
# and its database is the one that the checks, the views and sign-off read.
# It swaps the Vt flavour of cells on the last setup misses and on late port
# registers' clock paths, and routes nothing (flow/tcl/eco.tcl, eco_clock.tcl).
FLOW_ECO_RESULTS := $(FLOW_BUILD)/results/asap7/wrp/eco
FLOW_SIGNED_VARIANT := eco
FLOW_SIGNED      := $(FLOW_ECO_RESULTS)/6_final.odb
FLOW_SIGNED_DONE := $(FLOW_STAMPS)/eco.done

# RTL from design.json, unless given on the command line
FLOW_RTL ?= $(shell $(FLOW_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform sets its own DONT_USE_CELLS, so ours goes on ORFS's command line.
# Flops stay LVT. Synthesis must not map to DFFHQx4 (it has no scan twin) nor
# to scan flops, which the floorplan hook swaps in; later stages may size them.
# ICG* only keeps synthesis from inferring gates: the RTL's own ICGs stay.
FLOW_DONT_USE_KIT   := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* \
	DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
FLOW_DONT_USE_SYNTH := $(FLOW_DONT_USE_KIT) SDF*

# ORFS lists a stage's steps (do-place and the like) as goals with no order
# between them, so its make must run serially even when ours runs with -j.
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) WRP_ROOT=$(CURDIR) \
	NUM_CORES=$(FLOW_CORES) VERILOG_FILES="$(abspath $(FLOW_RTL))"

FLOW_SDC := constraints/wrp_func.sdc flow/wrp_flow.sdc /opt/signoff/sdc.tcl

# Stage inputs: each stage's key also holds the key of the stage before it.
FLOW_INPUTS_synth     := $(FLOW_RTL) $(FLOW_SDC) flow/config.mk flow/stages/synth.mk
FLOW_INPUTS_floorplan := flow/stages/floorplan.mk flow/tcl/setup.tcl flow/tcl/scan_swap.tcl \
	flow/tcl/sdc_refresh.tcl flow/tcl/macros.tcl flow/tcl/pdn.tcl flow/tcl/spares.tcl
FLOW_INPUTS_place     := flow/stages/place.mk flow/tcl/pins.tcl flow/tcl/scan_stitch.tcl
FLOW_INPUTS_cts       := flow/stages/cts.mk flow/tcl/cts_pre.tcl flow/tcl/cts_post.tcl flow/tcl/port_skew.tcl \
	flow/tcl/scan_reorder.tcl flow/tcl/repair.tcl
FLOW_INPUTS_route     := flow/stages/route.mk flow/tcl/grt_pre.tcl
FLOW_INPUTS_final     := flow/stages/final.mk flow/tcl/final_rc.tcl
FLOW_INPUTS_eco       := flow/tcl/eco.tcl flow/tcl/eco_clock.tcl flow/tcl/setup.tcl flow/tcl/port_skew.tcl

FLOW_SETTINGS_synth := $(FLOW_DONT_USE_SYNTH) $(FLOW_RTL)
FLOW_SETTINGS_rest  := $(FLOW_DONT_USE_KIT)

# ECO margins in ps: every setup endpoint is brought to +10 ps in the flow's
# reading, and no swap may take hold under +5 ps (or under its value before).
FLOW_SETTINGS_eco   := WRP_ECO_SETUP_MARGIN=10 WRP_ECO_HOLD_MARGIN=5 WRP_ECO_RECOVERY_MARGINS=SL:60,L:100 \
	WRP_ECO_LOOP_MARGIN=50 WRP_ECO_RECOVERY_SLEW=120 WRP_ECO_HOLD_TARGET=10 \
	WRP_ECO_CLOCK_SLEW=65 WRP_ECO_PORT_LATE=40

# A key file is rewritten only when its content changes, so make's date test
# on it follows content. $(1) stage, $(2) stage before, $(3) settings
define flow-key
$(FLOW_STAMPS)/$(1).key: $(if $(2),$(FLOW_STAMPS)/$(2).key) flow-force
	@mkdir -p $(FLOW_STAMPS)
	@{ $(if $(2),cat $(FLOW_STAMPS)/$(2).key;) echo '$(3)'; sha256sum /dev/null $(FLOW_INPUTS_$(1)); } \
		| sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call flow-key,synth,,$(FLOW_SETTINGS_synth)))
$(eval $(call flow-key,floorplan,synth,$(FLOW_SETTINGS_rest)))
$(eval $(call flow-key,place,floorplan,$(FLOW_SETTINGS_rest)))
$(eval $(call flow-key,cts,place,$(FLOW_SETTINGS_rest)))
$(eval $(call flow-key,route,cts,$(FLOW_SETTINGS_rest)))
$(eval $(call flow-key,final,route,$(FLOW_SETTINGS_rest)))
$(eval $(call flow-key,eco,final,$(FLOW_SETTINGS_rest) $(FLOW_SETTINGS_eco)))

# A stage whose database is gone runs again.
$(if $(wildcard $(FLOW_RESULTS)/1_synth.odb),,$(shell rm -f $(FLOW_STAMPS)/synth.done))
$(if $(wildcard $(FLOW_RESULTS)/2_floorplan.odb),,$(shell rm -f $(FLOW_STAMPS)/floorplan.done))
$(if $(wildcard $(FLOW_RESULTS)/3_place.odb),,$(shell rm -f $(FLOW_STAMPS)/place.done))
$(if $(wildcard $(FLOW_RESULTS)/4_cts.odb),,$(shell rm -f $(FLOW_STAMPS)/cts.done))
$(if $(wildcard $(FLOW_RESULTS)/5_route.odb),,$(shell rm -f $(FLOW_STAMPS)/route.done))
$(if $(wildcard $(FLOW_RESULTS)/6_final.odb),,$(shell rm -f $(FLOW_STAMPS)/final.done))
$(if $(wildcard $(FLOW_ECO_RESULTS)/6_final.odb),,$(shell rm -f $(FLOW_STAMPS)/eco.done))

# Stages
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.key
	rm -f $(FLOW_RESULTS)/clock_period.txt
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE_SYNTH)" \
		do-yosys-canonicalize do-yosys do-1_synth
	$(FLOW_PYTHON) flow/synth_cells.py $(FLOW_REPORTS)/synth_stat.txt > $(FLOW_BUILD)/synth_cells.txt
	@cat $(FLOW_BUILD)/synth_cells.txt
	cp $< $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.key $(FLOW_STAMPS)/synth.done
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE_KIT)" do-2_1_floorplan
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE_KIT)" run \
		RUN_SCRIPT=$(CURDIR)/flow/tcl/sdc_refresh.tcl RUN_LOG_NAME_STEM=2_1_sdc_refresh
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE_KIT)" do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
		do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $< $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.key $(FLOW_STAMPS)/floorplan.done
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE_KIT)" do-place
	cp $< $@

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.key $(FLOW_STAMPS)/place.done
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE_KIT)" do-cts
	cp $< $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.key $(FLOW_STAMPS)/cts.done
	$(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE_KIT)" do-route
	cp $< $@

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.key $(FLOW_STAMPS)/route.done
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE_KIT)" do-finish
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE_KIT)" do-gds
	cp $< $@

$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.key $(FLOW_STAMPS)/final.done
	rm -rf $(FLOW_ECO_RESULTS)
	mkdir -p $(FLOW_ECO_RESULTS)
	cd $(FLOW_RESULTS) && cp 6_final.odb 6_final.sdc 6_final.spef clock_period.txt mem.json $(FLOW_ECO_RESULTS)/
	$(FLOW_ORFS) FLOW_VARIANT=eco NUM_CORES=$(FLOW_ROUTE_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE_KIT)" $(FLOW_SETTINGS_eco) \
		run RUN_SCRIPT=$(CURDIR)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	rm $(FLOW_ECO_RESULTS)/6_final.odb
	$(FLOW_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(FLOW_DONT_USE_KIT)" do-6_report
	$(FLOW_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(FLOW_DONT_USE_KIT)" do-gds
	cp $< $@

.PHONY: synth floorplan place cts route final eco flow-force flow-image flow-image-final flow-pictures flow-heat floorplan-check floorplan-check-bad targets-check scan-shift scan-shift-selftest flow-clean
synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
route: $(FLOW_STAMPS)/route.done
final: $(FLOW_STAMPS)/final.done
eco: $(FLOW_STAMPS)/eco.done

# Placed layout picture
flow-image: runs/wrp_placed.png
runs/wrp_placed.png: $(FLOW_STAMPS)/place.done flow/tcl/image.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$(CURDIR)/$@ FLOW_ODB=$(FLOW_RESULTS)/3_place.odb \
		openroad -no_init -no_splash -exit -threads $(FLOW_CORES) flow/tcl/image.tcl \
		> $(FLOW_LOGS)/image.log 2>&1 || { tail -20 $(FLOW_LOGS)/image.log; exit 1; }

# Final layout picture
flow-image-final: runs/wrp_final.png
runs/wrp_final.png: $(FLOW_SIGNED_DONE) flow/tcl/image.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$(CURDIR)/$@ FLOW_ODB=$(FLOW_SIGNED) \
		openroad -no_init -no_splash -exit -threads $(FLOW_CORES) flow/tcl/image.tcl \
		> $(FLOW_LOGS)/image_final.log 2>&1 || { tail -20 $(FLOW_LOGS)/image_final.log; exit 1; }

# Pictures of the final layout without fill: cells by unit, and the clock trees.
# Both are written into the build folder first, so that a failed run leaves
# neither picture in runs/ newer than its inputs.
FLOW_PICTURES := $(FLOW_BUILD)/pictures

flow-pictures: runs/wrp_units.png runs/wrp_clock.png
runs/wrp_units.png runs/wrp_clock.png &: $(FLOW_SIGNED_DONE) flow/tcl/layout_dump.tcl flow/layout_pictures.py
	mkdir -p runs $(FLOW_PICTURES) $(FLOW_LOGS)
	rm -f $(FLOW_PICTURES)/wrp_units.png $(FLOW_PICTURES)/wrp_clock.png
	FLOW_ODB=$(FLOW_SIGNED) FLOW_LAYOUT_DUMP=$(FLOW_PICTURES)/layout.txt \
		openroad -no_init -no_splash -exit -threads $(FLOW_CORES) flow/tcl/layout_dump.tcl \
		> $(FLOW_LOGS)/layout_dump.log 2>&1 || { tail -20 $(FLOW_LOGS)/layout_dump.log; exit 1; }
	$(FLOW_PYTHON) flow/layout_pictures.py $(FLOW_PICTURES)/layout.txt \
		$(FLOW_PICTURES)/wrp_units.png $(FLOW_PICTURES)/wrp_clock.png \
		> $(FLOW_LOGS)/layout_pictures.log 2>&1 || { tail -20 $(FLOW_LOGS)/layout_pictures.log; exit 1; }
	test -s $(FLOW_PICTURES)/wrp_units.png && test -s $(FLOW_PICTURES)/wrp_clock.png
	cp $(FLOW_PICTURES)/wrp_units.png $(FLOW_PICTURES)/wrp_clock.png runs/

# Cell density and estimated congestion of the south-west corner after global route
flow-heat: runs/corner_grt_density.png
runs/corner_grt_density.png: $(FLOW_STAMPS)/route.done flow/tcl/heat.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen FLOW_ODB=$(FLOW_RESULTS)/5_1_grt.odb FLOW_HEAT_AREA="0 0 64 44" \
		FLOW_HEAT_DENSITY=$(CURDIR)/$@ FLOW_HEAT_RUDY=$(CURDIR)/runs/corner_grt_rudy.png \
		openroad -no_init -no_splash -exit -threads $(FLOW_CORES) flow/tcl/heat.tcl \
		> $(FLOW_LOGS)/heat.log 2>&1 || { tail -20 $(FLOW_LOGS)/heat.log; exit 1; }
	test -s runs/corner_grt_rudy.png

# Floorplan and scan targets on the placed design, and the same check on a
# damaged copy in memory, which must fail
FLOW_CHECK = WRP_PLACED_ODB=$(FLOW_RESULTS)/3_place.odb WRP_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
	openroad -no_init -no_splash -exit -threads $(FLOW_CORES) tests/checks/floorplan_check.tcl

floorplan-check: $(FLOW_STAMPS)/place.done
	WRP_FLOW_CONFIG=flow/config.mk $(FLOW_CHECK) > $(FLOW_LOGS)/floorplan_check.log 2>&1; \
		status=$$?; grep -E '^(ok|FAIL|note|FLOORPLAN)' $(FLOW_LOGS)/floorplan_check.log; exit $$status

# The same targets on the final database, with the Vt mix after repair
targets-check: $(FLOW_SIGNED_DONE)
	WRP_FLOW_CONFIG=flow/config.mk WRP_PLACED_ODB=$(FLOW_SIGNED) WRP_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
		openroad -no_init -no_splash -exit -threads $(FLOW_CORES) tests/checks/floorplan_check.tcl \
		> $(FLOW_LOGS)/targets_check.log 2>&1; \
		status=$$?; grep -E '^(ok|FAIL|note|FLOORPLAN)' $(FLOW_LOGS)/targets_check.log; exit $$status

# Scan shift through every chain of the final layout, and the same check on broken chains
scan-shift: $(FLOW_SIGNED_DONE)
	tests/checks/scan_shift.sh $(FLOW_SIGNED)

scan-shift-selftest: $(FLOW_SIGNED_DONE)
	tests/checks/scan_shift_selftest.sh $(FLOW_SIGNED)

floorplan-check-bad: $(FLOW_STAMPS)/place.done
	WRP_FLOW_CONFIG=tests/cases/floorplan_bad/config.mk WRP_CHECK_EDIT=tests/cases/floorplan_bad/edit.tcl \
		$(FLOW_CHECK) > $(FLOW_LOGS)/floorplan_check_bad.log 2>&1; \
		status=$$?; grep -E '^(FAIL|FLOORPLAN)' $(FLOW_LOGS)/floorplan_check_bad.log; \
		test $$status -ne 0 && grep -q '^FLOORPLAN CHECK FAILED' $(FLOW_LOGS)/floorplan_check_bad.log \
		&& grep -q '^FAIL spare_g00 holds' $(FLOW_LOGS)/floorplan_check_bad.log \
		&& grep -q '^FAIL spare_g01_nand2_0 stands in a macro halo or a bank channel' $(FLOW_LOGS)/floorplan_check_bad.log

flow-force: ;

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_STAMPS)
