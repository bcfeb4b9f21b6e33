# Supply connections of the top's ECO cells, run by the flow's 'make run' in the ECO's variant after
# the detailed route (flow/top/eco_route.tcl), in a session of its own.
#
# global_connect leaves a dont_touch cell unconnected: the port buffers of flow/top/port_buffers.tcl
# had no supply net after the route session's global_connect, and the sign-off command's ir check
# could not count their current (top-eco-7). Here every dont_touch mark is lifted, the supply pins
# are connected, and the marks are set again; a cell with a supply pin on no net then stops the
# session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set lifted {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend lifted $inst
  }
}
global_connect
foreach inst $lifted {
  $inst setDoNotTouch 1
}
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open] > 0} {
  utl::error FLW 960 "[llength $open] supply pins on no net, such as [lindex $open 0]"
}
utl::report "ECO supply connections: [llength $lifted] dont_touch cells connected; every supply pin is on a net"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
