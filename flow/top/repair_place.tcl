# After detailed placement
# The spine handshake and crossbar loops from the end slices miss by up to 150 ps with the LVT
# netlist and repair_design's buffers alone, so setup is repaired here, before the tree, with
# SLVT and sizing on the critical paths only. Buffer removal stays off: on the first try it
# took the repeaters off the spine and left 500 ps transitions at the slices' grant pins.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup -skip_buffer_removal
repair_design_helper
source $::env(MIR_ROOT)/flow/top/east_column.tcl
mir_east_absorb

# Long-wire buffers on nets that cross a relay fence land inside it and must leave it, which from
# the fence's middle is beyond the legalizer's default reach (77 cells unplaced in top-place-24).
detailed_placement -max_displacement {500 300}
check_placement -verbose
estimate_parasitics -placement
