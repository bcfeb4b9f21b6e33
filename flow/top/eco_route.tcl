# Detailed route of the top's post-route ECO, run by the flow's 'make run' in the variant eco after
# flow/top/eco.tcl, in a session without the ECO's timing data
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_4_eco_grt.sdc
if {![grt::have_routes]} {
  read_guides $::env(RESULTS_DIR)/5_4_eco.guide
}
if {![grt::have_routes]} {
  utl::error FLW 956 "the ECO's database has no route guides"
}

set_thread_count $::env(MIR_ECO_DRT_THREADS)
source_step_tcl PRE DETAIL_ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(MIR_ECO_DRT_ITERATIONS) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 952 "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
