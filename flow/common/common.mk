# Settings shared by both levels on ASAP7
MIR_COMMON_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7

# Libraries and corners
# Flops, ties and clock buffers come from the first flavour. RVT is loaded only for the port
# driver that the constraints name, and DONT_USE_CELLS keeps it out of the netlist.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = WC BC
# MIR_MACRO_LIBS holds macro views that serve both corners, MIR_SLOW_LIBS and MIR_FAST_LIBS the
# views of one corner each. Synthesis reads the shared and the slow ones.
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MIR_MACRO_LIBS) $(MIR_SLOW_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MIR_MACRO_LIBS) $(MIR_FAST_LIBS)
export ADDITIONAL_LIBS = $(MIR_MACRO_LIBS) $(MIR_SLOW_LIBS)
export LAYER_PARASITICS_FILE = $(MIR_COMMON_FLOW)/parasitics.tcl

# The kit's register files have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export ADDER_MAP_FILE =
export ABC_AREA = 0

# Scan
export MIR_SCAN_FLOPS = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3

# Placement and repair
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
# Sign-off extracts its own parasitics and read a few data slews up to 175 ps where the flow had
# held 150, so repair works to a fifth below the limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M4
# Sign-off holds clock pins to 60 ps at the typical corner. Leaves of 20 to 24 sinks across up to
# 50 um reached 79 ps, so clusters are kept smaller and tighter.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
