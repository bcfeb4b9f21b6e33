# Hand-off views of one routed level at one corner: SPEF, Liberty and, at SS, the abstract LEF

set corner $::env(VIEW_CORNER)
set name $::env(VIEW_LEVEL)
set dir $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_corner [dict get {ss SS ff FF tt TT} $corner]

# Kit libraries of this corner
# The kit holds two dated files of some libraries; the oldest of each is the flow's.
set libs {}
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,SL,R}VT_${kit_corner}_nldm_*.lib*]] {
  if {[string match *FAKE* $lib]} continue
  set library [regsub {_nldm_.*} [file tail $lib] ""]
  if {![dict exists $libs $library]} { dict set libs $library $lib }
}
foreach lib [dict values $libs] {
  read_liberty $lib
}
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Parasitics of this corner
# ASAP7 has one set of extraction rules, so the three corners' SPEF differ only in their name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/${name}_$corner.spef
read_spef $dir/${name}_$corner.spef

set ::clock_tree_built 1

# Clock ports without a driving cell
# write_timing_model counts a clock port's driving cell into every arc, which makes hold at the
# level above read better than it is, so the SDC's driving cell skips the clock ports here.
rename set_driving_cell mir_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} { lappend ports $port }
  }
  if {[llength $ports]} { uplevel 1 [list mir_set_driving_cell {*}[lrange $args 0 end-1] $ports] }
}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell ""
rename mir_set_driving_cell set_driving_cell
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $dir/${name}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $dir/$name.lef
}
