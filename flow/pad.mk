# dec_clk output pad at the pin, transistor level into the board load

BUILD ?= build/pontedera
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SHELL := /bin/bash
PAD_DIR ?= build/checks/pad
PAD_DB ?= $(BUILD)/final.odb
PAD_PARASITICS ?= build/signoff/pontedera/parasitics
PAD_SDC ?= constraints/func.sdc
PAD_WINDOW_DIR ?= $(BUILD)/checks
PAD_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PAD_LIBS_slow ?= $(SLOW_LIBS)
PAD_LIBS_typ ?= $(TYP_LIBS)
PAD_LIBS_fast ?= $(FAST_LIBS)
PAD_SPEF_slow := slow_1p08V_125C.spef
PAD_SPEF_typ := typ_1p20V_25C.spef
PAD_SPEF_fast := fast_1p32V_m40C.spef

# Bad input for the self-test: the pad into 100 pF at the slow corner
PAD_SELFTEST_LOAD_PF ?= 100

.PHONY: pad-input pad-waveform pad-waveform-selftest

# Edges at the pad's core input, from the layout at each corner
pad-input:
	@mkdir -p $(PAD_DIR)
	@for corner in slow typ fast; do \
		case $$corner in slow) libs="$(PAD_LIBS_slow)"; spef=$(PAD_SPEF_slow);; \
			typ) libs="$(PAD_LIBS_typ)"; spef=$(PAD_SPEF_typ);; fast) libs="$(PAD_LIBS_fast)"; spef=$(PAD_SPEF_fast);; esac; \
		PLATFORM_DIR=$(PAD_PLATFORM) CHECK_DB=$(PAD_DB) CHECK_SDC=$(PAD_SDC) CHECK_LIBS="$$libs" \
		CHECK_MODE=func CHECK_CORNER=$$corner CHECK_SPEF=$(PAD_PARASITICS)/$$spef \
		openroad -exit -no_init -no_splash -threads 2 scripts/checks/pad_input.tcl > $(PAD_DIR)/input_$$corner.log 2>&1 \
			|| { tail -5 $(PAD_DIR)/input_$$corner.log; exit 1; }; \
		grep '^pad_input' $(PAD_DIR)/input_$$corner.log; \
	done

PAD_EDGES = $(foreach corner,slow typ fast,--edges $(corner)=$(PAD_DIR)/input_$(corner).log)
PAD_WINDOWS = $(foreach corner,slow fast,--window $(corner)=$(PAD_WINDOW_DIR)/decision_window_$(corner).log)

pad-waveform: pad-input
	PDK_ROOT=$(PDK_ROOT) python3 scripts/checks/pad_waveform.py --work $(PAD_DIR) --liberty-dir $(PAD_PLATFORM)/lib \
		$(PAD_EDGES) $(PAD_WINDOWS) 2>&1 | tee $(PAD_DIR)/pad_waveform.log; exit $${PIPESTATUS[0]}

# The self-test reuses the layout's edges from pad-waveform.
pad-waveform-selftest:
	@mkdir -p $(PAD_DIR)/selftest
	@if PDK_ROOT=$(PDK_ROOT) python3 scripts/checks/pad_waveform.py --work $(PAD_DIR)/selftest --corners slow \
		--liberty-dir $(PAD_PLATFORM)/lib $(PAD_EDGES) $(PAD_WINDOWS) --load-pf $(PAD_SELFTEST_LOAD_PF) \
		> $(PAD_DIR)/selftest/pad_waveform.log 2>&1; then \
		echo "selftest pad_waveform: passed a bad input"; exit 1; \
	elif grep -Eq '^FAIL  slow.*(under VIH|over VIL)' $(PAD_DIR)/selftest/pad_waveform.log; then \
		echo "selftest pad_waveform: fails as it should: $$(grep -Em1 '^FAIL  slow' $(PAD_DIR)/selftest/pad_waveform.log)"; \
	else \
		tail -20 $(PAD_DIR)/selftest/pad_waveform.log; echo "selftest pad_waveform: failed for another reason"; exit 1; \
	fi
