# Flow checks on a placed block: constraints, macros and supplies. Run by the flow's 'make run'
# with MIR_CHECK_ODB (a database in RESULTS_DIR) and MIR_CHECK_SDC (the main mode's constraints
# first, then the other modes'). Each miss is printed, and any miss exits non-zero.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(MIR_CHECK_ODB)]
source $::env(LAYER_PARASITICS_FILE)

set misses 0
proc miss {item text} {
  incr ::misses
  puts "MISS  $item: $text"
}
proc pass {item text} {
  puts "pass  $item: $text"
}

# Constraints: every name matches, and the main mode leaves no endpoint unconstrained
set main 1
foreach sdc $::env(MIR_CHECK_SDC) {
  set mode [file tail $sdc]
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set warnings [sta::redirect_string_end]
  set lines [lsearch -all -inline -regexp [split $warnings "\n"] {WARNING|ERROR}]
  if {$failed} { lappend lines "read_sdc stopped: $message" }
  if {[llength $lines]} {
    miss "sdc $mode" "[llength $lines] warnings while reading"
    foreach line $lines { puts "      $line" }
  } else {
    pass "sdc $mode" "read without a warning"
  }

  if {$main} {
    estimate_parasitics -placement
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -multiple_clock \
      -generated_clocks
    set report [string trim [sta::redirect_string_end]]
    if {$report ne ""} {
      set lines [split $report "\n"]
      miss "constrained $mode" "check_setup reports [llength $lines] lines"
      foreach line [lrange $lines 0 40] { puts "      $line" }
    } else {
      pass "constrained $mode" "check_setup is clean"
    }
    set main 0
  }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, overlapping nothing
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set unit [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {$x % $grid || $y % $grid} { lappend problems "origin off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    miss "macro $name" [join $problems ", "]
  } else {
    pass "macro $name" "[$inst getOrient] at [expr {double($x) / $unit}] [expr {double($y) / $unit}], inside the core"
  }
}
if {![llength $macros]} { pass "macros" "none in this block" }

# Standard cells are not legalized before detailed placement, so this session legalizes them,
# without saving, before check_placement and check_power_grid judge the whole block.
sta::redirect_string_begin
set failed [catch {detailed_placement} message]
if {!$failed} { set failed [catch {check_placement -verbose} message] }
set report [sta::redirect_string_end]
if {$failed} {
  miss "placement" "legalization or check_placement fails: $message"
  foreach line [lrange [split $report "\n"] 0 40] { puts "      $line" }
} else {
  pass "placement" "check_placement is clean once legalized"
}

# Supplies: every supply pin on a net of its kind, and each supply net a connected grid
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $loose]} {
  miss "supply pins" "[llength $loose] not on a supply net, such as [lrange $loose 0 4]"
} else {
  pass "supply pins" "every instance's supply pins are connected"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  sta::redirect_string_begin
  set failed [catch {check_power_grid -net [$net getName]} message]
  set report [sta::redirect_string_end]
  set lines [lsearch -all -inline -regexp [split $report "\n"] {WARNING|ERROR}]
  if {$failed || [llength $lines]} {
    miss "grid [$net getName]" "check_power_grid: [llength $lines] warnings $message"
    foreach line [lrange $lines 0 20] { puts "      $line" }
  } else {
    pass "grid [$net getName]" "check_power_grid is clean"
  }
}

if {$misses} {
  puts "flow checks: $misses misses"
  exit 1
}
puts "flow checks: all passed"
