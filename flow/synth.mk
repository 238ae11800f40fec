# Synthesis through OpenROAD-flow-scripts, in build/pontedera/synth/:
#   1_2_yosys.v        flat netlist, the start of the floorplan stage
#   1_synth.odb        that netlist with the LEFs, Liberty and constraints/func.sdc
#   1_synth.sdc        func.sdc as OpenSTA writes it back, without the clock tree
#                      switch, so later stages read constraints/func.sdc instead
#   reports/area.txt   cells and area, buffers and ties aside

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

SYNTH_DIR := $(BUILD)/synth
SYNTH_INPUTS := $(RTL) flow/config.mk flow/synth.mk flow/synth/report_area.tcl constraints/func.sdc

ORFS_SYNTH := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(SYNTH_DIR) \
	RESULTS_DIR=$(CURDIR)/$(SYNTH_DIR) \
	LOG_DIR=$(CURDIR)/$(SYNTH_DIR)/logs \
	REPORTS_DIR=$(CURDIR)/$(SYNTH_DIR)/reports \
	OBJECTS_DIR=$(CURDIR)/$(SYNTH_DIR)/objects

.PHONY: synth
synth: $(SYNTH_DIR)/1_synth.odb
	@cat $(SYNTH_DIR)/reports/area.txt

$(eval $(call stamp,synth,$(SYNTH_INPUTS)))

# A fresh folder each time, because the flow's own rules go by file dates. The
# lock keeps a second make from emptying the folder while a run writes to it.
$(SYNTH_DIR)/1_synth.odb: $(STAMPS)/synth.sha
	mkdir -p $(BUILD)
	flock $(BUILD)/synth.lock sh -c '\
		rm -rf $(SYNTH_DIR) && \
		$(ORFS_SYNTH) synth && \
		SYNTH_DB=$@ openroad -exit -no_init -no_splash flow/synth/report_area.tcl > $(SYNTH_DIR)/reports/area.txt' \
		|| { rm -f $@; exit 1; }

# Constraints on the synthesized netlist
# Each mode is read before and after the clock tree switch, at the slow corner.
# Reports go to reports/sdc_MODE_TREE.log, with the worst paths of the ideal run.

SDC_CHECKS := $(foreach mode,func shift,$(foreach tree,0 1,$(SYNTH_DIR)/reports/sdc_$(mode)_$(tree).log))

.PHONY: synth-check
synth-check: $(SDC_CHECKS)

$(SYNTH_DIR)/reports/sdc_%.log: $(SYNTH_DIR)/1_synth.odb constraints/func.sdc constraints/shift.sdc flow/synth/check_sdc.tcl
	SLOW_LIBS="$(shell $(ORFS_SYNTH) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	SYNTH_DB=$< MODE_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc CLOCK_TREE_BUILT=$(word 2,$(subst _, ,$*)) \
	openroad -exit -no_init -no_splash flow/synth/check_sdc.tcl > $@.tmp 2>&1 \
		|| { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep 'check_sdc' $@
