# After global placement
source $::env(MIR_ROOT)/flow/common/procs.tcl

# Two chains through every register, both on clk
mir_scan_stitch {{clk {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}}}

# Port buffers of the placer get their supplies
global_connect
estimate_parasitics -placement
