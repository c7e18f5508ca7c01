# Slice synthesis in OpenROAD-flow-scripts; the later stages are our own Tcl

export PLATFORM         = asap7
export DESIGN_NAME      = talc_slice
export DESIGN_NICKNAME  = talc_slice

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# sources
SLICE_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
             $(PROJECT_ROOT)/rtl/slice/talc_slice_pkg.sv \
             $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)))
export VERILOG_FILES      = $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/flow/talc_slice/func.sdc

# memory macro, typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# mapping
# Map at the slow corner. LVT comes first, so flops and tree buffers are LVT. RVT gives
# the boundary driver of the SDC, and SLVT is there for the critical paths only.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
# The stock adder map builds carry chains from FAx1 and HAxp5, which are slow in ASAP7.
# Without it, and without Yosys's generic ABC pass, adders reach the flow's ABC run as
# plain logic and its speed script maps them for delay.
export ADDER_MAP_FILE :=
export SYNTH_ARGS     = -noabc
