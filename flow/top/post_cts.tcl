# After the clock tree
# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(MIR_SDC)
estimate_parasitics -placement

# Taps and slices evened out, clk_cfg matched at the crossing registers
source $::env(MIR_ROOT)/flow/top/clock_balance.tcl

# Setup first, then hold with the kit's delay cells (HB1xp67 to HB4xp67) allowed. The ports' hold
# budgets need about 90 ps on each of about a thousand inputs, and hold repair with BUFx2 (11 ps at
# FF for 0.073 um2) left 13,443 buffers in top-cts-16, most of them in the strip's densest bins.
# HB4xp67 gives about 29 ps for 0.102 um2. The delay cells stay barred for every other repair.
repair_timing_helper -setup
set mir_delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if {[llength $mir_delay_cells] < 4} {
  utl::error FLW 931 "the kit's LVT delay cells HB1xp67 to HB4xp67 were not found"
}
unset_dont_use $mir_delay_cells
repair_timing_helper -hold
set_dont_use $mir_delay_cells

# Hold buffers inside the relay fences belong to no group and must leave them. From the middle of a
# fence that is more than the legalizer's default reach of 100 rows (top-cts-7 stopped with 32
# buffers unplaced, DPL-0036), so the reach is raised to 500 by 300 um.
# Hold buffers on the target ports' nets stay in the east column.
source $::env(MIR_ROOT)/flow/top/east_column.tcl
mir_east_absorb
detailed_placement -max_displacement {500 300}
check_placement -verbose
