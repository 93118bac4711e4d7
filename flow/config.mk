# Synthesis settings for scatter_fusion in OpenROAD-flow-scripts (synthesis only)
export DESIGN_NAME = scatter_fusion
export DESIGN_NICKNAME = scatter_fusion
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(SF_VERILOG_FILES)
export VERILOG_INCLUDE_DIRS = $(SF_INCLUDE_DIRS)
export SDC_FILE = $(SF_SDC_FUNC)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 8000

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Flat, area script, clock gates in our own Yosys script
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export SYNTH_SCRIPT = $(SF_ROOT)/flow/scripts/synth.tcl
export SYNTH_REPEATABLE_BUILD = 1

# Registers sharing one enable get one sg13g2_slgcp_1 when the bank is at least this wide
export SF_CLOCK_GATE_MIN_BITS = 4
