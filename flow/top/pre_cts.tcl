# Before the clock tree
source $::env(MIR_ROOT)/flow/common/procs.tcl

# Slices stay off the tree builder's macro tree, which would clock them well before the
# registers.
mir_macro_clocks_detach mir_slice clk
