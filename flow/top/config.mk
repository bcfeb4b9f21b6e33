# mir_top on ASAP7, with the eight mir_slice copies as hardened blocks
MIR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MIR_TOP_FLOW := $(MIR_ROOT)/flow/top
export MIR_ROOT
include $(MIR_ROOT)/flow/common/common.mk

export DESIGN_NAME = mir_top
export DESIGN_NICKNAME = mir_top

# Sources
# The slice enters as a black box through its Liberty view, so its RTL is left out here.
MIR_TOP_RTL ?= $(sort $(wildcard $(MIR_ROOT)/rtl/common/*.v) $(wildcard $(MIR_ROOT)/rtl/top/*.v))
export VERILOG_FILES = $(MIR_TOP_RTL)
export SDC_FILE = $(MIR_ROOT)/constraints/mir_top.func.sdc
export MIR_SDC = $(SDC_FILE)
# The constraints leave scan_en and test_mode free for the flow, so that repair covers the
# shift paths and buffers both nets.
export MIR_FLOW_SCAN_FREE = 1

# Slice views, written from the placed slice one corner per session
MIR_SLICE_VIEWS ?= $(MIR_ROOT)/build/flow_top/slice_views
export MIR_MACRO_LIBS = $(MIR_SLICE_VIEWS)/mir_slice_ss.lib
export ADDITIONAL_LEFS = $(MIR_SLICE_VIEWS)/mir_slice.lef
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MIR_SLICE_VIEWS)/mir_slice_ff.lib

# Synthesis
# Every module keeps its hierarchy, and mir_steer is marked as well, so that its two copies
# stay apart through synthesis.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_KEEP_MODULES = mir_steer
export SYNTH_ARGS = -noabc

# Floorplan
# The die follows the slice abstract: a west strip of MIR_STRIP_UM, the slice column, a column
# of MIR_EAST_UM for the target ports' buffers, and eight slices with channels of at least
# MIR_CHANNEL_UM. Rows are 0.27 um and sites 0.054 um, with a 1.08 um margin all round. The slice
# origins go on the 0.192 um grid common to the M4 (0.048 um) and M6 (0.064 um) tracks, on
# which the slice's pins lie (flow/top/place_slices.tcl works the grid out from the tracks and
# stops if the column does not fit).
# The strip was 50 um until global routing of top-grt-2 overflowed there: 2,549 nets cross the
# middle band against about 2,400 vertical tracks. At 70 um the top placed with positive slack.
export MIR_STRIP_UM = 70
export MIR_CHANNEL_UM = 8
export MIR_EAST_UM = 4
MIR_OUTLINE := $(shell awk -v strip=$(MIR_STRIP_UM) -v channel=$(MIR_CHANNEL_UM) -v east=$(MIR_EAST_UM) ' \
  function up(value, grid) { return grid * int((value - 1e-6) / grid + 1) } \
  /^ *SIZE/ { width = $$2; height = $$4; exit } \
  END { core_x = up(strip, 0.054) + width + up(east, 0.054); pitch = up(height + channel, 0.192); \
        core_y = up(up(1.08, 0.192) - 1.08 + 7 * pitch + height, 0.27); \
        printf "%.3f %.3f", core_x, core_y }' $(MIR_SLICE_VIEWS)/mir_slice.lef)
MIR_CORE_X := $(word 1,$(MIR_OUTLINE))
MIR_CORE_Y := $(word 2,$(MIR_OUTLINE))
export DIE_AREA = 0 0 $(shell echo "$(MIR_CORE_X) + 2.16" | bc) $(shell echo "$(MIR_CORE_Y) + 2.16" | bc)
export CORE_AREA = 1.08 1.08 $(shell echo "$(MIR_CORE_X) + 1.08" | bc) $(shell echo "$(MIR_CORE_Y) + 1.08" | bc)
export POST_FLOORPLAN_TCL = $(MIR_TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(MIR_TOP_FLOW)/place_slices.tcl
export POST_MACRO_PLACE_TCL = $(MIR_TOP_FLOW)/regions.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# Rows end MIR_KEEPBACK_UM before the slice column's west edge, and the channels between the
# slices have none (flow/top/rows.tcl, before the tap cells). A hard blockage of 10 um in front
# of the pin faces took the global route of top-place-14's placement from 44,052 to 16,708
# overflow, where 5 um left 32,105 and 15 um 19,480.
export MIR_KEEPBACK_UM = 10
export PRE_TAPCELL_TCL = $(MIR_TOP_FLOW)/rows.tcl
export PDN_TCL = $(MIR_TOP_FLOW)/pdn.tcl

# Pins and routing layers
export PRE_IO_PLACEMENT_TCL = $(MIR_TOP_FLOW)/place_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The routability mode inflates the cells beside the slices' pin edges round after round and
# kept the overflow between 0.2 and 0.7 after 2,400 iterations, so it is off. The strip's track
# budget is checked at global routing instead.
# At 0.55 the middle band stood 180 um tall and global routing of the placed top overflowed by
# 60,919 against the faces of u_slice3 and u_slice4; at 0.35 it stands 260 um tall and the same
# route left 40,496 (run top-place-13).
export PLACE_DENSITY = 0.35
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven global placement runs repair_design only to weigh the nets, and keeps none of its
# buffers. The installed placer keeps them by default ("keep resizer changes at: 1"), from its
# first timing-driven iteration on, at an overflow of 0.63 while the cells still crowd the middle
# of the strip. Those buffer trees then tie loads of far-apart units together: the gates of
# response relay 1's B valid went to y = 56 to 96 um, south of its slice's pins, and relays 5 and 7
# ended up split (top-gp-probe-1). With none kept, every response relay's B half lies within 16 um and
# the worst slack that the placer weighs by is -1.15 ns instead of -4.99 ns (top-gp-probe-2); the
# placement's own repair_design buffers the placed nets.
export GPL_KEEP_OVERFLOW = 0
# The target ports' buffers are made ahead of global placement and fenced into the east column,
# which keeps the strip's logic out of it (flow/top/east_column.tcl).
export PRE_GLOBAL_PLACE_TCL = $(MIR_TOP_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(MIR_TOP_FLOW)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(MIR_TOP_FLOW)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(MIR_TOP_FLOW)/repair_place.tcl
# Repair buffers belong to no fence group, so the legalizer must move those that land inside a
# relay fence out of it, which from the fence's middle is beyond its default reach of 100 rows
# (top-place-22 stopped on one, DPL-0036). The reach is given in microns.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 300}

# Clock tree and repair
export PRE_CTS_TCL = $(MIR_TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(MIR_TOP_FLOW)/post_cts.tcl

# GDS: the slice's final layout goes into the top's stream (its SRAMs have none of their own).
MIR_SLICE_GDS ?= $(MIR_ROOT)/build/flow/results/asap7/mir_slice/eco/6_final.gds
export ADDITIONAL_GDS = $(MIR_SLICE_GDS)

# Final report
export PRE_FINAL_REPORT_TCL = $(MIR_TOP_FLOW)/layer_rc.tcl
