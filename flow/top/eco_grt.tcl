# Global route of the top's ECOs, run by the flow's 'make run' in the ECO's variant after the
# ECO's repair session (flow/top/eco.tcl for the base revision, flow/top/eco_prod.tcl for the
# production revision). MIR_ECO_STEM names the repair session's placed database and its
# constraints. Every signal net is routed, as in the route stage (flow/top/grt.tcl), and the
# database with its route guides goes to the detailed route's session (flow/top/eco_route.tcl),
# which gets the machine's memory to itself.
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(MIR_ECO_STEM)
load_design ${stem}_place.odb ${stem}_place.sdc

# Every signal net is routed again. A wire left on the database is removed first.
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::report "ECO route: $destroyed wires removed before routing"

# Global route as the route stage's (flow/top/grt.tcl): the clock nets at the default spacing, pin
# access first, thirty congestion iterations
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt -congestion_iterations 30 \
  -allow_congestion -verbose
write_guides $::env(RESULTS_DIR)/${stem}.guide
orfs_write_db $::env(RESULTS_DIR)/${stem}_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/${stem}_grt.sdc

