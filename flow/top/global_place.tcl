# After global placement
source $::env(MIR_ROOT)/flow/common/procs.tcl
source $::env(MIR_ROOT)/flow/top/east_column.tcl
mir_east_fence

# Chains 16 to 18 through the clk registers and chain 19 through the clk_cfg registers. Chains 0
# to 15 run inside the slices.
mir_scan_stitch {
  {clk {scan_in[16] scan_in[17] scan_in[18]} {scan_out[16] scan_out[17] scan_out[18]}}
  {clk_cfg {scan_in[19]} {scan_out[19]}}
}

# Fault output cells below their pins, and trees of the two test nets
source $::env(MIR_ROOT)/flow/top/cfg_cells.tcl
source $::env(MIR_ROOT)/flow/top/fault_cells.tcl
source $::env(MIR_ROOT)/flow/top/test_nets.tcl
estimate_parasitics -placement
