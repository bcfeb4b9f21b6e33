# After floorplan initialisation
source $::env(MIR_ROOT)/flow/common/procs.tcl

# Scan flops
mir_scan_swap scan_en
