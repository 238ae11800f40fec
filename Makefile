# Pontedera-TTP build
#
# Each flow stage keeps a stamp of its inputs' content (scripts/stamp.sh). A stage
# reruns when that content changes, never because of file dates alone.

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build/pontedera
STAMPS := $(BUILD)/stamps
NUM_CORES ?= 8
export NUM_CORES

RTL := $(wildcard rtl/*.sv)

.PHONY: all model bench ci signoff clean FORCE
all: place

FORCE:

# content stamp: $(call stamp,NAME,FILES) gives the rule for $(STAMPS)/NAME.sha
define stamp
$(STAMPS)/$(1).sha: FORCE
	@scripts/stamp.sh $$@ $(2)
endef

model:
	$(MAKE) -C model model

bench:
	signoff run signoff/pontedera.toml --only lock,design,bench --out build/signoff/bench

# CI: the function checks beside the flow through placement, then the early
# sign-off and the floorplan check on the placed database
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) -j2 ci-function ci-flow

# Sign-off books four cores for each of its five Verilator builds (bench, two for
# coverage, two for mutants), but each build spends about six of its seven
# minutes compiling one file of the testbench on one core. At -j 6 the builds
# ran in three waves of two, so we ask for 20 and they start together.
CI_FUNCTION_CORES ?= 20

ci-function:
	$(MAKE) --no-print-directory check-stretch check-stretch-selftest check-merge-stop check-merge-stop-selftest
	signoff run signoff/pontedera.toml --only $(CI_CHECKS) -j $(CI_FUNCTION_CORES) --out build/signoff/ci

ci-flow:
	$(MAKE) synth-check
	$(MAKE) check-floorplan
	$(MAKE) check-spares check-spares-selftest
	signoff run signoff/pontedera.toml --early $(BUILD)/placed.odb -j 4
	$(MAKE) check-placed-grid

# Supply connection of every placed cell: sign-off's grid check on the placed
# database, which the early run does not make
.PHONY: check-placed-grid
check-placed-grid: $(BUILD)/placed.odb
	@mkdir -p $(BUILD)/placed-layout
	@ln -sfn ../placed.odb $(BUILD)/placed-layout/final.odb
	@ln -sfn ../synth $(BUILD)/placed-layout/synth
	signoff run signoff/pontedera.toml --only grid -D layout=$(BUILD)/placed-layout --out build/signoff/placed-grid -j 2

-include flow/synth.mk
-include flow/pnr.mk
-include flow/back.mk
-include flow/checks.mk
-include flow/formal.mk
-include flow/pad.mk
-include flow/spares.mk

# Whole sign-off: every stage from the RTL to the final database and the GDS,
# then the sign-off command with the hand-off views beside it, and the project's
# own checks on the routed layout with the parasitics that the sign-off run
# extracted at each corner (the SDF check beside the sign-off run, once those
# exist). The pad waveform, the supply currents from the sign-off power run and
# the per-cycle current follow. It takes hours.
SIGNOFF_OUT := build/signoff/pontedera
ROUTED_CHECKS := CLOCK_DB=$(BUILD)/final.odb SCAN_DB=$(BUILD)/final.odb RECOVERY_DB=$(BUILD)/final.odb \
	PIN_ORDER_DB=$(BUILD)/final.odb XPROP_NETLIST=$(BUILD)/final.v RESTART_NETLIST=$(BUILD)/final.v \
	SPARE_DB=$(BUILD)/final.odb \
	CLOCK_SPEF_slow=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	CLOCK_SPEF_fast=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
PAD_CHECKS := PAD_PARASITICS=$(SIGNOFF_OUT)/parasitics
PEAK_CHECKS := PEAK_SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef

.PHONY: signoff
signoff:
	$(MAKE) gds
	rm -rf $(SIGNOFF_OUT)/parasitics; mkdir -p $(CHECKS_DIR); \
	signoff run signoff/pontedera.toml -j $(NUM_CORES) --record --out $(SIGNOFF_OUT) & signoff_job=$$!; \
	$(MAKE) --no-print-directory views > $(CHECKS_DIR)/views.log 2>&1 & views_job=$$!; \
	$(MAKE) --no-print-directory check-sdf-when-ready $(ROUTED_CHECKS) > $(CHECKS_DIR)/sdf.log 2>&1 & sdf_job=$$!; \
	wait $$signoff_job; status=$$?; \
	$(MAKE) --no-print-directory peak-current $(PEAK_CHECKS) > $(CHECKS_DIR)/peak.log 2>&1 & peak_job=$$!; \
	$(MAKE) -k $(OWN_CHECKS) $(ROUTED_CHECKS) || status=1; \
	$(MAKE) -k pad-waveform pad-waveform-selftest $(PAD_CHECKS) || status=1; \
	$(MAKE) -k check-stretch check-stretch-selftest check-merge-stop check-merge-stop-selftest route-selftest check-spares check-spares-selftest $(ROUTED_CHECKS) || status=1; \
	python3 scripts/supply_currents.py $(SIGNOFF_OUT) runs/supply_currents.rst --run "make signoff" \
		--commit $$(git rev-parse --short HEAD) || status=1; \
	wait $$peak_job || status=1; cat $(CHECKS_DIR)/peak.log; \
	wait $$views_job || status=1; tail -5 $(CHECKS_DIR)/views.log; \
	wait $$sdf_job || status=1; cat $(CHECKS_DIR)/sdf.log; \
	echo "make signoff: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

# Picture of the routed clock trees by part (trunk, taps, free and gated
# subtrees, balancing buffers, link and SPI trees); runs/img/clock_tree_1.1.png
# is this picture of the release layout.
CLOCK_PICTURE_DB ?= $(BUILD)/final.odb
.PHONY: clock-picture
clock-picture: $(CLOCK_PICTURE_DB)
	@mkdir -p $(BUILD)/reports
	PICTURE_DB=$(CLOCK_PICTURE_DB) PICTURE_FILE=$(BUILD)/reports/clock_tree.png \
		env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/scripts/clock_picture.tcl \
		2>&1 | grep '^clock_picture\|^  ' | tee $(BUILD)/reports/clock_tree.log
	@grep -q '^clock_picture: wrote' $(BUILD)/reports/clock_tree.log && test -s $(BUILD)/reports/clock_tree.png

# Picture of the four scan chains (red, lime, cyan, orange from chain 0) and the
# spare groups in magenta, each marked S; runs/img/dft_placed_1.4.png is this
# picture of the first release 1.4 run's placed database.
DFT_PICTURE_DB ?= $(BUILD)/final.odb
.PHONY: dft-picture
dft-picture: $(DFT_PICTURE_DB)
	@mkdir -p $(BUILD)/reports
	PICTURE_DB=$(DFT_PICTURE_DB) PICTURE_FILE=$(BUILD)/reports/dft.png \
		env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/scripts/dft_picture.tcl \
		2>&1 | grep '^dft_picture' | tee $(BUILD)/reports/dft.log
	@grep -q '^dft_picture: wrote' $(BUILD)/reports/dft.log && test -s $(BUILD)/reports/dft.png

clean:
	rm -rf $(BUILD)
