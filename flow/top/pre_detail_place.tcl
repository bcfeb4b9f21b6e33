# Before detailed placement: repair buffers on the target ports' nets join the east column's group
source $::env(MIR_ROOT)/flow/top/east_column.tcl
mir_east_absorb
