# Output ports over a slew target get a buffer beside their pin
#
# repair_design leaves the slew at a level's output ports as it finds it: in slice-prod-5 four
# tgt_araddr ports read 102 to 112 ps at SS against the production limit of 100 ps, both in the
# round's own report and in sign-off, after the round's repair_design. Their port buffers sit in the
# logic about 40 um from the pins, since the cells beside the pins are taken, and the wire sets the
# slew: a stronger driver brought tgt_araddr[29] only from 112 to 86 ps (BUFx16f). So each such port
# gets a second buffer at its pin, which drives the port alone, and the port buffer drives the long
# wire into it. The new buffer is marked dont_touch, so that later repair keeps it.
#
# Arguments: the target in the SDC's time unit, and the buffer cell. Returns the number of
# buffers.
proc mir_port_slew {target buffer_cell} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    utl::error FLW 976 "no buffer cell $buffer_cell"
  }
  set input {}
  set output {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { lappend input [$mterm getName] }
    if {[$mterm getIoType] eq "OUTPUT"} { lappend output [$mterm getName] }
  }
  if {[llength $input] != 1 || [llength $output] != 1} {
    utl::error FLW 977 "$buffer_cell is not a buffer with one input and one output"
  }
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set port [$bterm getName]
    set slew [mir_port_slew_value $port]
    if {$slew <= $target} continue
    # The buffer is made in the database: insert_buffer legalizes at once, and in the round's
    # session, after remove_fillers, that crashed the detailed placer (a floating point exception
    # in pointOffMacro, slice-prod-6a). The port keeps its net, which the new buffer drives, and
    # the cells that were on it move to a new net into the buffer. The buffer goes on the core's
    # edge beside the pin, and the round's detailed_placement legalizes it.
    set inst [odb::dbInst_create $block $master mir_port_slew_$count]
    set inner [odb::dbNet_create $block mir_port_slew_net_$count]
    foreach iterm [$net getITerms] {
      $iterm connect $inner
    }
    [$inst findITerm $input] connect $inner
    [$inst findITerm $output] connect $net
    set pin [$bterm getBBox]
    set cell [$inst getBBox]
    set width [expr {[$cell xMax] - [$cell xMin]}]
    set height [expr {[$cell yMax] - [$cell yMin]}]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[$net getITermCount] != 1 || [$inner getITermCount] < 2} {
      utl::error FLW 975 "the slew buffer of port $port was not connected"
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
