# BIU synthesis settings

BIU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = biu
export DESIGN_NICKNAME = biu

# Sources
export VERILOG_FILES = $(addprefix $(BIU_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BIU_ROOT)/design.json))
export SDC_FILE = $(BIU_ROOT)/constraints/biu_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# Mapping
# The stock adder map gives ripple carries that miss 1 GHz at the slow corner,
# so adders are left to ABC. Its area script maps for delay, and left more
# slack than the speed script before placement, in less time. RVT comes first
# and gives the flops and clock buffers, while LVT and SLVT stay available for
# the long paths.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# Hierarchy
# Only the units stay modules. Keeping every submodule as well left a third
# more cells, most of them logic on constant inputs.
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(BIU_ROOT)/flow/scripts/synth_keep.tcl
