export DESIGN_NAME = fre
export DESIGN_NICKNAME = fre
export PLATFORM = asap7

# SOURCES
# The top Makefile passes VERILOG_FILES, with the synthesis views of the clock
# wrappers in place of their RTL.
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(FRE_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Timing is decided here, so the slow libraries are mapped and the adder map is
# left out, which lets ABC build the carry chains for delay.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
# State machines keep their RTL encoding. Recoded to one hot, verdict_q and
# kind_q take new bits under the names of the old ones, and the comparison
# with the RTL loses every register behind them.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(dir $(DESIGN_CONFIG))synth_canonicalize.tcl

# Flops are mapped from the LVT library alone, so that every register is LVT
# and has an SDFH twin of the same threshold.
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
