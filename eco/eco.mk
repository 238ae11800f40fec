# Decision clock stretch: an ECO on the routed release 1.2 database
#
# The release 1.2 flow builds build/pontedera/final.odb as before, and its
# netlist and DEF must match the checksums in runs/release_1.2_layout.sha256.
# The ECO then works in build/eco/:
#   src/             copies of rtl/, constraints/ and tb/ with eco/*.patch applied,
#                    and the design description for sign-off
#   synth/           the patched RTL synthesised, for the equivalence check
#   eco.odb          the stretch cells placed and their three nets routed
#   final.odb        filler cells, final.def, final.v, pontedera.gds
#   views/           hand-off views of the ECO'd layout

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := eco/rtl.patch eco/constraints.patch $(wildcard eco/tb.patch)
ECO_FUNC_SDC := $(ECO_SRC)/constraints/func.sdc
ECO_SHIFT_SDC := $(ECO_SRC)/constraints/shift.sdc
ECO_THREADS ?= 8
STRETCH_DELAY_CELL ?= sg13g2_dlygate4sd3_1
STRETCH_GATE_CELL ?= sg13g2_or2_2
STRETCH_DELAY_COUNT ?= 1

.PHONY: eco-base-check eco-sources eco-synth eco-route eco-finish eco-views eco-layout

# Release 1.2 database
eco-base-check: $(BUILD)/final.odb
	sha256sum --check runs/release_1.2_layout.sha256

# Patched sources
$(ECO_STAMPS)/sources.sha: FORCE
	@scripts/stamp.sh $@ $(RTL) constraints/func.sdc constraints/shift.sdc $(wildcard tb/*) design.json \
		$(ECO_PATCHES) eco/design_json.py

$(ECO_SRC)/sources.done: $(ECO_STAMPS)/sources.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl constraints tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py design.json $(ECO_SRC) > $(ECO_SRC)/design.json
	touch $@

eco-sources: $(ECO_SRC)/sources.done

# Synthesis of the patched RTL, with the release flow's settings
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO_SYNTH_DIR) \
	RESULTS_DIR=$(CURDIR)/$(ECO_SYNTH_DIR) \
	LOG_DIR=$(CURDIR)/$(ECO_SYNTH_DIR)/logs \
	REPORTS_DIR=$(CURDIR)/$(ECO_SYNTH_DIR)/reports \
	OBJECTS_DIR=$(CURDIR)/$(ECO_SYNTH_DIR)/objects \
	SDC_FILE=$(CURDIR)/$(ECO_FUNC_SDC)

$(ECO_STAMPS)/synth.sha: $(ECO_SRC)/sources.done
	@scripts/stamp.sh $@ $(ECO_STAMPS)/sources.sha flow/config.mk

$(ECO_SYNTH_DIR)/1_synth.odb: $(ECO_STAMPS)/synth.sha
	rm -rf $(ECO_SYNTH_DIR)
	$(ECO_ORFS_SYNTH) VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_SRC)/rtl/*.sv | sort | tr "\n" " ")" synth || { rm -f $@; exit 1; }

eco-synth: $(ECO_SYNTH_DIR)/1_synth.odb

# $(call eco_stage,SCRIPT,LOG,EXTRA_ENV): one OpenROAD session in build/eco
define eco_stage
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "stage $(2)"
	@start=$$(date +%s); \
	env $(BACK_ENV) STAGE_DIR=$(ECO_BUILD) THREADS=$(ECO_THREADS) FUNC_SDC=$(ECO_FUNC_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC) $(3) \
		openroad -exit -no_init -no_splash -threads $(ECO_THREADS) $(1) \
		> $(ECO_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(ECO_BUILD)/logs/$(2).log; exit 1; }; \
	echo "stage $(2): $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/logs/$(2).time
endef

# Stretch cells, placed and routed. The release 1.2 database comes first (order
# only), so that its finish stamp exists when this stamp reads it.
$(ECO_STAMPS)/route.sha: FORCE | $(BUILD)/final.odb
	@scripts/stamp.sh $@ $(STAMPS)/finish.sha eco/decision_clock.tcl eco/eco.mk

$(ECO_BUILD)/eco.odb: $(ECO_STAMPS)/route.sha | $(BUILD)/final.odb
	@rm -f $@
	@$(MAKE) --no-print-directory eco-base-check
	$(call eco_stage,eco/decision_clock.tcl,eco_route,ECO_DIR=$(ECO_BUILD) ECO_START_DB=$(BUILD)/final.odb \
		STRETCH_DELAY_CELL=$(STRETCH_DELAY_CELL) STRETCH_DELAY_COUNT=$(STRETCH_DELAY_COUNT) STRETCH_GATE_CELL=$(STRETCH_GATE_CELL))

# Filler cells and the GDS, by the release flow's own finishing script
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.odb flow/scripts/finish.tcl flow/scripts/fill.py
	@rm -f $@
	$(call eco_stage,flow/scripts/finish.tcl,eco_finish,GDS_FILES="$(GDS_FILES)" LEF_FILES="$(LEF_FILES)" \
		PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME))

# Hand-off views, one session per corner as in the release flow
$(ECO_BUILD)/views/views.done: $(ECO_BUILD)/final.odb flow/scripts/views.tcl $(ECO_SRC)/sources.done
	@rm -f $@
	$(call eco_stage,flow/scripts/views.tcl,eco_views,VIEW=layout VIEWS_DIR=$(ECO_BUILD)/views)
	$(call eco_stage,flow/scripts/views.tcl,eco_views_slow,VIEW=slow LIBS="$(SLOW_LIBS)" $(VIEW_RCX) VIEWS_DIR=$(ECO_BUILD)/views)
	$(call eco_stage,flow/scripts/views.tcl,eco_views_typ,VIEW=typ LIBS="$(TYP_LIBS)" $(VIEW_RCX) VIEWS_DIR=$(ECO_BUILD)/views)
	$(call eco_stage,flow/scripts/views.tcl,eco_views_fast,VIEW=fast LIBS="$(FAST_LIBS)" $(VIEW_RCX) VIEWS_DIR=$(ECO_BUILD)/views)
	@touch $@

eco-route: $(ECO_BUILD)/eco.odb
eco-finish: $(ECO_BUILD)/final.odb
eco-views: $(ECO_BUILD)/views/views.done
eco-layout: eco-sources eco-synth eco-finish eco-views

# Self-test: the count of router violations at new objects must find the two
# shorts of tests/cases/checks/eco_drc_short.rpt and skip the held net's
# spacing line.
ECO_SELFTEST_NAMES := u_core.u_decision_clock.inverted_delayed dec_clk_delay_net21591
.PHONY: eco-selftest
eco-selftest:
	$(call expect_failure,eco_router,echo 'source eco/new_object_violations.tcl; \
		set count [new_object_violations tests/cases/checks/eco_drc_short.rpt {$(ECO_SELFTEST_NAMES)}]; \
		puts "new object violations $$count"; exit [expr {$$count > 0}]' | tclsh,^new object violations 2$$)

# Picture of the stretch cells and their nets on the ECO'd layout
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_BUILD)/reports
	PICTURE_DB=$(ECO_BUILD)/final.odb PICTURE_FILE=$(ECO_BUILD)/reports/eco.png \
		env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui eco/picture.tcl > $(ECO_BUILD)/logs/eco_picture.log 2>&1
	@test -s $(ECO_BUILD)/reports/eco.png || { tail -5 $(ECO_BUILD)/logs/eco_picture.log; exit 1; }
