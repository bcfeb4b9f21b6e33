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

# Guides kept
# With MIR_ECO_KEEP_GUIDES naming the routed revision's guides, every net that the repair session
# left as it was (it lists the others in ${stem}_changed.txt) gets its routed guides back, so that
# the detailed route gives it the wire that the repair timed; the changed nets keep this session's
# global route (scripts/guide_merge.py). The detailed route reads the guides from the database.
if {[info exists ::env(MIR_ECO_KEEP_GUIDES)] && $::env(MIR_ECO_KEEP_GUIDES) ne ""} {
  set merged $::env(RESULTS_DIR)/${stem}_merged.guide
  utl::report [exec python3 $::env(MIR_ROOT)/scripts/guide_merge.py $::env(MIR_ECO_KEEP_GUIDES) \
    $::env(RESULTS_DIR)/${stem}.guide $::env(RESULTS_DIR)/${stem}_changed.txt $merged]
  read_guides $merged
}
orfs_write_db $::env(RESULTS_DIR)/${stem}_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/${stem}_grt.sdc

