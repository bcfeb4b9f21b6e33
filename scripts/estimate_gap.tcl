# Extracted slew against the repair's estimates on a routed database (GAP_RESULTS), in the flow's environment
set results $::env(GAP_RESULTS)
foreach file {6_final.odb 6_final.spef} {
  if {![file readable $results/$file]} {
    utl::error FLW 971 "estimate gap: no $results/$file"
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(MIR_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}

# Extracted slews at input pins
set extracted {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew ne ""} {
    dict set extracted [get_full_name $pin] $slew
  }
}
if {![dict size $extracted]} {
  utl::error FLW 972 "estimate gap: no input pin has a slew"
}

proc quantiles {ratios} {
  set ratios [lsort -real $ratios]
  set count [llength $ratios]
  set text "$count pins"
  foreach quantile {0.5 0.9 0.99 0.995} {
    append text [format ", q%s %.3f" $quantile [lindex $ratios [expr {int($count * $quantile)}]]]
  }
  append text [format ", max %.3f" [lindex $ratios end]]
}

# Ratios against each estimate
# Steiner trees are what repair_design uses in the second round, global routes what setup repair uses.
remove_fillers
global_route -start_incremental
foreach source {placement global_routing} {
  estimate_parasitics -$source
  set all {}
  set band {}
  set band_over 0
  dict for {name slew} $extracted {
    set estimate [get_property [get_pins $name] slew_max]
    if {$estimate <= 0} continue
    if {$slew > 50} { lappend all [expr {$slew / $estimate}] }
    if {$estimate >= 60 && $estimate <= 85} {
      lappend band [expr {$slew / $estimate}]
      if {$estimate <= 80 && $slew > 100} { incr band_over }
    }
  }
  if {![llength $all] || ![llength $band]} {
    utl::error FLW 973 "estimate gap: no pins to compare with the $source estimate"
  }
  utl::report "$source, extracted over 50 ps: [quantiles $all]"
  utl::report "$source, estimated 60 to 85 ps: [quantiles $band]; $band_over estimated at 80 ps or less read over 100 ps"
}
