# Placed slice against its floorplan and scan targets. Run by the flow's 'make run' with
# MIR_CHECK_ODB, a database in RESULTS_DIR. Each item prints its figure, and any miss exits 1.
source $::env(SCRIPTS_DIR)/util.tcl
read_db [file join $::env(RESULTS_DIR) $::env(MIR_CHECK_ODB)]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0

proc item {ok name figure} {
  if {$ok} {
    puts [format "pass  %-28s %s" $name $figure]
  } else {
    puts [format "MISS  %-28s %s" $name $figure]
    incr ::misses
  }
}
proc um {dbu} { return [format %.2f [expr {$dbu / $::unit}]] }

# Utilization: cells, taps and SRAMs over the core. The routed slice is held to 53% within 3
# points; the hold buffers and repairs after placement add about five, so a placed database
# stands at 50% within 3.
set target 50.0
set tolerance 3.0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
item [expr {abs($utilization - $target) <= $tolerance}] "utilization" \
  [format "%.1f%% of %.0f um2 (target %.0f%% +- %.0f)" $utilization [expr {$core_area / $unit / $unit}] $target $tolerance]

# The two table SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
item [expr {[llength $srams] == 2}] "srams" "[llength $srams] found"

# Side of a macro that its signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$sum / $count < $middle ? "west" : "east"}]
}

# A database is legalized once every standard cell stands on a row.
set row_ys [dict create]
foreach row [$block getRows] { dict set row_ys [lindex [$row getOrigin] 1] 1 }
set legalized 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
  if {![dict exists $row_ys [lindex [$inst getLocation] 1]]} { set legalized 0; break }
}

lassign $::env(MACRO_ROWS_HALO_X) halo_x
lassign $::env(MACRO_ROWS_HALO_Y) halo_y
foreach sram $srams {
  set name [$sram getName]
  set box [$sram getBBox]
  set wanted [expr {[string match {*u_table_rd[./]*} $name] ? "west" : "east"}]
  set side [pin_side $sram]
  item [expr {$side eq $wanted}] "orientation $name" "[$sram getOrient], pins face $side (wanted $wanted)"
  item [expr {[$box yMax] == [$core yMax]}] "north edge $name" \
    "top at [um [$box yMax]] um, core edge at [um [$core yMax]] um"

  # Keep-out: no row within the halo, and once legalized no cell either
  set x1 [expr {[$box xMin] - round($halo_x * $unit)}]
  set x2 [expr {[$box xMax] + round($halo_x * $unit)}]
  set y1 [expr {[$box yMin] - round($halo_y * $unit)}]
  set y2 [expr {[$box yMax] + round($halo_y * $unit)}]
  set rows 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x2 && $x1 < [$r xMax] && [$r yMin] < $y2 && $y1 < [$r yMax]} { incr rows }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set c [$inst getBBox]
    if {[$c xMin] < $x2 && $x1 < [$c xMax] && [$c yMin] < $y2 && $y1 < [$c yMax]} { incr cells }
  }
  if {$legalized} {
    item [expr {$rows + $cells == 0}] "keep-out $name" "$rows rows and $cells cells within $halo_x x $halo_y um"
  } else {
    item [expr {$rows == 0}] "keep-out $name" \
      "$rows rows within $halo_x x $halo_y um ($cells cells before legalization)"
  }

  # Room for hold buffers on the pin side
  set room 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {![$blockage isSoft]} continue
    if {$side eq "west" && [$b xMax] <= $x1 && [$b xMax] >= $x1 - round(1.0 * $unit)} { set room [expr {[$b getDX] / $unit}] }
    if {$side eq "east" && [$b xMin] >= $x2 && [$b xMin] <= $x2 + round(1.0 * $unit)} { set room [expr {[$b getDX] / $unit}] }
  }
  item [expr {$room >= 2.0}] "hold room $name" [format "%.1f um strip kept free by global placement" $room]
}

# Pin sides: spine, configuration, clock, reset and scan west, target port east
set wrong {}
set counts [dict create west 0 east 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted [expr {[string match tgt_* $name] ? "east" : "west"}]
  set box [$bterm getBBox]
  if {$wanted eq "west" && [$box xMin] == [$die xMin]} {
    dict incr counts west
  } elseif {$wanted eq "east" && [$box xMax] == [$die xMax]} {
    dict incr counts east
  } else {
    lappend wrong $name
  }
}
item [expr {![llength $wrong]}] "pin sides" \
  "[dict get $counts west] west, [dict get $counts east] east, [llength $wrong] elsewhere [lrange $wrong 0 4]"

# Routing layers: M6 at most, for signals and pins
set top [$tech findLayer M6]
item [expr {$::env(MAX_ROUTING_LAYER) eq "M6"}] "routing layers" \
  "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER), MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) (M6 at most)"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$top getRoutingLevel]} { lappend high "[$bterm getName] on [$layer getName]" }
    }
  }
}
item [expr {![llength $high]}] "pin layers" "[llength $high] pins above M6 [lrange $high 0 4]"

# Scan: every flop a scan flop, and chains from each scan_in to its scan_out
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
  if {[string match SDF* [$master getName]]} {
    lappend flops $inst
  } else {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
item [expr {![llength $plain] && [llength $flops]}] "scan flops" \
  "[llength $flops] scan flops, [llength $plain] others [lrange $plain 0 2]"

# A chain is followed from its input port, through buffers, from each scan-in pin to the next,
# until it reaches an output port.
proc chain_step {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend flops $inst }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm Y] getNet] }
    }
  }
  return [list $flops $ports]
}
set chained 0
set broken {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set length 0
  set ended ""
  while {$ended eq "" && $length <= [llength $flops]} {
    lassign [chain_step $net] next ports
    if {[llength $next] == 1 && ![llength $ports]} {
      incr length
      set net [[lindex $next 0] findITerm QN]
      set net [$net getNet]
      if {$net eq "NULL"} { set ended "an open scan output" }
    } elseif {![llength $next] && [llength $ports] == 1} {
      set ended [lindex $ports 0]
    } else {
      set ended "a fork to [llength $next] flops and [llength $ports] ports"
    }
  }
  incr chained $length
  if {$ended ne "scan_out\[$index\]"} { lappend broken "scan_in\[$index\] ends at $ended" }
  puts "      chain $index: $length flops, from scan_in\[$index\] to $ended"
}
item [expr {![llength $broken] && $chained == [llength $flops]}] "scan chains" \
  "$chained of [llength $flops] flops on chains [join $broken {, }]"

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all passed"
