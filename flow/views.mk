# Hand-off views of wrp and the stepper loop at every corner, made from the
# signed database. Included from the top Makefile after flow/flow.mk.

VIEWS_ODB      ?= $(FLOW_SIGNED)
VIEWS_SPEF_DIR ?= $(CURDIR)/build/signoff/full/parasitics
VIEWS_OUT      ?= $(CURDIR)/build/views
VIEWS_CORES    ?= 4

VIEWS_WORK      := $(VIEWS_OUT)/work
VIEWS_GDS       := $(VIEWS_ODB:.odb=.gds)
VIEWS_FLOW_SPEF := $(VIEWS_ODB:.odb=.spef)

VIEWS_RUN = openroad -no_init -no_splash -exit -threads $(VIEWS_CORES)

# Platform files, as the stock flow lists them for our configuration. The
# macros have only their typical Liberty, which goes into every corner.
views-kit = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) WRP_ROOT=$(CURDIR) \
	print-$(1) | sed -n 's/^$(1): //p')
VIEWS_LIBS_SS  = $(call views-kit,WC_NLDM_LIB_FILES) $(call views-kit,ADDITIONAL_LIBS)
VIEWS_LIBS_TT  = $(call views-kit,TC_NLDM_LIB_FILES) $(call views-kit,ADDITIONAL_LIBS)
VIEWS_LIBS_FF  = $(call views-kit,BC_NLDM_LIB_FILES) $(call views-kit,ADDITIONAL_LIBS)
VIEWS_TECH_LEF = $(call views-kit,TECH_LEF)

VIEWS_COMMON := flow/tcl/views_common.tcl

# Run one script and keep its log. When it fails, remove what it wrote, so
# that make does not take a partial view for a finished one, and show the end
# of the log. $(1) script, $(2) log, $(3) outputs
define views-run
$(VIEWS_RUN) $(1) > $(2) 2>&1 || { rm -f $(3); tail -20 $(2); echo "$(1) failed, see $(2)"; exit 1; }
endef

.PHONY: views views-read views-read-selftest loop-corners

VIEWS_MODELS := $(foreach corner,SS FF,$(VIEWS_OUT)/wrp_$(corner)_max.lib $(VIEWS_OUT)/wrp_$(corner)_min.lib)

views: $(VIEWS_OUT)/wrp.gds $(VIEWS_OUT)/wrp.lef $(VIEWS_OUT)/wrp.v $(VIEWS_OUT)/wrp_pg.v \
	$(VIEWS_MODELS) $(VIEWS_OUT)/wrp_SS.spef $(VIEWS_OUT)/wrp_FF.spef \
	$(VIEWS_OUT)/wrp_func.sdc $(VIEWS_OUT)/wrp_shift.sdc
	@ls -l $^

# GDS
$(VIEWS_OUT)/wrp.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	test -s $<
	cp $< $@.new
	test -s $@.new
	mv $@.new $@

# Abstract and netlists
$(VIEWS_OUT)/wrp.lef $(VIEWS_OUT)/wrp.v $(VIEWS_OUT)/wrp_pg.v &: $(VIEWS_ODB) flow/tcl/views_physical.tcl $(VIEWS_COMMON)
	@mkdir -p $(VIEWS_WORK)
	@echo "views: abstract and netlists of $(VIEWS_ODB)"
	@WRP_VIEWS_ODB=$(VIEWS_ODB) WRP_VIEWS_OUT=$(VIEWS_OUT) \
		$(call views-run,flow/tcl/views_physical.tcl,$(VIEWS_WORK)/physical.log,$(VIEWS_OUT)/wrp.lef $(VIEWS_OUT)/wrp.v $(VIEWS_OUT)/wrp_pg.v)
	@grep -E '^(abstract|netlists):' $(VIEWS_WORK)/physical.log

# The timing models read the functional constraints without set_driving_cell,
# because write_timing_model would count the input driver into every arc, and
# without port delays, which the models leave out and the load sweep replaces.
$(VIEWS_WORK)/wrp_func_model.sdc: constraints/wrp_func.sdc
	@mkdir -p $(@D)
	grep -v -E '^[[:space:]]*(set_driving_cell|set_input_delay|set_output_delay)' $< > $@.new
	test -s $@.new
	! grep -q -E 'set_driving_cell|set_input_delay|set_output_delay' $@.new
	mv $@.new $@

# Timing models, one corner a session: the late model (max) for setup and the
# early one (min) for hold. Each session also writes the block's own slack at
# the probed ports for the consistency read.
$(VIEWS_OUT)/wrp_%_max.lib $(VIEWS_OUT)/wrp_%_min.lib $(VIEWS_WORK)/ports_%.txt &: $(VIEWS_ODB) $(VIEWS_SPEF_DIR)/%.spef \
		$(VIEWS_WORK)/wrp_func_model.sdc flow/tcl/views_liberty.tcl $(VIEWS_COMMON)
	@echo "views: Liberty at $*"
	@rm -f $(VIEWS_OUT)/wrp_$*.lib
	@WRP_VIEWS_CORNER=$* WRP_VIEWS_ODB=$(VIEWS_ODB) WRP_VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
		WRP_VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$*.spef WRP_VIEWS_SDC=$(VIEWS_WORK)/wrp_func_model.sdc \
		WRP_VIEWS_OUT=$(VIEWS_OUT) WRP_VIEWS_WORK=$(VIEWS_WORK) \
		$(call views-run,flow/tcl/views_liberty.tcl,$(VIEWS_WORK)/liberty_$*.log,$(VIEWS_OUT)/wrp_$*_max.lib $(VIEWS_OUT)/wrp_$*_min.lib $(VIEWS_WORK)/ports_$*.txt)
	@grep -E '^(sweep|skeleton):' $(VIEWS_WORK)/liberty_$*.log

# Parasitics of the signoff extraction
$(VIEWS_OUT)/wrp_%.spef: $(VIEWS_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	test -s $<
	cp $< $@.new
	test -s $@.new
	mv $@.new $@

# Constraints of each mode, resolved on the layout
$(VIEWS_OUT)/wrp_%.sdc: constraints/wrp_%.sdc $(VIEWS_ODB) $(VIEWS_SPEF_DIR)/SS.spef $(VIEWS_SPEF_DIR)/FF.spef \
		flow/tcl/views_sdc.tcl $(VIEWS_COMMON)
	@mkdir -p $(VIEWS_WORK)
	@echo "views: SDC of $<"
	@WRP_VIEWS_MODE_SDC=$< WRP_VIEWS_SDC_OUT=$@ WRP_VIEWS_ODB=$(VIEWS_ODB) \
		WRP_VIEWS_LIBS_SS="$(VIEWS_LIBS_SS)" WRP_VIEWS_LIBS_FF="$(VIEWS_LIBS_FF)" \
		WRP_VIEWS_SPEF_SS=$(VIEWS_SPEF_DIR)/SS.spef WRP_VIEWS_SPEF_FF=$(VIEWS_SPEF_DIR)/FF.spef \
		$(call views-run,flow/tcl/views_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log,$@ $@.new)

# Consistency read: the abstract and the models as a macro, against the
# block's own timing at the probed ports. It fails where a model is more than
# 1 ps optimistic.
VIEWS_READ_ENV = WRP_VIEWS_OUT=$(VIEWS_OUT) WRP_VIEWS_TECH_LEF="$(VIEWS_TECH_LEF)" WRP_VIEWS_LEF=$(VIEWS_OUT)/wrp.lef \
	WRP_VIEWS_LIB_SS_MAX=$(VIEWS_OUT)/wrp_SS_max.lib WRP_VIEWS_LIB_FF_MAX=$(VIEWS_OUT)/wrp_FF_max.lib \
	WRP_VIEWS_PORTS_SS=$(VIEWS_WORK)/ports_SS.txt WRP_VIEWS_PORTS_FF=$(VIEWS_WORK)/ports_FF.txt

views-read: $(VIEWS_OUT)/wrp.lef $(VIEWS_MODELS) $(VIEWS_WORK)/ports_SS.txt $(VIEWS_WORK)/ports_FF.txt \
		flow/tcl/views_read.tcl $(VIEWS_COMMON)
	@echo "views: consistency read"
	@$(VIEWS_READ_ENV) WRP_VIEWS_WORK=$(VIEWS_WORK) \
		WRP_VIEWS_LIB_SS_MIN=$(VIEWS_OUT)/wrp_SS_min.lib WRP_VIEWS_LIB_FF_MIN=$(VIEWS_OUT)/wrp_FF_min.lib \
		WRP_VIEWS_READ_OUT=$(VIEWS_OUT)/read.rpt \
		$(call views-run,flow/tcl/views_read.tcl,$(VIEWS_WORK)/read.log,$(VIEWS_OUT)/read.rpt)
	@cat $(VIEWS_OUT)/read.rpt

# The same read with each early model replaced by the late one, which must
# fail on the hold checks of the outputs
VIEWS_SELFTEST := $(VIEWS_WORK)/selftest

views-read-selftest: $(VIEWS_OUT)/wrp.lef $(VIEWS_MODELS) $(VIEWS_WORK)/ports_SS.txt $(VIEWS_WORK)/ports_FF.txt \
		flow/tcl/views_read.tcl $(VIEWS_COMMON)
	@echo "views: consistency read on late models only, which must fail"
	@rm -rf $(VIEWS_SELFTEST)
	@mkdir -p $(VIEWS_SELFTEST)
	@for corner in SS FF; do \
		sed "s/^library (wrp_$${corner}_max) {/library (wrp_$${corner}_min) {/" $(VIEWS_OUT)/wrp_$${corner}_max.lib \
			> $(VIEWS_SELFTEST)/wrp_$${corner}_min.lib; \
		grep -q "^library (wrp_$${corner}_min) {" $(VIEWS_SELFTEST)/wrp_$${corner}_min.lib || exit 1; \
	done
	@if $(VIEWS_READ_ENV) WRP_VIEWS_WORK=$(VIEWS_SELFTEST) \
		WRP_VIEWS_LIB_SS_MIN=$(VIEWS_SELFTEST)/wrp_SS_min.lib WRP_VIEWS_LIB_FF_MIN=$(VIEWS_SELFTEST)/wrp_FF_min.lib \
		WRP_VIEWS_READ_OUT=$(VIEWS_SELFTEST)/read.rpt \
		$(VIEWS_RUN) flow/tcl/views_read.tcl > $(VIEWS_SELFTEST)/read.log 2>&1; then \
		echo "views-read-selftest: the read passed on late models only"; exit 1; \
	fi
	@grep -q '^Error: .*the models are optimistic at ' $(VIEWS_SELFTEST)/read.log || \
		{ tail -20 $(VIEWS_SELFTEST)/read.log; echo "views-read-selftest: the read failed for another reason"; exit 1; }
	@grep -E 'optimistic( by|$$)' $(VIEWS_SELFTEST)/read.log
	@echo "views-read-selftest: the read failed on late models only, as it must"

# Stepper loop at SS, TT and FF, one corner a session. Each corner takes the
# signoff extraction where there is one, and the flow's SPEF otherwise.
VIEWS_LOOP_CORNERS := SS TT FF

$(VIEWS_WORK)/loop_%.rpt: $(VIEWS_ODB) constraints/wrp_func.sdc flow/tcl/loop_corners.tcl $(VIEWS_COMMON)
	@mkdir -p $(@D)
	@spef=$(VIEWS_SPEF_DIR)/$*.spef; test -s $$spef || spef=$(VIEWS_FLOW_SPEF); \
	echo "loop: $* on $$spef"; \
	WRP_LOOP_CORNER=$* WRP_LOOP_ODB=$(VIEWS_ODB) WRP_LOOP_LIBS="$(VIEWS_LIBS_$*)" WRP_LOOP_SPEF=$$spef \
		WRP_LOOP_SDC=constraints/wrp_func.sdc WRP_LOOP_OUT=$@ \
		$(call views-run,flow/tcl/loop_corners.tcl,$(VIEWS_WORK)/loop_$*.log,$@ $@.row)

$(VIEWS_OUT)/loop.rpt: $(foreach corner,$(VIEWS_LOOP_CORNERS),$(VIEWS_WORK)/loop_$(corner).rpt)
	@{ \
		echo "Stepper loop of wrp, functional mode, one corner a session"; \
		echo "Database: $(VIEWS_ODB)"; \
		echo; \
		printf '%-6s %-6s %10s %7s  %s\n' corner check "slack (ps)" stages "start -> end"; \
		for corner in $(VIEWS_LOOP_CORNERS); do \
			awk -F'\t' '$$2 == "setup" || $$2 == "hold" { printf "%-6s %-6s %10s %7s  %s -> %s\n", $$1, $$2, $$3, $$4, $$5, $$6 }' \
				$(VIEWS_WORK)/loop_$$corner.rpt.row; \
		done; \
		echo; \
		printf '%-6s %-9s %9s %9s %9s\n' corner clock earliest mean latest; \
		for corner in $(VIEWS_LOOP_CORNERS); do \
			awk -F'\t' '$$2 == "clock" { printf "%-6s %-9s %9s %9s %9s\n", $$1, $$3, $$4, $$5, $$6 }' \
				$(VIEWS_WORK)/loop_$$corner.rpt.row; \
		done; \
		echo; \
		for corner in $(VIEWS_LOOP_CORNERS); do \
			awk -F'\t' '$$2 == "parasitics" { printf "%s parasitics: %s\n", $$1, $$3 }' $(VIEWS_WORK)/loop_$$corner.rpt.row; \
		done; \
		for corner in $(VIEWS_LOOP_CORNERS); do \
			echo; echo "Corner $$corner"; echo; cat $(VIEWS_WORK)/loop_$$corner.rpt; \
		done; \
	} > $@.new
	test $$(grep -cE '^(SS|TT|FF) +(setup|hold) ' $@.new) -eq 6
	mv $@.new $@
	@sed -n '1,/^Corner /p' $@ | grep -v '^Corner '

loop-corners: $(VIEWS_OUT)/loop.rpt
