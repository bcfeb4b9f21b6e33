# Liberty and LEF views of the placed slice, one corner in this session

set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_corner [dict get {ss SS ff FF tt TT} $corner]

foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,SL,R}VT_${kit_corner}_nldm_*.lib*] {
  if {[string match *FAKE* $lib]} continue
  read_liberty $lib
}
# The slice's own macros (the table SRAMs)
if {[info exists ::env(SLICE_EXTRA_LIBS)]} {
  foreach lib $::env(SLICE_EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(SLICE_ODB)
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# The top adds the source latency itself.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mir_slice_$corner $::env(VIEW_DIR)/mir_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mir_slice_$corner.lef
