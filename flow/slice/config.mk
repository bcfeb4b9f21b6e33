# mir_slice on ASAP7, hardened once and placed eight times
export MIR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MIR_SLICE_FLOW := $(MIR_ROOT)/flow/slice
include $(MIR_ROOT)/flow/common/common.mk

export DESIGN_NAME = mir_slice
export DESIGN_NICKNAME = mir_slice

# Sources
MIR_SLICE_RTL ?= $(sort $(wildcard $(MIR_ROOT)/rtl/common/*.v) $(wildcard $(MIR_ROOT)/rtl/slice/*.v))
export VERILOG_FILES = $(MIR_SLICE_RTL)
export SDC_FILE = $(MIR_ROOT)/constraints/mir_slice.func.sdc
export MIR_SDC = $(SDC_FILE)
export MIR_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Synthesis
# Flat: the worst paths cross the response, quarantine and allocator modules, which ABC can only
# restructure together once the hierarchy is gone.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc

# Floorplan, pins, placement and clock tree
include $(MIR_SLICE_FLOW)/layout.mk
