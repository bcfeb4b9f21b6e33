# Flat timing of mir_top with each slice copy as its own netlist and parasitics, one corner a session
# usage: FLAT_CORNER=ss|ff sta -no_splash -threads 4 -exit flat_timing.tcl
# optional: FLAT_TOP_V, FLAT_TOP_SPEF, FLAT_SLICE_V, FLAT_SLICE_SPEF (default the final results),
#   FLAT_SDC, FLAT_SLACK_LIMIT and FLAT_SKEW_LIMIT (ps), FLAT_NOTE (printed with every figure)

set root [file normalize [file join [file dirname [info script]] ..]]
proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7
set top_results $root/build/flow_top/results/asap7/mir_top/eco3
set slice_results $root/build/flow/results/asap7/mir_slice/eco
set note [env_or FLAT_NOTE ""]

set misses 0
proc item {ok name figure} {
  set figure [string trim "$figure $::note"]
  if {$ok} {
    puts [format "pass  %-26s %s" $name $figure]
  } else {
    puts [format "MISS  %-26s %s" $name $figure]
    incr ::misses
  }
}
proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

set corner [env_or FLAT_CORNER ss]
if {$corner ni {ss ff}} { fail "FLAT_CORNER is $corner, not ss or ff" }
set kind [dict get {ss max ff min} $corner]
set check [dict get {ss setup ff hold} $corner]

set inputs [dict create \
  top_netlist [env_or FLAT_TOP_V $top_results/6_final.v] \
  top_spef [env_or FLAT_TOP_SPEF $top_results/6_final.spef] \
  slice_netlist [env_or FLAT_SLICE_V $slice_results/6_final.v] \
  slice_spef [env_or FLAT_SLICE_SPEF $slice_results/6_final.spef] \
  sdc [env_or FLAT_SDC $root/constraints/mir_top.func.sdc] \
  sram_lib $platform/lib/NLDM/fakeregfile_128x64.lib]
dict for {name path} $inputs {
  if {![file readable $path]} { fail "no $name $path" }
  puts "$name: $path"
}

# Libraries of the corner
# The kit holds two dated files of SIMPLE_RVT_FF, so only the oldest of each library is read,
# the one the flow reads.
set kit_corner [string toupper $corner]
set libs {}
foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{L,SL,R}VT_${kit_corner}_nldm_*.lib*]] {
  if {[string match *FAKE* $lib]} continue
  set library [regsub {_nldm_.*} [file tail $lib] ""]
  if {![dict exists $libs $library]} { dict set libs $library $lib }
}
if {![dict size $libs]} { fail "no $kit_corner Liberty in $platform/lib/NLDM" }
foreach lib [dict values $libs] {
  read_liberty $lib
}
read_liberty [dict get $inputs sram_lib]

# Netlists
# No slice Liberty is read, so every u_slice instance links to the slice's own netlist.
foreach netlist {top_netlist slice_netlist} {
  if {[catch {read_verilog [dict get $inputs $netlist]} message]} { fail "$netlist: $message" }
}
# A missing module leaves no linked design behind, without an error from link_design.
if {[catch {link_design -no_black_boxes mir_top} message] || [catch {get_cells -quiet u_slice*} cells]} {
  fail "mir_top does not link, see the warnings above"
}
set slices {}
set flat {}
foreach cell $cells {
  lappend slices [get_full_name $cell]
  if {[get_property $cell is_hierarchical]} { lappend flat [get_full_name $cell] }
}
set slices [lsort -dictionary $slices]
item [expr {[llength $flat] == 8 && [llength $slices] == 8}] "slice netlists" \
  "[llength $flat] of [llength $slices] slice copies linked to their netlist (8 wanted)"

# Parasitics
# The top's SPEF goes first: each slice's port nets are then added to the top net they belong to.
if {[catch {read_spef [dict get $inputs top_spef]} message]} { fail "top SPEF: $message" }
foreach slice $slices {
  if {[catch {read_spef -path $slice [dict get $inputs slice_spef]} message]} { fail "slice SPEF on $slice: $message" }
}

# Constraints with the clock tree in place
# The SDC sets the port loads before it first asks for timing, so the parasitics read above see
# them. Reading the top's SPEF again would drop the slices' part of every net that crosses a
# slice port.
set ::clock_tree_built 1
if {[catch {read_sdc [dict get $inputs sdc]} message]} { fail "constraints: $message" }
set_propagated_clock [all_clocks]

# Annotation of every driver that has a load
proc load_count {pin} {
  set count 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} { incr count }
  }
  $edges finish
  return $count
}
set unannotated_limit 5
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
      -> listed names partial]} {
  set unannotated {}
  foreach name [split [string trim $names] "\n"] {
    set name [string trim $name]
    set port [get_ports -quiet $name]
    set pin [expr {$port ne "" ? [sta::get_port_pin $port] : [get_pins -quiet $name]}]
    if {$pin eq "" || [load_count $pin]} { lappend unannotated $name }
  }
  item [expr {[llength $unannotated] + $partial <= $unannotated_limit}] "parasitics $corner" \
    "[llength $unannotated] loaded drivers unannotated, $partial partially (at most $unannotated_limit, of $listed listed)"
  foreach name [lrange $unannotated 0 9] { puts "      unannotated $name" }
  if {$partial} {
    set listing [string range $annotation [string first "Found $partial partially" $annotation] end]
    puts [join [lrange [split $listing "\n"] 0 12] "\n"]
  }
} else {
  item 0 "parasitics $corner" "annotation report not understood"
  puts $annotation
}

# Slack
set slack_limit [env_or FLAT_SLACK_LIMIT 0]
set tns [total_negative_slack -$kind]
set worst [find_timing_paths -path_delay $kind -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {![llength $worst]} {
  item 0 "$check $corner" "no constrained path"
} else {
  set wns [get_property [lindex $worst 0] slack]
  item [expr {$wns >= $slack_limit}] "$check $corner" \
    [format "WNS %.1f ps, TNS %.1f ps (limit WNS >= %s ps)" $wns $tns $slack_limit]
}

puts "\n==== worst $check paths, $kit_corner"
puts [format "%9s  %-8s %-8s %-50s %s" slack launch capture endpoint startpoint]
proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}
}
foreach end [lrange $worst 0 9] {
  puts [format "%9.1f  %-8s %-8s %-50s %s" [get_property $end slack] \
    [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
    [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
}

# Into and out of each copy
# A path crosses a slice port exactly when it passes a load on the far side of the port: inside
# the slice for an input, outside for an output. The worst such pin gives the copy's slack.
proc far_loads {slice direction} {
  set found {}
  foreach port_pin [get_pins -quiet -filter "direction == $direction" $slice/*] {
    if {[get_full_name $port_pin] eq "$slice/clk"} continue
    set net [get_nets -quiet -of_objects $port_pin]
    if {$net in {"" NULL}} continue
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[string match "$slice/*" [get_full_name $pin]] != ($direction eq "input")} continue
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      lappend found $pin
    }
    $pins finish
  }
  return $found
}
proc worst_across {pins} {
  set worst_pin ""
  set worst_slack ""
  foreach pin $pins {
    set slack [get_property $pin slack_$::kind]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin $pin
    }
  }
  if {$worst_pin eq ""} { return {} }
  set end [lindex [find_timing_paths -path_delay $::kind -through $worst_pin] 0]
  if {$end eq ""} { return [list $worst_slack "-" "-"] }
  return [list $worst_slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
puts "\n==== worst $check path into and out of each slice, $kit_corner"
puts [format "%-9s %9s %9s  %-50s %s" slice into "out of" "into: endpoint" "out of: startpoint"]
set unreached {}
foreach slice $slices {
  set into [worst_across [far_loads $slice input]]
  set out [worst_across [far_loads $slice output]]
  if {![llength $into] || ![llength $out]} {
    lappend unreached $slice
    puts [format "%-9s %9s %9s" $slice [lindex [concat $into -] 0] [lindex [concat $out -] 0]]
    continue
  }
  puts [format "%-9s %9.1f %9.1f  %-50s %s" $slice [lindex $into 0] [lindex $out 0] [lindex $into 2] [lindex $out 1]]
}
item [expr {![llength $unreached] && [llength $slices]}] "slice ports $corner" \
  [string trim "[expr {[llength $slices] - [llength $unreached]}] of [llength $slices] copies timed in and out $unreached"]

puts "\n==== worst $check path of each group, $kit_corner"
report_checks -path_delay $kind -format full_clock_expanded -fields {slew cap fanout} -digits 1

# Skew of the same session
source $root/scripts/clock_skew.tcl

if {$misses} {
  puts "flat_timing $corner: $misses misses"
  exit 1
}
puts "flat_timing $corner: all passed"
