# ==========================================================================
# config.mk : ORFS settings for synthesis of bhaktapur_eq
# ==========================================================================

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
export DESIGN_NAME     = bhaktapur_eq
export PLATFORM        = ihp-sg13g2
export PROJECT_ROOT   ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE       ?= $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS     = RM_IHPSG13_1P_256x48_c2_bm_bist \
            RM_IHPSG13_1P_256x64_c2_bm_bist \
            RM_IHPSG13_1P_64x64_c2_bm_bist \
            RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Slang sees the macros only as black boxes named from these libraries.
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------
# Mapping uses the slow corner because the core clock is closed there.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# The area script maps for delay and met the period where the speed
# script missed it on this kit.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# Units stay whole modules so that cells can be counted per unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Register arrays keep the RTL's word index in their flip-flop names.
export SYNTH_CANONICALIZE_TCL  = $(dir $(DESIGN_CONFIG))synth_canonicalize.tcl

# --------------------------------------------------------------------------
# Machine
# --------------------------------------------------------------------------
export NUM_CORES ?= 4
