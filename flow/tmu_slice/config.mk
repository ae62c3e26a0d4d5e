ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = tmu_slice
export DESIGN_NICKNAME = tmu_slice
export PLATFORM = asap7

# sources as the design file lists them
export VERILOG_FILES = $(addprefix $(ROOT)/,$(shell cd $(ROOT) && $(PYTHON_EXE) flow/scripts/design_files.py designs/tmu_slice.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ROOT)/flow/sdc/tmu_slice_func.sdc

# banks
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

# synthesis maps for the slow corner; flops and clock buffers take the first
# Vt. SLVT is left to timing repair, which uses it only where a path needs
# it, so the share stays well under the limit of 28%
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# the stock adder map and abc's generic pass give slow multipliers
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
