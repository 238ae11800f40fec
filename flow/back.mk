# Physical stages after placement, each on the previous stage's database in
# build/pontedera/:
#   cts_tree.odb            clock trees and the dec_clk tap
#   cts_repair.odb          setup and hold repair, func
#   cts_shift.odb           reset-leg delays and hold cells, shift
#   cts.odb                 the report, func
#   grt.odb                 global route, repair and antenna repair
#   route.odb               detailed route and antenna repair
#   eco_N_clock.odb         ECO round N: clock leaves, SPI test-clock leg, shift hold
#                           and reset legs, on sign-off's extraction of the round's input
#   eco_N_repair.odb        ECO round N: electrical and func repair, placed
#   eco_N_shift.odb         ECO round N: shift hold and reset legs after that repair
#   eco_N.odb               ECO round N: the die routed again
#   eco.odb                 the last round's result
#   size_N_shift.odb        sizing round N: gates sized and removal delay cells added on
#                           sign-off's extraction, placed
#   size_N.odb              sizing round N: the changed nets routed, every other net held
#   sized.odb               the last sizing round's result
#   final.odb, final.def    filler cells, the database that sign-off reads
#   pontedera.gds           streamed layout with seal ring and density fill
#   views/                  hand-off netlist, LEF, Liberty per corner, SPEF, SDC

BACK_THREADS ?= 8
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

# Library lists, as the synthesis configuration names them
ORFS_PRINT = $(shell $(ORFS_SYNTH) print-$(1) | sed -n 's/^$(1): //p')
SLOW_LIBS = $(call ORFS_PRINT,SLOW_LIB_FILES)
FAST_LIBS = $(call ORFS_PRINT,FAST_LIB_FILES)
TYP_LIBS = $(call ORFS_PRINT,TYP_LIB_FILES)
GDS_FILES = $(call ORFS_PRINT,GDS_FILES)
LEF_FILES = $(call ORFS_PRINT,TECH_LEF) $(call ORFS_PRINT,SC_LEF) $(call ORFS_PRINT,ADDITIONAL_LEFS)

BACK_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 STAGE_DIR=$(BUILD) THREADS=$(BACK_THREADS) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)"

# $(call back_stage,SCRIPT,LOG,EXTRA_ENV): one OpenROAD session, its log and time
define back_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "stage $(2)"
	@start=$$(date +%s); \
	env $(BACK_ENV) $(3) openroad -exit -no_init -no_splash -threads $(BACK_THREADS) flow/scripts/$(1).tcl \
		> $(BUILD)/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/logs/$(2).log; exit 1; }; \
	echo "stage $(2): $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/$(2).time
endef

.PHONY: cts grt route eco size finish gds views
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
size: $(BUILD)/sized.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/pontedera.gds
views: $(BUILD)/views/views.done

$(eval $(call stamp,cts,$(STAMPS)/place.sha flow/scripts/cts.tcl $(FUNC_SDC) $(SHIFT_SDC)))
$(eval $(call stamp,grt,$(STAMPS)/cts.sha flow/scripts/grt.tcl))
$(eval $(call stamp,route,$(STAMPS)/grt.sha flow/scripts/route.tcl))
$(eval $(call stamp,eco,$(STAMPS)/route.sha flow/scripts/eco.tcl flow/scripts/route_held.tcl flow/scripts/new_object_violations.tcl))
$(eval $(call stamp,size,$(STAMPS)/eco.sha flow/scripts/size.tcl flow/scripts/removal.tcl flow/scripts/eco.tcl flow/scripts/route_held.tcl flow/scripts/new_object_violations.tcl))
$(eval $(call stamp,finish,$(STAMPS)/size.sha flow/scripts/finish.tcl flow/scripts/fill.py))
$(eval $(call stamp,views,$(STAMPS)/finish.sha flow/scripts/views.tcl $(FUNC_SDC) $(SHIFT_SDC)))

$(STAMPS)/cts.sha: $(STAMPS)/place.sha
$(STAMPS)/grt.sha: $(STAMPS)/cts.sha
$(STAMPS)/route.sha: $(STAMPS)/grt.sha
$(STAMPS)/eco.sha: $(STAMPS)/route.sha
$(STAMPS)/size.sha: $(STAMPS)/eco.sha
$(STAMPS)/finish.sha: $(STAMPS)/size.sha
$(STAMPS)/views.sha: $(STAMPS)/finish.sha

$(BUILD)/cts.odb: $(STAMPS)/cts.sha | $(BUILD)/placed.odb
	@rm -f $@
	$(call back_stage,cts,cts_tree,CTS_STEP=tree)
	$(call back_stage,cts,cts_repair,CTS_STEP=repair)
	$(call back_stage,cts,cts_shift,CTS_STEP=shift)
	$(call back_stage,cts,cts,CTS_STEP=report)
	$(call picture,$@,$(BUILD)/reports/cts.png)

$(BUILD)/grt.odb: $(STAMPS)/grt.sha | $(BUILD)/cts.odb
	@rm -f $@
	$(call back_stage,grt,grt)

# Detailed routing starts only from a clean global route with setup nearly met.
# ROUTE_FORCE=1 routes anyway, for a look at a failing design.
$(BUILD)/route.odb: $(STAMPS)/route.sha | $(BUILD)/grt.odb
	@rm -f $@
	$(call back_stage,route,route,ROUTE_FORCE=$(ROUTE_FORCE))
	$(call picture,$@,$(BUILD)/reports/route.png)

# The ECO works on the sign-off command's own extraction of the routed
# database and on its judgement. Each round starts with a run of the sign-off
# command's parasitics, slack, clocks and electrical checks alone on its input,
# in a folder of its own. If every item of those checks passes (a pending row
# that has nothing left under it aside), the input is the result and the ECO
# ends. Otherwise the round reads the func setup budget of each endpoint, fixes
# the clock leaves and shift-mode hold within that budget, mends slew and
# capacitance near-misses, repairs func on a fresh global route, checks shift
# hold again on the repaired placement and reroutes every signal net; the next
# round starts from its result. ECO_ROUNDS is the most rounds that change the
# layout; a result that still fails goes on to sign-off, which reports it.
# ECO_SKIP=1 keeps the routed database and only reports its slack.
ECO_ROUNDS ?= 3
ECO_RCX := RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
ECO_JUDGE := parasitics,slack,clocks,electrical
# $(eco_judge), inside a round loop's shell: the sign-off command's parasitics,
# slack, clocks and electrical checks alone on $$input, under the round's
# $$name, and their verdict in $$verdict
define eco_judge
rm -rf $(BUILD)/$$name-input && mkdir -p $(BUILD)/$$name-input && ln -s ../$$input $(BUILD)/$$name-input/final.odb; \
		echo "stage $${name}_parasitics"; start=$$(date +%s); \
		signoff run signoff/pontedera.toml --only $(ECO_JUDGE) -D layout=$(BUILD)/$$name-input \
			--out $(BUILD)/$$name-parasitics -j $(BACK_THREADS) > $(BUILD)/logs/$${name}_parasitics.log 2>&1; \
		echo "stage $${name}_parasitics: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/$${name}_parasitics.time; \
		for corner in slow_1p08V_125C fast_1p32V_m40C; do \
			test -s $(BUILD)/$$name-parasitics/parasitics/$$corner.spef || { tail -20 $(BUILD)/logs/$${name}_parasitics.log; \
				echo "eco: sign-off wrote no $$corner parasitics"; exit 1; }; \
		done; \
		verdict=$$(python3 scripts/eco_verdict.py $(BUILD)/$$name-parasitics/report.json $(ECO_JUDGE)) || exit 1; \
		echo "eco: $$input: $$verdict" | tee $(BUILD)/logs/$${name}_verdict.txt;
endef
$(BUILD)/eco.odb: $(STAMPS)/eco.sha | $(BUILD)/route.odb
	@rm -f $@
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@input=route.odb; \
	for round in $$(seq 1 $$(( $(ECO_ROUNDS) + 1 ))); do \
		name=eco_$$round; \
		$(eco_judge) \
		case "$$verdict" in pass*) break;; esac; \
		if [ $$round -gt $(ECO_ROUNDS) ]; then break; fi; \
		for step in budget clock repair shift route; do \
			if [ $$step = repair ]; then log=$$name; else log=$${name}_$$step; fi; \
			echo "stage $$log"; start=$$(date +%s); \
			env $(BACK_ENV) $(ECO_RCX) ECO_STEP=$$step ECO_ROUND=$$name ECO_INPUT=$(BUILD)/$$input \
				ECO_OUTPUT=$(BUILD)/$$name.odb ECO_SPEF_DIR=$(BUILD)/$$name-parasitics/parasitics ECO_SKIP=$(ECO_SKIP) \
				openroad -exit -no_init -no_splash -threads $(BACK_THREADS) flow/scripts/eco.tcl \
				> $(BUILD)/logs/$$log.log 2>&1 || { tail -30 $(BUILD)/logs/$$log.log; exit 1; }; \
			echo "stage $$log: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/$$log.time; \
		done; \
		input=$$name.odb; \
	done; \
	cp $(BUILD)/$$input $@

# Sizing rounds on the repair rounds' result
# Where the global-route estimate reads an endpoint better than sign-off's
# extraction by more than the repair margin, the rounds above leave it failing;
# and they repair no removal miss in func. Each sizing round judges its input
# as a repair round does; if it fails, size.tcl sizes gates along the failing
# setup paths on sign-off's extraction, removal.tcl puts delay cells in front
# of the asynchronous pins whose removal slack is under 0.1 ns in func, then
# in shift, within their recovery slack in both modes, and eco.tcl's route
# step routes the nets that changed with every other net held. A round that
# changes nothing ends the loop, and a result that still fails goes on to
# sign-off, which reports it.
SIZE_ROUNDS ?= 2
REMOVAL_ENV = TYP_LIBS="$(TYP_LIBS)" REMOVAL_MARGIN=0.1
$(BUILD)/sized.odb: $(STAMPS)/size.sha | $(BUILD)/eco.odb
	@rm -f $@ $(BUILD)/size_*.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@input=eco.odb; \
	for round in $$(seq 1 $$(( $(SIZE_ROUNDS) + 1 ))); do \
		name=size_$$round; \
		$(eco_judge) \
		case "$$verdict" in pass*) break;; esac; \
		if [ $$round -gt $(SIZE_ROUNDS) ]; then break; fi; \
		for step in size removal_budget removal_func removal_shift route; do \
			case $$step in \
				size) log=$$name; script=size; extra=;; \
				removal_budget) log=$${name}_$$step; script=removal; extra="REMOVAL_STEP=budget REMOVAL_MODE=shift";; \
				removal_*) log=$${name}_$$step; script=removal; extra="REMOVAL_STEP=repair REMOVAL_MODE=$${step#removal_}";; \
				route) test -f $(BUILD)/$${name}_shift.odb || break; log=$${name}_route; script=eco; extra=;; \
			esac; \
			echo "stage $$log"; start=$$(date +%s); \
			env $(BACK_ENV) $(ECO_RCX) $(REMOVAL_ENV) $$extra ECO_STEP=$$step ECO_ROUND=$$name ECO_INPUT=$(BUILD)/$$input \
				ECO_OUTPUT=$(BUILD)/$$name.odb ECO_SPEF_DIR=$(BUILD)/$$name-parasitics/parasitics \
				openroad -exit -no_init -no_splash -threads $(BACK_THREADS) flow/scripts/$$script.tcl \
				> $(BUILD)/logs/$$log.log 2>&1 || { tail -30 $(BUILD)/logs/$$log.log; exit 1; }; \
			echo "stage $$log: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/$$log.time; \
		done; \
		test -f $(BUILD)/$$name.odb || break; \
		input=$$name.odb; \
	done; \
	cp $(BUILD)/$$input $@

$(BUILD)/final.odb: $(STAMPS)/finish.sha | $(BUILD)/sized.odb
	@rm -f $@
	$(call back_stage,finish,finish,GDS_FILES="$(GDS_FILES)" LEF_FILES="$(LEF_FILES)" \
		PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME))

$(BUILD)/pontedera.gds: $(BUILD)/final.odb
	@test -s $@ || { echo "finish left no GDS"; exit 1; }

# One session for the GDS, netlists, LEF and SDC, then one per corner for the
# SPEF and Liberty views, so that no view takes another corner's delays.
VIEWS_DIR ?= $(BUILD)/views
VIEW_RCX := RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules VIEWS_DIR=$(VIEWS_DIR)
$(VIEWS_DIR)/views.done: $(STAMPS)/views.sha | $(BUILD)/final.odb $(BUILD)/pontedera.gds
	@rm -f $@
	$(call back_stage,views,views,VIEW=layout VIEWS_DIR=$(VIEWS_DIR))
	$(call back_stage,views,views_slow,VIEW=slow LIBS="$(SLOW_LIBS)" $(VIEW_RCX))
	$(call back_stage,views,views_typ,VIEW=typ LIBS="$(TYP_LIBS)" $(VIEW_RCX))
	$(call back_stage,views,views_fast,VIEW=fast LIBS="$(FAST_LIBS)" $(VIEW_RCX))
	@touch $@
