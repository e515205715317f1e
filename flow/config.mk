# ------------------------------------------------------------------------------
# config.mk
# ORFS synthesis settings for cpa
# ------------------------------------------------------------------------------

export PLATFORM        = sky130hd
export DESIGN_NAME     = cpa
export DESIGN_NICKNAME = cpa

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MACRO_VIEWS  ?= $(PROJECT_ROOT)/build/flow/macros

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

RTL_FILES ?= $(PROJECT_ROOT)/rtl/cpa_pkg.sv \
             $(filter-out %/cpa_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/flow/cpa_func.sdc

# Run-time copies of the SRAM views, with the 0.04 ns pin slew limit removed
# and a gate area on every input pin for antenna repair
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                         $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                         $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The stock adder map and ABC inside synth give ripple adders that miss
# 12.5 ns at the slow corner, so adders go through ABC's own mapping.
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500

# Hierarchy is kept so that equal pipeline registers of different units
# are not merged across the die.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

export NUM_CORES ?= 8
