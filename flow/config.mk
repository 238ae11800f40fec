# OpenROAD-flow-scripts design configuration for Pontedera-TTP

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = pontedera_chip
export DESIGN_NICKNAME = pontedera
export PLATFORM = ihp-sg13g2

# Threads
export NUM_CORES = 4

# Design files
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# Kit SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = \
    RM_IHPSG13_2P_512x32_c2_bm_bist \
    RM_IHPSG13_1P_256x32_c2_bm_bist \
    RM_IHPSG13_2P_1024x32_c2_bm_bist

# The pad views are listed here, so the platform must not add them a second time
# when a footprint script is set.
export LOAD_ADDITIONAL_FILES = 0
IO_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

export ADDITIONAL_LEFS = \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
    $(IO_DIR)/lef/sg13g2_io.lef \
    $(IO_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_GDS = \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds) \
    $(IO_DIR)/gds/sg13g2_io.gds \
    $(IO_DIR)/gds/bondpad_70x70.gds

export ADDITIONAL_SLOW_LIBS = \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
    $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) \
    $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) \
    $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Corners
# Every stage times slow and fast together. Synthesis maps against the slow
# library, where the 10 ns period binds.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Cells kept out of mapping and repair
# Without the pads here ABC takes input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# The area script still maps for delay against the period. On this design it
# gives 5% less area and 12% fewer buffers than the speed script, for the same
# worst slack (set by the SRAM read paths).
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000

# Yosys joins a bus port bit to its output pad through an assign, and the flow
# turns every assign into a buffer after the pad, which then drives the 10 pF
# board load. Keep the assigns. OpenROAD merges the two nets when it reads them.
export SYNTH_INSBUF = 0
