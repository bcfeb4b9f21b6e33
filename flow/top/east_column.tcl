# The east column: a fence that keeps the rows east of the slice column for the target ports'
# buffers and whatever repair puts on their nets.
#
# The column is 4 um wide and has no other use. Without a fence, global placement of top-place-23
# put about 600 cells of the strip's logic there, and the legalizer, at its reach of 500 um, moved
# about 950 more across the slices: their nets crossed the slice column, where the top has no
# horizontal tracks to spare, and the placed global route overflowed by 38,654.
#
# mir_east_hold fixes the buffers on the target ports' nets in the column for global placement,
# and mir_east_fence fences them after it. mir_east_absorb adds to the group every cell outside a
# group whose signal nets join only the group's cells, the slices and the target ports (repair and
# hold buffers on those nets). It must run before each detailed_placement, since a cell outside
# the group is moved out of the fence.

proc mir_east_box {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set col_xmax {}
  set col_ymin {}
  set col_ymax {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    foreach {var op coord} {col_xmax max xMax col_ymin min yMin col_ymax max yMax} {
      set value [$box $coord]
      if {[set $var] eq ""} { set $var $value } else { set $var [expr "${op}([set $var], $value)"] }
    }
  }
  if {$col_xmax eq ""} {
    utl::error FLW 961 "east column: no slice placed"
  }
  # The column starts where the rows east of the slices start (flow/top/rows.tcl).
  set x1 {}
  foreach row [$block getRows] {
    set row_xmin [[$row getBBox] xMin]
    if {$row_xmin < $col_xmax} continue
    if {$x1 eq "" || $row_xmin < $x1} { set x1 $row_xmin }
  }
  if {$x1 eq ""} {
    utl::error FLW 968 "east column: no rows east of the slice column"
  }
  return [list $x1 $col_ymin [$core xMax] $col_ymax]
}

# Does inst belong in the column? Every signal net of it must join only the group's cells, the
# slices' target pins and the target ports, and one of them a cell of the group or a port. One
# input of a gate may come from elsewhere, as the reset does into the valid and ready gates of the
# target ports.
proc mir_signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { incr count }
  }
  return $count
}

proc mir_east_belongs {inst group} {
  set touches 0
  set foreign 0
  set group_name [$group getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] ne "SIGNAL"} continue
    set local 1
    foreach bterm [$net getBTerms] {
      if {[string match tgt* [$bterm getName]]} { set touches 1 } else { set local 0 }
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[[$other_inst getMaster] getType] eq "BLOCK"} {
        if {![string match tgt_* [[$other getMTerm] getName]]} { set local 0 }
        continue
      }
      set other_group [$other_inst getGroup]
      if {$other_group ne "NULL" && [$other_group getName] eq $group_name} {
        set touches 1
      } else {
        set local 0
      }
    }
    if {!$local} {
      if {$foreign || ![$iterm isInputSignal] || [mir_signal_pins $inst] < 3} { return 0 }
      set foreign 1
    }
  }
  return $touches
}

# East end of the strip's rows beside the slice column (flow/top/rows.tcl)
proc mir_strip_east_edge {} {
  set block [ord::get_db_block]
  set col_xmin {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set x [[$inst getBBox] xMin]
    if {$col_xmin eq "" || $x < $col_xmin} { set col_xmin $x }
  }
  set edge {}
  foreach row [$block getRows] {
    set row_xmax [[$row getBBox] xMax]
    if {$row_xmax > $col_xmin} continue
    if {$edge eq "" || $row_xmax > $edge} { set edge $row_xmax }
  }
  if {$edge eq ""} {
    utl::error FLW 960 "east column: no strip rows west of the slice column"
  }
  return $edge
}

# The buffers that buffer_ports put on the target ports
proc mir_east_members {} {
  set block [ord::get_db_block]
  set members {}
  foreach bterm [$block getBTerms] {
    if {![string match tgt* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} continue
      if {[lsearch -exact $members $inst] < 0} { lappend members $inst }
      set found 1
    }
    if {!$found} {
      utl::error FLW 963 "east column: target port [$bterm getName] has no buffer (buffer_ports not run?)"
    }
  }
  return $members
}

# Before global placement: each target port buffer fixed in the column at its port's height
# A fence can't serve here, since global placement takes no fence group whose cells are all new
# (GPL-0306, then GPL-0304 in the first try of top-place-24), and a soft blockage over the column
# counts as fixed area in every other fence (GPL-0301 in the second). Cells that global placement
# leaves in the column are moved out of it by the legalizer once the fence stands.
proc mir_east_hold {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [mir_east_box] x1 y1 x2 y2
  set members [mir_east_members]
  foreach inst $members {
    set y [lindex [$inst getLocation] 1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        set y [[$bterm getBBox] yMin]
      }
    }
    set y [expr {max($y1, min($y, $y2 - 2 * [[$inst getMaster] getHeight]))}]
    $inst setLocation [expr {$x1 + $site_width}] $y
    $inst setPlacementStatus FIRM
  }
  utl::info FLW 964 [format "east column: %d target port buffers held in (%.2f %.2f) to (%.2f %.2f)" \
    [llength $members] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# After global placement: the buffers free again, inside an exclusive fence of their own
proc mir_east_fence {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[$block findRegion east_column_fence] ne "NULL"} {
    utl::error FLW 962 "east column: the fence exists already"
  }
  set members [mir_east_members]
  lassign [mir_east_box] x1 y1 x2 y2
  set region [odb::dbRegion_create $block east_column_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region east_column_group]
  foreach inst $members {
    $group addInst $inst
    $inst setPlacementStatus PLACED
  }
  mir_east_absorb

  # Cells that global placement left in the column or in the channels between the slices go to the
  # strip's east edge at their height. Left there, each sent the legalizer on a search over its
  # whole reach (top-place-24 spent more than 25 minutes on 727 of them).
  set strip_x [mir_strip_east_edge]
  set strangers 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    if {[$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$x > $strip_x && $y >= $y1 && $y < $y2} {
      $inst setLocation [expr {$strip_x - [[$inst getMaster] getWidth]}] $y
      incr strangers
    }
  }
  utl::info FLW 969 [format "east column: %d target port buffers fenced, %d other cells moved to the strip" \
    [llength $members] $strangers]
}

proc mir_east_absorb {} {
  set block [ord::get_db_block]
  set group [$block findGroup east_column_group]
  if {$group eq "NULL"} {
    utl::error FLW 965 "east column: no group east_column_group in the database"
  }
  set added 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL"} continue
      set master [$inst getMaster]
      if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
      if {[$inst isFixed]} continue
      if {[mir_east_belongs $inst $group]} {
        $group addInst $inst
        incr added
        set changed 1
      }
    }
  }
  utl::info FLW 966 "east column: $added cells added to the group, [llength [$group getInsts]] in all"
}
