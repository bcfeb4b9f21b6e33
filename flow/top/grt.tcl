# Global routing of the top, with repair on its parasitics
# Run by the flow's 'make run' in place of its own global route step. With the rows cut back from
# the slices' pin faces (flow/top/rows.tcl) the placed top routes with a few hundred overflow,
# all in the middle band, so this step gives the router its congestion iterations, then repairs
# slew, capacitance and hold on global-route parasitics, and routes the changed nets again.
# Setup is repaired once, with a bound on its iterations: the misses left after the tree are
# spine wires to the far slices and the queues' head selects, which buffering and sizing
# did not mend in the tree step's repair (top-cts-5), and an unbounded pass took about 10 min
# there for nothing.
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
set_dont_use $::env(DONT_USE_CELLS)

# Slew and capacitance
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

# Setup, bounded, then hold
repair_timing_helper -setup -max_iterations 300
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
mir_report "after repair"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
