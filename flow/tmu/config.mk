ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = tmu
export DESIGN_NICKNAME = tmu
export PLATFORM = asap7

# sources as the design file lists them, less those that only the
# hardened slice needs
TMU_DESIGN ?= $(ROOT)/designs/tmu.json
export VERILOG_FILES = $(addprefix $(ROOT)/,$(shell cd $(ROOT) && $(PYTHON_EXE) flow/scripts/design_files.py $(TMU_DESIGN) designs/tmu_slice.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ROOT)/flow/sdc/tmu_func.sdc

# the hardened slices (the routed slice's released views), the sensor and the
# reorder-buffer macros are black boxes
export ADDITIONAL_LEFS = $(ROOT)/views/tmu_slice/tmu_slice.lef \
  $(ROOT)/views/droop_sensor.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(ROOT)/views/tmu_slice/tmu_slice_ss.lib \
  $(ROOT)/views/droop_sensor_ss.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# as for the slice: slow corner, SLVT left to timing repair
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# the front and back units keep their own boundaries
export SYNTH_HIERARCHICAL = 1
