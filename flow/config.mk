# ORFS synthesis of the rcd block
export DESIGN_NAME = rcd
export DESIGN_NICKNAME = rcd
export PLATFORM = ihp-sg13g2

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR ?= $(ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(ROOT)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Slow corner for mapping
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 7500

# The area script maps for delay on this kit and gave faster logic than the default one. It has no place for a
# delay target, so ABC_CLOCK_PERIOD_IN_PS does not change its mapping (the same CORDIC netlist from 3.0 to 7.5 ns).
export ABC_AREA = 1

# Adders: the platform's Kogge-Stone carry tree, and for the 36-bit ones (the CORDIC's iteration) a carry tree given
# as cells, which ABC keeps (flow/lcu_cells.v; plan, *Speed grade*).
export SYNTH_OPERATIONS_ARGS = -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -extra-map $(ROOT)/flow/lcu_cells.v
