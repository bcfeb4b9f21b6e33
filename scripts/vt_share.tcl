# SLVT share of the standard logic cells at each level, by count and by area
# usage: openroad -no_init -exit vt_share.tcl
# optional: VT_SLICE_ODB, VT_TOP_ODB (default the final databases), VT_LIMIT (percent)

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
  puts "VT FAIL: $message"
  exit 1
}

set limit [env_or VT_LIMIT 35]
set levels [dict create \
  slice [env_or VT_SLICE_ODB $root/build/flow/results/asap7/mir_slice/eco/6_final.odb] \
  top [env_or VT_TOP_ODB $root/build/flow_top/results/asap7/mir_top/eco3/6_final.odb]]

dict for {level path} $levels {
  if {![file readable $path]} { fail "no database $path" }
  set chip [[odb::read_db [odb::dbDatabase_create] $path] getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { fail "no design in $path" }
  puts "database: $path"

  # Logic cells only: fill, decaps, taps, antenna cells, SRAMs and slices are left out.
  set count 0
  set area 0.0
  set slvt_count 0
  set slvt_area 0.0
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    incr count
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
      set slvt_area [expr {$slvt_area + $cell_area}]
    }
  }
  if {!$count} {
    item 0 "slvt $level" "no standard logic cells"
    continue
  }
  set by_count [expr {100.0 * $slvt_count / $count}]
  set by_area [expr {100.0 * $slvt_area / $area}]
  item [expr {$by_count <= $limit && $by_area <= $limit}] "slvt $level" \
    [format "%.1f%% by count (%d of %d), %.1f%% by area (limit %s%% each)" $by_count $slvt_count $count $by_area $limit]
}

if {$misses} {
  puts "vt_share: $misses misses"
  exit 1
}
puts "vt_share: all passed"
