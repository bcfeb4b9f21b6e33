# Global routing of the top
# Run by the flow's 'make run' in place of its own global route step. With the rows cut back from
# the slices' pin faces (flow/top/rows.tcl) the placed top routes with a few hundred overflow,
# all in the middle band, and thirty congestion iterations take it to none (top-grt-6).
# No repair runs here. In top-grt-6, repair_design on global-route parasitics took 20 minutes
# (2,008 buffers) and the incremental route after it had not ended 35 minutes later, when it was
# stopped. The misses after the tree are spine wires to the far slices and the queues' head
# selects, which the tree step's repair did not mend either (top-cts-5, top-cts-6), so they are
# left to the routed database.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# Clock net spacing
# The tree's nets carry a double-spacing rule. In the congested first passes (top-grt-3) the
# router dropped it net by net and ran its congestion iterations again after each batch, so the
# clock nets route at the default spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::report "Non-default rules cleared on $cleared clock nets"

proc mir_report {label} {
  utl::report "Timing $label:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 30 \
  -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
mir_report "after global route"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
