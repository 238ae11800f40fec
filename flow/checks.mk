# Own checks, for the targets that sign-off does not measure

CHECKS_DIR := $(BUILD)/checks
CHECKS := scripts/checks
CHECK_THREADS ?= 3
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE ?= python3

# Inputs
# Databases and netlists are given by path, so a check can run on any stage that
# has what it needs.
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
FLOORPLAN_DB ?= $(BUILD)/floorplan.odb
CLOCK_DB ?= $(BUILD)/cts.odb
SCAN_DB ?= $(BUILD)/placed.odb
TM2_GDS ?= $(BUILD)/pontedera.gds
TM2_DB ?= $(BUILD)/pdn.odb
XPROP_NETLIST ?= $(BUILD)/synth/1_2_yosys.v
RESTART_NETLIST ?= $(BUILD)/synth/1_2_yosys.v
CLOCK_SPEF_slow ?=
CLOCK_SPEF_fast ?=
RECOVERY_DB ?= $(BUILD)/final.odb
RECOVERY_REPORT ?= runs/recovery_removal.rst
PIN_ORDER_DB ?= $(BUILD)/final.odb

# Limits
# Clock trees, decision window and utilization band from the specification's
# Clocking and Floorplan sections. The decision window is the controller's
# -9.0 to -4.0 ns less the hold and setup uncertainty. The restart limit is the
# specification's 1 us back in service.
INSERTION_LIMIT_NS ?= 3.5
SKEW_LIMITS_NS ?= core_clk 0.6 link_a_clk 0.5 link_b_clk 0.5
DECISION_WINDOW_NS ?= -8.95 -4.3
UTILISATION ?= --low 51.5 --high 52.0
PAD_LIMITED_DIE_UM ?= 2450
RESTART_LIMIT_NS ?= 1000

OPENROAD_CHECK := openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)

OWN_CHECKS := check-clock-tree check-decision-window check-tm2-spacing check-utilisation \
	check-xprop check-scan-shift check-recovery-removal check-restart check-pin-order

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS)

# Every check runs, and the target fails if one of them did.
own-checks:
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS) check-sdf

$(CHECKS_DIR):
	@mkdir -p $@

# Clock trees: insertion, skew and clock-path slew in both modes at both corners
check-clock-tree: | $(CHECKS_DIR)
	@set -o pipefail; failed=0; \
	for mode in func shift; do for corner in slow fast; do \
		echo "== clock_tree $$mode $$corner"; \
		if [ $$mode = func ]; then sdc=$(FUNC_SDC); else sdc=$(SHIFT_SDC); fi; \
		if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef=$(CLOCK_SPEF_slow); else libs="$(FAST_LIBS)"; spef=$(CLOCK_SPEF_fast); fi; \
		PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DB=$(CLOCK_DB) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$$sdc \
		CHECK_LIBS="$$libs" CHECK_SPEF=$$spef INSERTION_LIMIT_NS=$(INSERTION_LIMIT_NS) SKEW_LIMITS_NS="$(SKEW_LIMITS_NS)" \
		$(OPENROAD_CHECK) $(CHECKS)/clock_tree.tcl 2>&1 | grep -Ev '^\[(INFO|WARNING)' | tee $(CHECKS_DIR)/clock_tree_$${mode}_$$corner.log \
			|| failed=1; \
	done; done; exit $$failed

# Decision port window at both corners, in func mode
check-decision-window: | $(CHECKS_DIR)
	@set -o pipefail; failed=0; \
	for corner in slow fast; do \
		echo "== decision_window $$corner"; \
		if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef=$(CLOCK_SPEF_slow); else libs="$(FAST_LIBS)"; spef=$(CLOCK_SPEF_fast); fi; \
		PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DB=$(CLOCK_DB) CHECK_MODE=func CHECK_CORNER=$$corner CHECK_SDC=$(FUNC_SDC) \
		CHECK_LIBS="$$libs" CHECK_SPEF=$$spef DECISION_WINDOW_NS="$(DECISION_WINDOW_NS)" \
		$(OPENROAD_CHECK) $(CHECKS)/decision_window.tcl 2>&1 | grep -Ev '^\[(INFO|WARNING)' | tee $(CHECKS_DIR)/decision_window_$$corner.log \
			|| failed=1; \
	done; exit $$failed

# Recovery and removal of every asynchronously reset flop, with the hand-off
# table by reset domain. Each mode and corner is a session of its own, on the
# routed layout with extracted parasitics.
check-recovery-removal: | $(CHECKS_DIR)
	@set -o pipefail; failed=0; rm -f $(CHECKS_DIR)/recovery_removal_*.tsv; \
	for mode in func shift; do for corner in slow fast; do \
		echo "== recovery_removal $$mode $$corner"; \
		if [ $$mode = func ]; then sdc=$(FUNC_SDC); else sdc=$(SHIFT_SDC); fi; \
		if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
		PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DB=$(RECOVERY_DB) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$$sdc \
		CHECK_LIBS="$$libs" RCX_RULES=$(CHECK_PLATFORM)/rcx_patterns.rules RECOVERY_TABLE=$(CHECKS_DIR)/recovery_removal_$${mode}_$$corner.tsv \
		$(OPENROAD_CHECK) $(CHECKS)/recovery_removal.tcl 2>&1 | grep -Ev '^\[(INFO|WARNING)' | tee $(CHECKS_DIR)/recovery_removal_$${mode}_$$corner.log \
			|| failed=1; \
	done; done; \
	$(PYTHON_EXE) $(CHECKS)/recovery_report.py --tables $(CHECKS_DIR) --output $(RECOVERY_REPORT) || failed=1; \
	echo "report $(RECOVERY_REPORT)"; exit $$failed

# Pad order and coordinates on each side, for hand-off
check-pin-order: | $(CHECKS_DIR)
	@set -o pipefail; \
	openroad -python -no_splash -exit scripts/pin_order.py --db $(PIN_ORDER_DB) --table flow/pin_order.csv \
		--output runs/pin_order.csv 2>&1 | tee $(CHECKS_DIR)/pin_order.log

# TopMetal2 wide-line spacing, on the GDS once it exists, else on the grid's database
check-tm2-spacing: | $(CHECKS_DIR)
	@set -o pipefail; \
	$(PYTHON_EXE) $(CHECKS)/tm2_spacing.py $(if $(wildcard $(TM2_GDS)),--gds $(TM2_GDS),--odb $(TM2_DB)) \
		2>&1 | tee $(CHECKS_DIR)/tm2_spacing.log

check-utilisation: | $(CHECKS_DIR)
	@set -o pipefail; \
	openroad -python -no_splash -exit $(CHECKS)/utilisation.py --db $(FLOORPLAN_DB) $(UTILISATION) \
		--min-die $(PAD_LIMITED_DIE_UM) 2>&1 | grep -v -e ORD-0039 -e 'swig/python' | tee $(CHECKS_DIR)/utilisation.log

# Gate-level simulations
check-xprop: | $(CHECKS_DIR)
	@set -o pipefail; \
	python3 $(CHECKS)/xprop_sim.py --netlist $(XPROP_NETLIST) --work $(CHECKS_DIR)/xprop 2>&1 | tee $(CHECKS_DIR)/xprop.log

# The chains exist only in the layout, so the netlist is written from its database.
check-scan-shift: | $(CHECKS_DIR)
	@set -o pipefail; \
	NETLIST_DB=$(SCAN_DB) NETLIST_FILE=$(CHECKS_DIR)/scan_netlist.v \
		openroad -exit -no_init -no_splash $(CHECKS)/write_netlist.tcl > $(CHECKS_DIR)/scan_netlist.log 2>&1 \
		|| { cat $(CHECKS_DIR)/scan_netlist.log; echo "FAIL  no netlist from $(SCAN_DB)"; exit 1; }; \
	python3 $(CHECKS)/scan_shift_sim.py --netlist $(CHECKS_DIR)/scan_netlist.v --work $(CHECKS_DIR)/scan 2>&1 \
		| tee $(CHECKS_DIR)/scan_shift.log

check-restart: | $(CHECKS_DIR)
	@set -o pipefail; \
	python3 $(CHECKS)/restart_netlist.py --netlist $(RESTART_NETLIST) --work $(CHECKS_DIR)/restart \
		--liberty $(CHECK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --limit-ns $(RESTART_LIMIT_NS) \
		--threads $(CHECK_THREADS) 2>&1 | tee $(CHECKS_DIR)/restart.log

# Final netlist with the layout's delays, at the slow and fast corners
# The bench's restart (probe) and workload runs are recorded on the netlist
# without delays in Verilator and replayed in Icarus with each corner's SDF, and
# every chain is shifted at 25 MHz with the SDF of the shift mode. The bench
# then judges each whole replay from its outputs, which needs runs whose
# stimulus does not wait on the chip's answers (+open_loop=1).
# The restart run is made as two runs, each stopping one link 20 times while the
# other keeps its traffic (+restart_link), because its whole replay was the
# longest job of make signoff. A bench that ignores +restart_link fails the
# record on the restart count.
# SDF_REPLAY_LIMIT_US stops the bench replays after that much simulated time,
# and 0 runs them whole.
SDF_NETLIST ?= $(BUILD)/final.v
SDF_DB ?= $(BUILD)/final.odb
SDF_BENCH_DIR ?= tb
SDF_REPLAY_LIMIT_US ?= 0
SDF_RUNS := restart_a restart_b workload
SDF_RUN_restart_a := +test=restart +seed=2 +probe=1 +open_loop=1 +restart_link=0
SDF_RUN_restart_b := +test=restart +seed=2 +probe=1 +open_loop=1 +restart_link=1
SDF_RUN_workload := +test=workload +seed=1 +open_loop=1
SDF_DIR = $(CHECKS_DIR)/sdf

.PHONY: check-sdf check-sdf-record check-sdf-write check-sdf-replay check-sdf-when-ready

# The record needs only the netlist, so it can start before the parasitics
# exist. It also builds the judging bench. A passed record of the same netlist,
# bench, tools and runs is kept.
check-sdf-record: | $(CHECKS_DIR)
	@set -o pipefail; mkdir -p $(SDF_DIR); \
	python3 $(CHECKS)/sdf_replay.py record --reuse --netlist $(SDF_NETLIST) --work $(SDF_DIR)/record \
		--bench-dir $(SDF_BENCH_DIR) --liberty $(CHECK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
		--threads $(CHECK_THREADS) $(foreach run,$(SDF_RUNS),--run "$(run)=$(SDF_RUN_$(run))") 2>&1 \
		| tee $(SDF_DIR)/record.log

check-sdf-write: | $(CHECKS_DIR)
	@mkdir -p $(SDF_DIR); \
	for mode in func shift; do for corner in slow fast; do \
		if [ $$mode = func ]; then sdc=$(FUNC_SDC); else sdc=$(SHIFT_SDC); fi; \
		if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef=$(CLOCK_SPEF_slow); else libs="$(FAST_LIBS)"; spef=$(CLOCK_SPEF_fast); fi; \
		SDF_DB=$(SDF_DB) SDF_SDC=$$sdc SDF_LIBS="$$libs" SDF_SPEF=$$spef SDF_FILE=$(SDF_DIR)/$${mode}_$$corner.sdf \
			$(OPENROAD_CHECK) $(CHECKS)/write_sdf.tcl > $(SDF_DIR)/write_$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(SDF_DIR)/write_$${mode}_$$corner.log; echo "FAIL  no SDF for $$mode at $$corner"; exit 1; }; \
	done; done

# Six replays and two scan shifts side by side, the replays judged by the bench
# that the record built
check-sdf-replay: check-sdf-record | $(CHECKS_DIR)
	@set -o pipefail; failed=0; \
	for corner in slow fast; do \
		if [ $$corner = slow ]; then lib=sg13g2_stdcell_slow_1p08V_125C; else lib=sg13g2_stdcell_fast_1p32V_m40C; fi; \
		for run in $(SDF_RUNS); do \
			python3 $(CHECKS)/sdf_replay.py replay --netlist $(SDF_NETLIST) --sdf $(SDF_DIR)/func_$$corner.sdf --corner $$corner \
				--liberty $(CHECK_PLATFORM)/lib/$$lib.lib --record $(SDF_DIR)/record/$$run.pins \
				--bench-dir $(SDF_BENCH_DIR) --judge-bench $(SDF_DIR)/record/judge_obj/judge_tb \
				--limit-us $(SDF_REPLAY_LIMIT_US) --work $(SDF_DIR)/$${run}_$$corner > $(SDF_DIR)/$${run}_$$corner.log 2>&1 & \
		done; \
		python3 $(CHECKS)/scan_shift_sim.py --netlist $(SDF_NETLIST) --sdf $(SDF_DIR)/shift_$$corner.sdf --corner $$corner \
			--liberty $(CHECK_PLATFORM)/lib/$$lib.lib --work $(SDF_DIR)/scan_$$corner > $(SDF_DIR)/scan_$$corner.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for log in $(foreach run,$(SDF_RUNS) scan,$(SDF_DIR)/$(run)_slow.log $(SDF_DIR)/$(run)_fast.log); do \
		echo "== $$log"; grep -E '^(PASS|FAIL|replay|  |annotation unmatched|sdf_replay|scan_shift_sim|chain)' $$log | grep -v '^  TIMING' | head -40; \
		grep -Eq '^(sdf_replay (slow|fast): PASS|scan_shift_sim: PASS)' $$log || failed=1; \
	done; \
	echo "sdf: $$( [ $$failed = 0 ] && echo PASS || echo FAIL )"; exit $$failed

# The record runs beside the SDF writing, and the replays then keep it
check-sdf: | $(CHECKS_DIR)
	@$(MAKE) --no-print-directory check-sdf-record & record=$$!; \
	$(MAKE) --no-print-directory check-sdf-write || { wait $$record; exit 1; }; \
	wait $$record || exit 1; \
	$(MAKE) --no-print-directory check-sdf-replay

# make signoff starts this beside the sign-off run, which writes its parasitics
# in the first minutes. The record starts at once.
check-sdf-when-ready: | $(CHECKS_DIR)
	@$(MAKE) --no-print-directory check-sdf-record & record=$$!; \
	for wait in $$(seq 1 360); do \
		if [ -s $(CLOCK_SPEF_slow) ] && [ -s $(CLOCK_SPEF_fast) ]; then \
			sizes=$$(stat -c %s $(CLOCK_SPEF_slow) $(CLOCK_SPEF_fast)); sleep 20; \
			if [ "$$sizes" = "$$(stat -c %s $(CLOCK_SPEF_slow) $(CLOCK_SPEF_fast))" ]; then \
				$(MAKE) --no-print-directory check-sdf-write || { wait $$record; exit 1; }; \
				wait $$record || exit 1; \
				exec $(MAKE) --no-print-directory check-sdf-replay; \
			fi; \
		fi; sleep 10; \
	done; wait $$record; echo "FAIL  no parasitics from the sign-off run after an hour"; exit 1

# Cycle-by-cycle supply current of the final netlist under the sustained
# workload, written to runs/peak_current.rst (a figure, not a limit)
PEAK_NETLIST ?= $(BUILD)/final.v
PEAK_DB ?= $(BUILD)/final.odb
PEAK_SPEF ?= build/signoff/pontedera/parasitics/typ_1p20V_25C.spef
PEAK_CYCLES ?= 100
.PHONY: peak-current
peak-current: | $(CHECKS_DIR)
	@set -o pipefail; \
	python3 scripts/peak_current.py --netlist $(PEAK_NETLIST) \
		--liberty $(CHECK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --db $(PEAK_DB) --spef $(PEAK_SPEF) \
		--sdc $(FUNC_SDC) --libs "$(TYP_LIBS)" --work $(CHECKS_DIR)/peak --cycles $(PEAK_CYCLES) \
		--output runs/peak_current.rst --commit $$(git rev-parse --short HEAD) --threads $(CHECK_THREADS) 2>&1 \
		| tee $(CHECKS_DIR)/peak_current.log

# Self-test
# Each check must fail on its bad input from tests/cases/checks/, and with the
# line that names the miss, not from a crash.
include tests/cases/checks/wrong_limits.mk

comma := ,

# $(call expect_failure,NAME,COMMAND,LINE): runs COMMAND, which must fail and print LINE
define expect_failure
	@mkdir -p $(CHECKS_DIR)/selftest
	@if $(2) > $(CHECKS_DIR)/selftest/$(1).log 2>&1; then \
		echo "selftest $(1): passed a bad input"; exit 1; \
	elif grep -Eq '$(3)' $(CHECKS_DIR)/selftest/$(1).log; then \
		echo "selftest $(1): fails as it should: $$(grep -Em1 '$(3)' $(CHECKS_DIR)/selftest/$(1).log)"; \
	else \
		tail -20 $(CHECKS_DIR)/selftest/$(1).log; echo "selftest $(1): failed for another reason"; exit 1; \
	fi
endef

own-checks-selftest:
	$(call expect_failure,clock_tree,$(MAKE) --no-print-directory check-clock-tree CHECKS_DIR=$(CHECKS_DIR)/selftest \
		INSERTION_LIMIT_NS=$(SELFTEST_INSERTION_LIMIT_NS) SKEW_LIMITS_NS="$(SELFTEST_SKEW_LIMITS_NS)",^core_clk .* FAIL$$)
	GOOD_DB=$(CLOCK_DB) BAD_DB=$(CHECKS_DIR)/selftest/clock_tied_low.odb $(OPENROAD_CHECK) tests/cases/checks/clock_pin_tied_low.tcl \
		> $(CHECKS_DIR)/selftest/clock_tied_low.log 2>&1
	$(call expect_failure,clock_tied_low,env PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DB=$(CHECKS_DIR)/selftest/clock_tied_low.odb CHECK_MODE=func CHECK_CORNER=slow \
		CHECK_SDC=$(FUNC_SDC) CHECK_LIBS="$(SLOW_LIBS)" CHECK_SPEF=$(CLOCK_SPEF_slow) INSERTION_LIMIT_NS=$(INSERTION_LIMIT_NS) SKEW_LIMITS_NS="$(SKEW_LIMITS_NS)" \
		$(OPENROAD_CHECK) $(CHECKS)/clock_tree.tcl,^FAIL  1 register clock pins without a clock)
	$(call expect_failure,decision_window,$(MAKE) --no-print-directory check-decision-window CHECKS_DIR=$(CHECKS_DIR)/selftest \
		DECISION_WINDOW_NS="$(SELFTEST_DECISION_WINDOW_NS)",^D - E .* FAIL$$)
	$(call expect_failure,recovery_removal,$(MAKE) --no-print-directory check-recovery-removal CHECKS_DIR=$(CHECKS_DIR)/selftest \
		RECOVERY_REPORT=$(CHECKS_DIR)/selftest/recovery_removal.rst FUNC_SDC=tests/cases/checks/recovery_tight.sdc,^FAIL  [0-9]+ negative recovery or removal checks)
	GOOD_DB=$(RECOVERY_DB) BAD_DB=$(CHECKS_DIR)/selftest/foreign_reset.odb $(OPENROAD_CHECK) tests/cases/checks/recovery_foreign_reset.tcl \
		> $(CHECKS_DIR)/selftest/foreign_reset.log 2>&1
	$(call expect_failure,recovery_domain,env PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DB=$(CHECKS_DIR)/selftest/foreign_reset.odb CHECK_MODE=func CHECK_CORNER=slow \
		CHECK_SDC=$(FUNC_SDC) CHECK_LIBS="$(SLOW_LIBS)" RCX_RULES=$(CHECK_PLATFORM)/rcx_patterns.rules RECOVERY_TABLE=$(CHECKS_DIR)/selftest/foreign.tsv \
		$(OPENROAD_CHECK) $(CHECKS)/recovery_removal.tcl,^FAIL  no reset domain for )
	GOOD_DB=$(RECOVERY_DB) BAD_DB=$(CHECKS_DIR)/selftest/tied_low.odb $(OPENROAD_CHECK) tests/cases/checks/recovery_tied_low.tcl \
		> $(CHECKS_DIR)/selftest/tied_low.log 2>&1
	$(call expect_failure,recovery_tied_low,env PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DB=$(CHECKS_DIR)/selftest/tied_low.odb CHECK_MODE=func CHECK_CORNER=slow \
		CHECK_SDC=$(FUNC_SDC) CHECK_LIBS="$(SLOW_LIBS)" RCX_RULES=$(CHECK_PLATFORM)/rcx_patterns.rules RECOVERY_TABLE=$(CHECKS_DIR)/selftest/tied_low.tsv \
		$(OPENROAD_CHECK) $(CHECKS)/recovery_removal.tcl,^FAIL  no reset domain for u_core.u_link_a_receiver.capture_live)
	mkdir -p $(CHECKS_DIR)/selftest/tables && cp $(CHECKS_DIR)/recovery_removal_*.tsv $(CHECKS_DIR)/selftest/tables/
	sed -i -f tests/cases/checks/recovery_drop_spi.sed $(CHECKS_DIR)/selftest/tables/recovery_removal_func_fast.tsv
	$(call expect_failure,recovery_report,$(PYTHON_EXE) $(CHECKS)/recovery_report.py --tables $(CHECKS_DIR)/selftest/tables \
		--output $(CHECKS_DIR)/selftest/rr.rst,^FAIL  no registers in the SPI frame reset)
	$(call expect_failure,pin_order,openroad -python -no_splash -exit scripts/pin_order.py --db $(PIN_ORDER_DB) \
		--table tests/cases/pin_order_swapped.csv --output $(CHECKS_DIR)/selftest/pin_order.csv,^FAIL  u_pad_link_a_data_2 is pad 5)
	$(call expect_failure,tm2_spacing,$(PYTHON_EXE) $(CHECKS)/tm2_spacing.py --rects tests/cases/checks/tm2_close_straps.txt,^FAIL  TM2.bR: 1 places)
	$(call expect_failure,utilisation,$(MAKE) --no-print-directory check-utilisation CHECKS_DIR=$(CHECKS_DIR)/selftest \
		UTILISATION="$(SELFTEST_UTILISATION)",^FAIL  utilisation over)
	sed -f tests/cases/checks/xprop_dec_valid_undriven.sed $(XPROP_NETLIST) > $(CHECKS_DIR)/selftest/xprop_netlist.v
	$(call expect_failure,xprop,$(MAKE) --no-print-directory check-xprop CHECKS_DIR=$(CHECKS_DIR)/selftest \
		XPROP_NETLIST=$(CHECKS_DIR)/selftest/xprop_netlist.v,^FAIL  dec_valid)
	NETLIST_DB=$(SCAN_DB) NETLIST_FILE=$(CHECKS_DIR)/selftest/scan_good.v \
		openroad -exit -no_init -no_splash $(CHECKS)/write_netlist.tcl > $(CHECKS_DIR)/selftest/scan_netlist.log 2>&1
	sed -f tests/cases/checks/scan_flop_held_in_reset.sed $(CHECKS_DIR)/selftest/scan_good.v \
		> $(CHECKS_DIR)/selftest/scan_netlist.v
	$(call expect_failure,scan_shift,python3 $(CHECKS)/scan_shift_sim.py --netlist $(CHECKS_DIR)/selftest/scan_netlist.v \
		--work $(CHECKS_DIR)/selftest/scan,^FAIL  chain 3 )
	$(call expect_failure,supply_currents,python3 scripts/supply_currents.py tests/cases/checks/supply_sum_mismatch \
		$(CHECKS_DIR)/selftest/supply_currents.rst,^supply_currents: FAIL  instances sum to)
	$(call expect_failure,eco_verdict,python3 scripts/eco_verdict.py --strict tests/cases/checks/eco_verdict_setup_miss.json \
		slack$(comma)electrical,^fail .slack: setup/func/slow_1p08V_125C)
	$(call expect_failure,peak_current,python3 scripts/peak_current.py --vcd tests/cases/checks/peak_no_clock.vcd \
		--db $(PEAK_DB) --spef $(PEAK_SPEF) --sdc $(FUNC_SDC) --libs x --work $(CHECKS_DIR)/selftest/peak,^FAIL  no core_clk in)
	iverilog -g2012 -s flop_check_setup -o $(CHECKS_DIR)/selftest/flop_check.vvp tests/cases/checks/flop_check_setup.v \
		$(CHECKS)/timing_checks.sv
	$(call expect_failure,flop_check,vvp -n $(CHECKS_DIR)/selftest/flop_check.vvp | awk '{ print } /^TIMING/ { bad = 1 } END { exit bad }',^TIMING setup D .* change 19.800 ns)
	$(call expect_failure,sdf_corner,python3 $(CHECKS)/sdf_replay.py replay --netlist $(SDF_NETLIST) \
		--sdf $(SDF_DIR)/func_fast.sdf --corner slow --liberty $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--record $(SDF_DIR)/record/$(firstword $(SDF_RUNS)).pins --limit-us 20 --work $(CHECKS_DIR)/selftest/sdf_corner,^FAIL  the SDF is at -40)
	sed -f tests/cases/checks/sdf_miso_stuck.sed $(SDF_NETLIST) > $(CHECKS_DIR)/selftest/sdf_netlist.v
	$(call expect_failure,sdf_netlist,python3 $(CHECKS)/sdf_replay.py replay --netlist $(CHECKS_DIR)/selftest/sdf_netlist.v \
		--sdf $(SDF_DIR)/func_slow.sdf --corner slow --liberty $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--record $(SDF_DIR)/record/$(firstword $(SDF_RUNS)).pins --limit-us 20 --work $(CHECKS_DIR)/selftest/sdf_netlist,^FAIL  [0-9]+ samples differ)
	$(call expect_failure,restart,$(MAKE) --no-print-directory check-restart CHECKS_DIR=$(CHECKS_DIR)/selftest \
		RESTART_LIMIT_NS=$(SELFTEST_RESTART_LIMIT_NS),^FAIL  restart_ns .* over the limit)
	@if grep -Eq '^FAIL  restart_merged_ns .* over the limit' $(CHECKS_DIR)/selftest/restart.log; then \
		echo "selftest restart: the probe run fails as it should: $$(grep -Em1 '^FAIL  restart_merged_ns .* over the limit' $(CHECKS_DIR)/selftest/restart.log)"; \
	else \
		echo "selftest restart: the probe run passed a bad input"; exit 1; \
	fi

# Timing test of the decision clock wrapper alone, with the cells' delays at the
# slow and fast corners (scripts/checks/stretch_timing.py): E comes through the
# stretch gate's input A and the high phase gains the delay cell. Its bad input
# is the stretch gate's input A held at 0 (tests/cases/checks/stretch_a_stuck.sed),
# which every zero-delay run takes for the design.
STRETCH_DIR := $(CHECKS_DIR)/stretch
.PHONY: check-stretch check-stretch-selftest
check-stretch:
	python3 scripts/checks/stretch_timing.py --rtl rtl/decision_clock.sv --work $(STRETCH_DIR)

check-stretch-selftest: CHECKS_DIR := $(STRETCH_DIR)
check-stretch-selftest:
	@rm -rf $(STRETCH_DIR)/selftest && mkdir -p $(STRETCH_DIR)/selftest
	cp -r rtl $(STRETCH_DIR)/selftest/rtl
	sed -i -f tests/cases/checks/stretch_a_stuck.sed $(STRETCH_DIR)/selftest/rtl/decision_clock.sv
	! cmp -s rtl/decision_clock.sv $(STRETCH_DIR)/selftest/rtl/decision_clock.sv
	$(call expect_failure,stretch_timing,python3 scripts/checks/stretch_timing.py \
		--rtl $(STRETCH_DIR)/selftest/rtl/decision_clock.sv --work $(STRETCH_DIR)/selftest/run,^FAIL  slow: E comes through input B)

# Unit test of the reorder buffers and the merge (tb/unit/merge_stop_tb.sv): a tag
# that enters a buffer below the head that has already left it for the merge input
# register is dropped as late and counted, and the merge goes on, with link A and
# with link B late, at reorder depths 11 and 24. Its bad input is the merge without
# the head bound (tests/cases/checks/merge_no_head_bound.sed), which stops.
MERGE_STOP_DIR := $(CHECKS_DIR)/merge_stop
.PHONY: check-merge-stop check-merge-stop-selftest
check-merge-stop:
	scripts/checks/merge_stop.sh $(MERGE_STOP_DIR)/run

check-merge-stop-selftest: CHECKS_DIR := $(MERGE_STOP_DIR)
check-merge-stop-selftest:
	@rm -rf $(MERGE_STOP_DIR)/selftest && mkdir -p $(MERGE_STOP_DIR)/selftest
	sed -f tests/cases/checks/merge_no_head_bound.sed rtl/tag_merge.sv > $(MERGE_STOP_DIR)/selftest/tag_merge.sv
	test $$(diff rtl/tag_merge.sv $(MERGE_STOP_DIR)/selftest/tag_merge.sv | grep -c '^>') = 2
	$(call expect_failure,merge_stop,scripts/checks/merge_stop.sh $(MERGE_STOP_DIR)/selftest/run \
		$(MERGE_STOP_DIR)/selftest/tag_merge.sv,^MERGE STOP ERROR: late link B.*the merge stopped)

# Self-test of the count of router violations at the nets that a route changed:
# it must find the two shorts of tests/cases/checks/eco_drc_short.rpt and skip
# the held net's spacing line.
ROUTE_SELFTEST_NAMES := u_core.u_decision_clock.inverted_delayed dec_clk_delay_net21591
.PHONY: route-selftest
route-selftest: | $(CHECKS_DIR)
	$(call expect_failure,route_violations,echo 'source flow/scripts/new_object_violations.tcl; \
		set count [new_object_violations tests/cases/checks/eco_drc_short.rpt {$(ROUTE_SELFTEST_NAMES)}]; \
		puts "new object violations $$count"; exit [expr {$$count > 0}]' | tclsh,^new object violations 2$$)
