# Slice utilization and the channels of the slice column in the final databases
# usage: openroad -no_init -exit partition_fit.tcl
# optional: FIT_SLICE_ODB, FIT_TOP_ODB (default the final databases), FIT_CHANNEL_LIMIT (um)

set root [file normalize [file join [file dirname [info script]] ..]]
proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set misses 0
proc item {ok name figure} {
  if {$ok} {
    puts [format "pass  %-26s %s" $name $figure]
  } else {
    puts [format "MISS  %-26s %s" $name $figure]
    incr ::misses
  }
}
proc fail {message} {
  puts "FIT FAIL: $message"
  exit 1
}

proc load {path} {
  if {![file readable $path]} { fail "no database $path" }
  set db [odb::read_db [odb::dbDatabase_create] $path]
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { fail "no design in $path" }
  puts "database: $path"
  return [$chip getBlock]
}

# Slice utilization: cells, taps and SRAMs over the core, 53% within 3 points
set block [load [env_or FIT_SLICE_ODB $root/build/flow/results/asap7/mir_slice/eco/6_final.odb]]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set target 53.0
set tolerance 3.0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
item [expr {abs($utilization - $target) <= $tolerance}] "slice utilization" \
  [format "%.1f%% of %.0f um2 (target %.0f%% +- %.0f)" $utilization [expr {$core_area / $unit / $unit}] $target $tolerance]

# Slice column of the top
set block [load [env_or FIT_TOP_ODB $root/build/flow_top/results/asap7/mir_top/eco3/6_final.odb]]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set limit [env_or FIT_CHANNEL_LIMIT 10]
proc um {dbu} { format %.2f [expr {$dbu / $::unit}] }

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mir_slice"} continue
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { fail "[$inst getName] is not placed" }
  set box [$inst getBBox]
  lappend slices [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
item [expr {[llength $slices] == 8}] "slice copies" "[llength $slices] placed (8 wanted)"
if {![llength $slices]} { fail "no mir_slice instance" }
set slices [lsort -integer -index 2 $slices]

puts [format "%-9s %10s %10s %10s %10s" slice x1 y1 x2 y2]
foreach slice $slices {
  lassign $slice name x1 y1 x2 y2
  puts [format "%-9s %10s %10s %10s %10s" $name [um $x1] [um $y1] [um $x2] [um $y2]]
}

# Channels between neighbours in the column, which must overlap in x
foreach lower [lrange $slices 0 end-1] upper [lrange $slices 1 end] {
  lassign $lower name_lower x1_lower y1_lower x2_lower y2_lower
  lassign $upper name_upper x1_upper y1_upper x2_upper y2_upper
  set width [expr {$y1_upper - $y2_lower}]
  set stacked [expr {min($x2_lower, $x2_upper) - max($x1_lower, $x1_upper) > 0}]
  item [expr {$stacked && $width >= 0 && $width <= round($limit * $unit)}] "channel $name_lower $name_upper" \
    "[um $width] um (0 to $limit um)[expr {$stacked ? "" : ", not stacked"}]"
}

# Channels to the core edges. A side where the column touches the core has none, and the west
# side holds the top's own logic strip, which is no channel.
set west [tcl::mathfunc::min {*}[lmap slice $slices {lindex $slice 1}]]
set east [tcl::mathfunc::min {*}[lmap slice $slices {lindex $slice 3}]]
set south [lindex $slices 0 2]
set north [lindex $slices end 4]
set sides [dict create \
  east [list [expr {[$core xMax] - $east}] [expr {[$die xMax] - $east}]] \
  south [list [expr {$south - [$core yMin]}] [expr {$south - [$die yMin]}]] \
  north [list [expr {[$core yMax] - $north}] [expr {[$die yMax] - $north}]]]
dict for {side gaps} $sides {
  lassign $gaps to_core to_die
  if {$to_core == 0} {
    puts "      $side edge: column on the core edge, [um $to_die] um to the die"
    continue
  }
  item [expr {$to_core > 0 && $to_core <= round($limit * $unit)}] "channel $side edge" \
    "[um $to_core] um to the core edge, [um $to_die] um to the die (0 to $limit um)"
}
puts "      west strip: [um [expr {$west - [$core xMin]}]] um from the core edge to the column"

if {$misses} {
  puts "partition_fit: $misses misses"
  exit 1
}
puts "partition_fit: all passed"
