# Physical stages after synthesis. Each is one OpenROAD session that reads the
# previous stage's database in build/pontedera/ and writes its own (floorplan.odb,
# scan.odb, pdn.odb, placed.odb), with reports/ and logs/ beside them.

PNR_THREADS ?= 4
PNR_NETLIST ?= $(BUILD)/synth/1_2_yosys.v
PNR_SDC ?= constraints/func.sdc

PNR_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	STAGE_DIR=$(BUILD) THREADS=$(PNR_THREADS) PIN_TABLE=flow/pin_order.csv \
	PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC)
OPENROAD_STAGE := env $(PNR_ENV) openroad -exit -no_init -no_splash -threads $(PNR_THREADS)
OPENROAD_PICTURE := env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/scripts/picture.tcl

# $(call run_stage,NAME,DB): runs flow/scripts/NAME.tcl, which writes DB, and keeps its log
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(OPENROAD_STAGE) flow/scripts/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
		|| { tail -30 $(BUILD)/logs/$(1).log; rm -f $(2); exit 1; }; \
	echo "stage $(1): $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/$(1).time
endef

# $(call picture,DB,PNG): a stage without its picture is rerun
define picture
	@rm -f $(2)
	@PICTURE_DB=$(1) PICTURE_FILE=$(2) $(OPENROAD_PICTURE) > $(BUILD)/logs/$(notdir $(2)).log 2>&1; \
	test -s $(2) || { echo "no picture $(2)"; rm -f $(1); exit 1; }
endef

.PHONY: floorplan scan pdn place check-floorplan
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb

# Stamps: each stage's inputs and the stamp of the stage before it
$(eval $(call stamp,floorplan,$(PNR_NETLIST) flow/pin_order.csv flow/scripts/floorplan.tcl flow/scripts/libraries.tcl))
$(eval $(call stamp,scan,$(STAMPS)/floorplan.sha flow/scripts/scan.tcl))
$(eval $(call stamp,pdn,$(STAMPS)/scan.sha flow/scripts/pdn.tcl))
$(eval $(call stamp,place,$(STAMPS)/pdn.sha flow/scripts/place.tcl flow/scripts/spares.tcl $(PNR_SDC)))

$(STAMPS)/floorplan.sha: $(if $(filter $(BUILD)/synth/%,$(PNR_NETLIST)),$(BUILD)/synth/1_synth.odb)
$(STAMPS)/scan.sha: $(STAMPS)/floorplan.sha
$(STAMPS)/pdn.sha: $(STAMPS)/scan.sha
$(STAMPS)/place.sha: $(STAMPS)/pdn.sha

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan,$@)
	$(call picture,$@,$(BUILD)/reports/floorplan.png)

$(BUILD)/scan.odb: $(STAMPS)/scan.sha | $(BUILD)/floorplan.odb
	$(call run_stage,scan,$@)

$(BUILD)/pdn.odb: $(STAMPS)/pdn.sha | $(BUILD)/scan.odb
	$(call run_stage,pdn,$@)

$(BUILD)/placed.odb: $(STAMPS)/place.sha | $(BUILD)/pdn.odb
	$(call run_stage,place,$@)
	$(call picture,$@,$(BUILD)/reports/placed.png)

# The check must pass on the design, and must fail on a table with two pads
# swapped and on a floorplan that has lost a twentieth of its cells.
CHECK_FLOORPLAN := openroad -python -no_splash scripts/check_floorplan.py

check-floorplan: $(BUILD)/placed.odb
	$(CHECK_FLOORPLAN) --floorplan $(BUILD)/floorplan.odb --placed $(BUILD)/placed.odb --table flow/pin_order.csv
	@if $(CHECK_FLOORPLAN) --floorplan $(BUILD)/floorplan.odb \
		--placed $(BUILD)/placed.odb --table tests/cases/pin_order_swapped.csv \
		> $(BUILD)/logs/check_floorplan_swapped.log 2>&1; then \
		echo "check_floorplan passed a table with two pads swapped"; exit 1; \
	elif grep -q "^FAIL  pad order west" $(BUILD)/logs/check_floorplan_swapped.log; then \
		echo "check_floorplan rejects the swapped table (tests/cases/pin_order_swapped.csv)"; \
	else \
		cat $(BUILD)/logs/check_floorplan_swapped.log; \
		echo "check_floorplan failed the swapped table for another reason"; exit 1; \
	fi
	@CASE_DB=$(BUILD)/floorplan.odb CASE_OUT=$(BUILD)/floorplan_cells_removed.odb \
		openroad -exit -no_init -no_splash tests/cases/floorplan_cells_removed.tcl \
		> $(BUILD)/logs/floorplan_cells_removed.log 2>&1 || { tail $(BUILD)/logs/floorplan_cells_removed.log; exit 1; }
	@if $(CHECK_FLOORPLAN) --floorplan $(BUILD)/floorplan_cells_removed.odb \
		--placed $(BUILD)/placed.odb --table flow/pin_order.csv \
		> $(BUILD)/logs/check_floorplan_cells_removed.log 2>&1; then \
		echo "check_floorplan passed a floorplan 0.9 point under its utilisation"; exit 1; \
	elif grep -q "^FAIL  floorplan utilisation" $(BUILD)/logs/check_floorplan_cells_removed.log; then \
		grep "^FAIL  floorplan utilisation" $(BUILD)/logs/check_floorplan_cells_removed.log; \
		echo "check_floorplan rejects the thinned floorplan (tests/cases/floorplan_cells_removed.tcl)"; \
	else \
		cat $(BUILD)/logs/check_floorplan_cells_removed.log; \
		echo "check_floorplan failed the thinned floorplan for another reason"; exit 1; \
	fi
