# Deveron-TDI synthesis settings

export DESIGN_NAME = tdi
export DESIGN_NICKNAME = tdi
export PLATFORM = ihp-sg13g2

# sources
export VERILOG_FILES = $(TDI_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TDI_ROOT)/constraints/tdi_func.sdc

# bank macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# Name the macro views here too, so that slang takes every Liberty cell as a black box.
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
export CORNERS = slow fast

# The platform appends its clock gates to DONT_USE_CELLS. flow.mk passes the list on make's
# command line without sg13g2_slgcp_1, which the RTL instantiates as its clock gate.

# Map against the slow corner, where the 133 MHz target is judged.
export LIB_FILES = $(SLOW_LIB_FILES)

# Keep ABC on its delay script and give it the compute period, because the shared
# constraints set the period through a variable that the platform cannot parse.
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 7518

# Skip the generic ABC pass inside yosys synth, which would turn the Kogge-Stone carry
# networks back into ripple chains before the delay-driven mapping runs.
export SYNTH_ARGS = -noabc

# Flatten, so that ABC optimizes across the forward selects, adders and bank
# wrappers of the accumulate loop. Register names keep their module path.
export SYNTH_HIERARCHICAL = 0

# Build the same netlist from the same sources, so that restarts by content hold.
export SYNTH_REPEATABLE_BUILD = 1
