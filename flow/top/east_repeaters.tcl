# Repeaters at the far end of nets that cross the slice column into the east column
#
# The east column (see east_column.tcl) holds the target ports' buffers and gates, east of the
# slice column, which has no rows: a net from the strip to the column crosses about 95 um of slice
# with no place for a buffer on the way. repair_design puts its buffers on such a net's Steiner
# tree, which the legalizer then moves off the slices to the nearest free row, and a buffer that
# must leave the strip is never taken into the column's group (mir_east_belongs takes a gate with
# one foreign input, not a buffer). After the second ECO round (top-eco-12) the reset into four
# valid and ready gates of the column, at x = 166 um and 44 um apart in y, was driven by the buffer
# wire88626 at x = 54.6 um through 29.7 fF of wire, and sign-off read 262.4 ps of slew at the
# gates' inputs, the worst of its 38 slew pins, at the end of a chain of buffers that earlier
# repairs had stacked beside the strip's east edge (wire65885, wire72676, wire82498, wire88626).
#
# Each signal net whose driver lies west of the slice column and whose loads in the column's
# group read over the limit at the worst loaded corner gets a buffer at those loads' centre,
# inside the group, so that the crossing wire ends on one input pin and the buffer drives the
# loads' spread. Arguments: the slew limit (ps), the buffer cell. Returns the number of buffers.
proc mir_east_repeaters {limit buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set group [$block findGroup east_column_group]
  if {$group eq "NULL"} {
    utl::error FLW 970 "east repeaters: no group east_column_group in the database"
  }
  set col_xmin {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set x [[$inst getBBox] xMin]
    if {$col_xmin eq "" || $x < $col_xmin} { set col_xmin $x }
  }
  if {$col_xmin eq ""} {
    utl::error FLW 971 "east repeaters: no slice placed"
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $inst
      } elseif {[$iterm getIoType] eq "INPUT"} {
        set inst_group [$inst getGroup]
        if {$inst_group ne "NULL" && [$inst_group getName] eq [$group getName]} {
          lappend loads $iterm
        }
      }
    }
    if {$driver eq "NULL" || [llength $loads] == 0} continue
    if {[[$driver getMaster] getType] eq "BLOCK"} continue
    if {[lindex [$driver getLocation] 0] >= $col_xmin} continue
    set worst 0
    set pins {}
    set sx 0
    set sy 0
    foreach iterm $loads {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        utl::error FLW 972 "east repeaters: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
      lappend pins $pin
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    if {$worst <= $limit} continue
    set location [list [expr {$sx / [llength $loads] / double($dbu)}] [expr {$sy / [llength $loads] / double($dbu)}]]
    set name [$net getName]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
      -buffer_name mir_eco_east_$count -net_name mir_eco_east_net_$count
    # insert_buffer appends a number to the name that it is given: the buffer is the driver of the
    # first load's new net.
    set new_driver NULL
    foreach iterm [[[lindex $loads 0] getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set new_driver [$iterm getInst] }
    }
    if {$new_driver eq "NULL" || ![string match "mir_eco_east_${count}*" [$new_driver getName]]} {
      utl::error FLW 973 "east repeaters: the buffer on $name was not inserted"
    }
    $group addInst $new_driver
    utl::report [format "East repeater: %d loads of %s at %.1f ps, buffer %s at %.1f %.1f" \
      [llength $loads] $name $worst [$new_driver getName] {*}$location]
    incr count
  }
  return $count
}
