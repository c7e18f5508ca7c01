# Talc-FAS top level, synthesis in ORFS

export PLATFORM = asap7
export DESIGN_NAME = talc_fas
export DESIGN_NICKNAME = talc_fas

TALC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export VERILOG_FILES ?= $(sort $(wildcard $(TALC_ROOT)/rtl/common/*.sv)) \
                        $(TALC_ROOT)/rtl/slice/talc_slice_pkg.sv \
                        $(filter-out %/talc_slice_pkg.sv,$(sort $(wildcard $(TALC_ROOT)/rtl/slice/*.sv))) \
                        $(sort $(wildcard $(TALC_ROOT)/rtl/spine/*.sv)) \
                        $(TALC_ROOT)/rtl/talc_fas.sv
export SDC_FILE = $(TALC_ROOT)/flow/talc_fas/func.sdc

# The slice is hardened on its own and arrives as a macro, so only its ports are read here
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = talc_slice
# The reader still resolves every module of the slice sources, so it needs the memory's cell
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Slow corner and the clock of the functional mode
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 888

# Flops and clock buffers come from the first flavour named
export ASAP7_USE_VT = LVT RVT SLVT

# The stock full and half adders make slow carry chains at this period
export ADDER_MAP_FILE =

# Flat synthesis merges the two rows' registers of every broadcast bit into one flop that drives all four
# slices. Keeping the whole hierarchy keeps one register per row, and every flop keeps its module's name.
# A minimum module size would need a cost for the slice black box, which has none.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE =
