# Clock arrival at every register of the flat design, top and slices, in the session of flat_timing.tcl
# Each sink's arrival is taken midway between its early and late arrival, so the spread leaves
# the on-chip derates out, as the port budgets do. The SRAMs' clock pins count as sinks, and the
# clock gates' latches do not.

set skew_limit [env_or FLAT_SKEW_LIMIT 100]

# Arrival at each register clock pin as {pin group ps}, the group being the slice copy or top
proc sinks {clock} {
  set found {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      set group [expr {[regexp {^(u_slice\d+)/} $name -> slice] ? $slice : "top"}]
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      # Both clocks have a 50% duty cycle.
      if {$edge eq "fall"} {
        set early [expr {$early - [get_property $clock period] / 2.0}]
        set late [expr {$late - [get_property $clock period] / 2.0}]
      }
      lappend found [list $name $group [expr {($early + $late) / 2.0}]]
    }
  }
  return $found
}

proc spread {sinks} {
  set sorted [lsort -real -index 2 $sinks]
  return [list [expr {[lindex $sorted end 2] - [lindex $sorted 0 2]}] [lindex $sorted 0] [lindex $sorted end]]
}

proc judge {name sinks} {
  if {![llength $sinks]} {
    item 0 $name "no register clock pins"
    return
  }
  lassign [spread $sinks] width earliest latest
  item [expr {$width <= $::skew_limit}] $name \
    [format "%.1f ps over %d sinks (limit %s ps), earliest %.1f at %s, latest %.1f at %s" $width [llength $sinks] \
      $::skew_limit [lindex $earliest 2] [lindex $earliest 0] [lindex $latest 2] [lindex $latest 0]]
}

# Latency of each group
set clock_sinks {}
foreach clock {clk clk_cfg} {
  if {[get_clocks -quiet $clock] eq ""} {
    item 0 "skew $clock $corner" "no clock $clock"
    continue
  }
  dict set clock_sinks $clock [sinks [get_clocks $clock]]
}
puts "\n==== clock arrival at the registers (ps), $kit_corner, midway between early and late"
puts [format "%-8s %-9s %7s %8s %8s %8s %8s" clock group sinks mean earliest latest spread]
dict for {clock found} $clock_sinks {
  set groups {}
  foreach sink $found { dict lappend groups [lindex $sink 1] $sink }
  foreach group [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $group]
    set sum 0.0
    foreach sink $members { set sum [expr {$sum + [lindex $sink 2]}] }
    lassign [spread $members] width earliest latest
    puts [format "%-8s %-9s %7d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $members] \
      [expr {$sum / [llength $members]}] [lindex $earliest 2] [lindex $latest 2] $width]
  }
}

# Spread of each clock
dict for {clock found} $clock_sinks {
  judge "skew $clock $corner" $found
}

# Crossing registers: both ends of every path between the two clocks
if {[dict size $clock_sinks] == 2} {
  set arrival {}
  dict for {clock found} $clock_sinks {
    foreach sink $found { dict set arrival [lindex $sink 0] $sink }
  }
  set crossing {}
  foreach {from to} {clk clk_cfg clk_cfg clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint]
    foreach end $ends {
      foreach pin [list [get_property $end startpoint] [get_property $end endpoint_clock_pin]] {
        if {$pin eq "NULL" || $pin eq ""} continue
        set name [get_full_name $pin]
        if {[dict exists $arrival $name]} { dict set crossing $name [dict get $arrival $name] }
      }
    }
  }
  judge "skew crossing $corner" [dict values $crossing]
}
