# Synthesis settings for tufa_aclr, read by the ORFS make flow
export DESIGN_NAME = tufa_aclr
export DESIGN_NICKNAME = tufa_aclr
export PLATFORM = sky130hd
export NUM_CORES = 8

# sources
PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
FARROW_ORDER ?= 2
FUNC_SDC ?= $(PROJECT_ROOT)/constraints/func.sdc
MACRO_VIEWS ?= $(PROJECT_ROOT)/build/flow/macros
RTL_PACKAGES = $(shell grep -l '^[[:space:]]*package[[:space:]]' $(PROJECT_ROOT)/rtl/*.sv)
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard $(PROJECT_ROOT)/rtl/*.sv))

export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = FARROW_ORDER $(FARROW_ORDER)
export SDC_FILE = $(FUNC_SDC)

# SRAM views
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                         $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# mapping
# Yosys' own ABC pass stays on and adders are Kogge-Stone without the full-adder
# map. The full-adder map turned the multipliers' sums into ripple chains
# (-6.5 ns after repair), and -noabc gave 175,000 cells against 105,000 with
# the earlier multipliers. The multipliers now build their trees and final
# adders from kit cells, which no adder map touches. Brent-Kung for the other
# adders saved 3.5% of the cells but left the align unit's gain accumulator
# 0.02 ns short in a slow-corner check of the synthesized netlist, and
# Brent-Kung below 24 bits saved only 0.7%, so Kogge-Stone stays.
export SYNTH_OPERATIONS_ARGS = -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS :=
export ABC_CLOCK_PERIOD_IN_PS = 10850

# registers as in the RTL, for sign-off's rtl check
export SYNTH_SLANG_ARGS = --no-proc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_registers.tcl
