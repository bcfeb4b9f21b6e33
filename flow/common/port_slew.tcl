# Output ports over a slew target get a buffer beside their pin
#
# repair_design leaves the slew at a level's output ports as it finds it: in slice-prod-5 four
# tgt_araddr ports read 102 to 112 ps at SS against the production limit of 100 ps, both in the
# round's own report and in sign-off, after the round's repair_design. Their port buffers sit in the
# logic about 40 um from the pins, since the cells beside the pins are taken, and the wire sets the
# slew: a stronger driver brought tgt_araddr[29] only from 112 to 86 ps (BUFx16f). So each such port
# gets a second buffer at its pin, which drives the port alone, and the port buffer drives the long
# wire into it. The new buffer is marked dont_touch, so that later repair keeps it; the legalizer
# puts it on the nearest free site.
#
# Arguments: the target in the SDC's time unit, and the buffer cell. Returns the number of
# buffers.
proc mir_port_slew {target buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set port [$bterm getName]
    set slew [mir_port_slew_value $port]
    if {$slew <= $target} continue
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports $port] -location $location \
      -buffer_name mir_port_slew_$count -net_name mir_port_slew_net_$count
    # insert_buffer appends a number to the names that it is given, so the buffer is found as the
    # cell on the port's net.
    set inst NULL
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match "mir_port_slew_${count}*" [[$iterm getInst] getName]]} { set inst [$iterm getInst] }
    }
    if {$inst eq "NULL" || [[$bterm getNet] getITermCount] != 1} {
      utl::error FLW 975 "the slew buffer of port $port was not inserted"
    }
    $inst setDoNotTouch 1
    utl::report [format "Port slew: %s read %.1f, buffer %s at its pin, now %.1f" $port $slew \
      [$inst getName] [mir_port_slew_value $port]]
    incr count
  }
  utl::report "Port slew: $count ports over $target got a buffer at their pin"
  return $count
}

# The worse of a port's rise and fall slew at the current corner
proc mir_port_slew_value {port} {
  set object [get_ports $port]
  expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}
}
