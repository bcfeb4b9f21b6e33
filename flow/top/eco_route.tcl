# Detailed route of the top's ECOs, run by the flow's 'make run' in the ECO's variant after their
# global route (flow/top/eco_grt.tcl), in a session of its own: in top-route-8 the router's first
# pass over the whole top took it from 4.8 to 42.3 GB and its peak was 46.0 GB, on a machine of
# 47 GB. MIR_ECO_STEM names the globally routed database and its constraints.
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(MIR_ECO_STEM)
load_design ${stem}_grt.odb ${stem}_grt.sdc
if {![grt::have_routes]} {
  read_guides $::env(RESULTS_DIR)/${stem}.guide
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
