# After the clock tree
source $::env(MIR_ROOT)/flow/common/procs.tcl

# Slices join the register tree
mir_macro_clocks_attach

# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(MIR_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
