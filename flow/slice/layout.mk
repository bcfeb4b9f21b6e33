# mir_slice layout settings, after synthesis
# Floorplan
# The core holds the routed cells and SRAMs at 53%, within 3 points. The hold buffers on the
# scan links and the repairs after placement add about five points, so placement starts near
# 50%. Its edges sit on whole rows and sites, and
# its north edge on a multiple of the M4 pitch, so that the SRAMs, flush with it, have their
# pins on tracks.
export DIE_AREA = 0 0 93.42 89.10
export CORE_AREA = 0.54 0.54 92.88 88.56
export PRE_FLOORPLAN_TCL = $(MIR_ROOT)/flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL = $(MIR_SLICE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(MIR_SLICE_FLOW)/macros.tcl
export MIR_SRAM_GAP_UM = 0.54
export MIR_HOLD_ROOM_UM = 3.0
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(MIR_SLICE_FLOW)/pdn.tcl

# Pins and routing layers
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(MIR_SLICE_FLOW)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(MIR_SLICE_FLOW)/global_place.tcl
export POST_RESIZE_TCL = $(MIR_ROOT)/flow/common/supplies.tcl

# Clock tree and repair
export PRE_CTS_TCL = $(MIR_SLICE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(MIR_SLICE_FLOW)/post_cts.tcl
