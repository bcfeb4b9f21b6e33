# Before the clock tree
source $::env(MIR_ROOT)/flow/common/procs.tcl

# Table SRAMs stay off the tree builder's macro tree
mir_macro_clocks_detach fakeregfile_* {rclk wclk}
