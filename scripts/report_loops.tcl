# Spine handshake, ordering tracker and return crossbar loops of the placed top, for the
# farthest and nearest slice positions, at the slow corner with the slice's timing view
# usage: LOOPS_ODB=3_place.odb LOOPS_SLICE_LIB=mir_slice_ss.lib openroad -exit -no_init report_loops.tcl
# optional: LOOPS_SDC (default the functional constraints), LOOPS_SLICES, LOOPS_TRACKER

set root [file normalize [file join [file dirname [info script]] ..]]
set platform /opt/orfs/flow/platforms/asap7
proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message} {
  puts "LOOPS FAIL: $message"
  exit 1
}

foreach name {LOOPS_ODB LOOPS_SLICE_LIB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "$name is not an existing file" }
}

# Design at the slow corner
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,SL,R}VT_SS_nldm_*.lib*]] {
  if {[string match *FAKE* $lib]} continue
  read_liberty $lib
}
read_liberty $::env(LOOPS_SLICE_LIB)
read_db $::env(LOOPS_ODB)
read_sdc [env_or LOOPS_SDC $root/constraints/mir_top.func.sdc]
source $platform/setRC.tcl
estimate_parasitics -placement

set slices [env_or LOOPS_SLICES {u_slice0 u_slice3 u_slice4 u_slice7}]

# Clock and data pins of the registers whose names match a pattern
proc register_pins {pattern} {
  set clocks {}
  set data {}
  foreach register [all_registers -cells] {
    if {![string match $pattern [get_full_name $register]]} continue
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin direction] ne "input"} continue
      if {[get_property $pin is_clock]} {
        lappend clocks $pin
      } else {
        lappend data $pin
      }
    }
  }
  if {![llength $clocks]} { fail "no registers match $pattern" }
  return [list $clocks $data]
}

# The crossbar registers each completion as the beat enters the initiator's output buffer, and
# the tracker takes it from there.
lassign [register_pins [env_or LOOPS_TRACKER {u_order/*}]] tracker_clock_pins tracker_data_pins
lassign [register_pins [env_or LOOPS_COMPLETION {u_rxbar/*_done*}]] completion_clock_pins completion_data_pins

# Worst path of a loop, as {slack report}; both empty when no path exists
proc worst {kind args} {
  set ends [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} { return [list "" ""] }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

set rows {}
proc loop {slice name kind args} {
  lassign [worst $kind {*}$args] slack endpoint
  if {$slack eq ""} { fail "$slice: no path for $name ($kind)" }
  lappend ::rows [list $slice $name $kind $slack $endpoint]
  if {$kind eq "max"} {
    puts "\n==== $slice $name, setup"
    report_checks -path_delay max -fields {fanout cap slew} -digits 1 {*}$args
  }
}

foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} { fail "no instance $slice" }
  foreach kind {max min} {
    # Spine handshake: issue queue head, spine, the slice's arbiter, grant back to the pop
    loop $slice "AR request into slice" $kind -to [get_pins $slice/sp_ar_*]
    loop $slice "AR valid to grant" $kind -through [get_pins $slice/sp_ar_valid*] -through [get_pins $slice/sp_ar_grant*]
    loop $slice "AW request into slice" $kind -to [get_pins $slice/sp_aw_*]
    loop $slice "AW valid to grant" $kind -through [get_pins $slice/sp_aw_valid*] -through [get_pins $slice/sp_aw_grant*]

    # Return crossbar: head of the response buffer, arbitration, grant back to the slice
    loop $slice "R valid to grant" $kind -through [get_pins $slice/sp_r_valid] -to [get_pins $slice/sp_r_grant]
    loop $slice "B valid to grant" $kind -through [get_pins $slice/sp_b_valid] -to [get_pins $slice/sp_b_grant]

    # Ordering tracker: completions from this slice, through the crossbar, into the completion
    # registers
    loop $slice "R completion" $kind -through [get_pins $slice/sp_r_*] -to $completion_data_pins
    loop $slice "B completion" $kind -through [get_pins $slice/sp_b_*] -to $completion_data_pins
  }
}

# The tracker's own check and update, which no slice position changes
foreach kind {max min} {
  loop tracker "completion to count" $kind -from $completion_clock_pins -to $tracker_data_pins
  loop tracker "check and update" $kind -to $tracker_data_pins
}

# Summary (ps)
puts "\n==== loop slack (ps), slow corner, placed, slice timing view"
puts [format "%-9s %-26s %9s %9s  %s" position loop setup hold "setup endpoint"]
set table {}
foreach row $rows {
  lassign $row slice name kind slack endpoint
  dict set table [list $slice $name] $kind $slack
  if {$kind eq "max"} { dict set table [list $slice $name] endpoint $endpoint }
}
dict for {key values} $table {
  lassign $key slice name
  puts [format "%-9s %-26s %9.1f %9.1f  %s" $slice $name [dict get $values max] [dict get $values min] \
    [dict get $values endpoint]]
}
puts "\n==== design"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
