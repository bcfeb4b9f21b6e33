# Liberty and LEF views of the placed slice, one corner in this session

set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_corner [dict get {ss SS ff FF tt TT} $corner]

# The kit holds two dated files of SIMPLE_RVT_FF; the oldest of each library is the flow's.
set libs {}
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,SL,R}VT_${kit_corner}_nldm_*.lib*]] {
  if {[string match *FAKE* $lib]} continue
  set library [regsub {_nldm_.*} [file tail $lib] ""]
  if {![dict exists $libs $library]} { dict set libs $library $lib }
}
foreach lib [dict values $libs] {
  read_liberty $lib
}
# The slice's own macros (the table SRAMs)
if {[info exists ::env(SLICE_EXTRA_LIBS)]} {
  foreach lib $::env(SLICE_EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(SLICE_ODB)
# A routed slice has its tree, so the view carries its real insertion delay, which the top's
# tree builder balances against its own registers.
set routed [expr {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(SLICE_SDC)
if {$routed} {
  read_spef $::env(SLICE_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# The top adds the source latency itself.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mir_slice_$corner $::env(VIEW_DIR)/mir_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mir_slice_$corner.lef
