# Port buffers of the top's post-route ECO
#
# Every digital port needs a buffer between it and the logic (the sign-off command's electrical
# check). The floorplan's port buffering gave each port one, but top-route-8 and top-eco-6d still
# had 48 and 46 ports that met logic directly: the ready and valid ports of the four ingress
# units, seven of the configuration port's, two flt_quarantine outputs, and the scan ports of
# u_slice6 and u_slice7, which meet the slices' own pins. Setup repair had taken the buffers out on
# the ready and valid paths. Each such port gets a buffer beside its pin here, marked dont_touch so
# that the repair after this step keeps it: an input's buffer drives all of the port's loads, an
# output's drives the port alone. A port's net counts as buffered when every cell on it is a
# buffer, an inverter, a delay cell or a tie cell.
#
# Arguments: the buffer cell, and the ports left to a later step. The reset inputs are among them:
# the ECO puts a chain of delay cells in front of their loads (see eco.tcl), and it could not with
# a dont_touch buffer there (RSZ-3017 in the first session of top-eco-7). Returns the number of
# buffers.
proc mir_buffer_ports {buffer_cell skip} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set names {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set type [$bterm getIoType]
    if {$type ne "INPUT" && $type ne "OUTPUT"} continue
    if {[$bterm getName] in $skip} continue
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|HB|TIE)} $master]} { set logic 1 }
    }
    if {!$logic} continue
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set port [$bterm getName]
    if {$type eq "INPUT"} {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location $location \
        -buffer_name mir_eco_port_$count -net_name mir_eco_port_net_$count
    } else {
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports $port] -location $location \
        -buffer_name mir_eco_port_$count -net_name mir_eco_port_net_$count
    }
    # insert_buffer appends a number to the names that it is given, so the buffer is found as the
    # cell on the port's net.
    set inst NULL
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match "mir_eco_port_${count}*" [[$iterm getInst] getName]]} { set inst [$iterm getInst] }
    }
    if {$inst eq "NULL" || [[$bterm getNet] getITermCount] != 1} {
      utl::error FLW 959 "the buffer of port $port was not inserted"
    }
    $inst setDoNotTouch 1
    lappend names $port
    incr count
  }
  utl::report "Port buffers: $count ports ([join $names {, }])"
  return $count
}
