# After the clock tree
# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(MIR_SDC)
estimate_parasitics -placement

# Taps and slices evened out, clk_cfg matched at the crossing registers
source $::env(MIR_ROOT)/flow/top/clock_balance.tcl

repair_timing_helper

# Hold buffers inside the relay fences belong to no group and must leave them. From the middle of a
# fence that is more than the legalizer's default reach of 100 rows (top-cts-7 stopped with 32
# buffers unplaced, DPL-0036), so the reach is raised to 500 by 300 um.
# Hold buffers on the target ports' nets stay in the east column.
source $::env(MIR_ROOT)/flow/top/east_column.tcl
mir_east_absorb
detailed_placement -max_displacement {500 300}
check_placement -verbose
