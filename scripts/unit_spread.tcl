# Spread of the top's units in a placed database: for each group of cells, the count, the median
# place, the span in y, and how many cells lie more than 60 um from the median in y, of which how
# many are not the wire, slew and repair buffers that placement repair inserts on long nets.
# A report, not a check: it prints figures and judges none.
# usage: ODB=<placed mir_top database> openroad -exit -no_init scripts/unit_spread.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups {}
for {set c 0} {$c < 8} {incr c} {
  lappend groups "g_resp_relay?$c?.u_resp_relay/u_r/*" "g_resp_relay?$c?.u_resp_relay/u_b/*"
}
for {set c 0} {$c < 8} {incr c} {
  lappend groups "u_split/g_lane?$c?.u_lane/*" "u_split/g_lane?$c?.u_queue/*" "u_order/g_lane?$c?.*"
}
lappend groups "u_relay_south/*" "u_relay_north/*" "u_rxbar/*" "u_order/*" "u_ingress*" "u_steer_a/*" \
  "u_steer_b/*" "u_errresp/*"
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set insts [$block getInsts]
foreach group $groups {
  set xs {}
  set ys {}
  set members {}
  foreach inst $insts {
    # Instance names hold escaped brackets; the patterns match them without the escapes.
    if {[string match $group [string map {\\ ""} [$inst getName]]]} {
      lassign [$inst getLocation] x y
      lappend xs [expr {$x / double($dbu)}]
      lappend ys [expr {$y / double($dbu)}]
      lappend members $inst
    }
  }
  if {![llength $members]} {
    puts [format "%-40s no cells" $group]
    continue
  }
  set median_x [median $xs]
  set median_y [median $ys]
  set far 0
  set far_logic 0
  foreach inst $members y $ys {
    if {abs($y - $median_y) > 60} {
      incr far
      if {![regexp {/(wire|load_slew|place|split|rebuffer|max_cap|max_length)[0-9]+$} [$inst getName]]} {
        incr far_logic
      }
    }
  }
  puts [format "%-40s %5d cells, median (%5.1f, %5.1f) um, y %3.0f to %3.0f um, %4d over 60 um from the median (%4d not buffers)" \
    $group [llength $members] $median_x $median_y [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $far $far_logic]
}
