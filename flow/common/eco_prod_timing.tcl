# Production ECO, second round: setup, slew and hold on the first round's routed result
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(MIR_PROD_BASE)
read_db $base/6_final.odb
source $::env(MIR_ROOT)/flow/common/dont_use.tcl
set ::clock_tree_built 1
read_sdc $::env(MIR_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}
set block [ord::get_db_block]

proc eco_report {stage} {
  utl::report "Timing $stage the round"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
eco_report before

# Cells and connections as routed
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  lsort $terms
}
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_terms $net]
  }
}

# Frozen: clock tree
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
    incr clock_nets
  }
}
utl::report "dont_touch on $clock_nets clock nets"

remove_fillers
global_route -start_incremental

# Nets that repair changes are timed on their incremental global routes and all others keep the
# extracted parasitics. With no source set, the first round timed its new nets without wires
# (EST-0027), and sign-off then found 8 pins over the slew limit.
est::set_parasitics_src global_routing

# Output ports over the slew target get a buffer at their pin (see port_slew.tcl): repair_design
# leaves port slews as it finds them. MIR_PROD_PORT_SLEW is the target, in the SDC's unit.
source $::env(MIR_ROOT)/flow/common/port_slew.tcl
mir_port_slew $::env(MIR_PROD_PORT_SLEW) $::env(MIR_PROD_PORT_BUFFER)

# Setup: sizing and Vt swaps first, then buffering for what is left
repair_timing -setup -setup_margin $::env(MIR_PROD_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -setup -setup_margin $::env(MIR_PROD_SETUP_MARGIN) -repair_tns 100 -verbose

# Slew and capacitance
# Rebuffering builds each net from its global route and stops on a net whose guides miss a pin
# (RSZ-0074 on net5338 of the slice), so changed nets are estimated from Steiner trees here.
est::set_parasitics_src placement
repair_design -slew_margin $::env(MIR_PROD_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# Hold at FF
repair_timing -hold -hold_margin $::env(MIR_PROD_HOLD_MARGIN) -verbose
eco_report after

# SLVT share of the logic cells
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr logic
  if {[string match *_SL [$master getName]]} { incr slvt }
}
utl::report [format "SLVT: %d of %d logic cells, %.1f%%" $slvt $logic [expr {100.0 * $slvt / max($logic, 1)}]]

# New cells in fences
# The legalizer moves a cell out of a fence whose group it does not belong to, so a new cell that
# repair put inside a fence joins that fence's group.
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  foreach box [$region getBoundaries] {
    lappend fences $group $box
  }
}
if {![llength $fences]} {
  utl::report "no fence groups in [$block getName], new cells stay outside groups"
} else {
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $routed [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach {group box} $fences {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  utl::report "$joined new cells joined the group of the fence they sit in"
}

# Footprint of a master: outline and pin shapes
set footprints {}
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {![dict exists $footprints $name]} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          lappend shape [$mterm getName] [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    dict set footprints $name $shape
  }
  dict get $footprints $name
}

# Is the cell where it was routed, with the same pins?
set db [ord::get_db]
proc kept {inst} {
  global routed db
  set name [$inst getName]
  if {![dict exists $routed $name]} { return 0 }
  lassign [dict get $routed $name] master location
  if {$location ne [$inst getLocation]} { return 0 }
  if {$master eq [[$inst getMaster] getName]} { return 1 }
  expr {[footprint [$db findMaster $master]] eq [footprint [$inst getMaster]]}
}

# Legalize only new and resized cells
# A Vt swap keeps the footprint, so such cells stay LOCKED with the unchanged ones.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [kept $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: every net on a new, moved or resized cell and every net whose pins changed
# Pin swaps, cloning and removed buffers change a net's pins without touching its driver.
set changed {}
foreach inst [$block getInsts] {
  if {[kept $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_terms $net]} {
    dict set changed $name $net
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::report "[dict size $changed] nets to route again"
global_route -end_incremental

if {[dict size $changed]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1
}
if {![design_is_routed]} {
  utl::error FLW 970 "the second round of the production ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
# global_connect skips cells marked dont_touch (ODB-0383), which left the supply pins of the port
# slew buffers on no net (slice-prod-6: grid failed on 98 pins). Their marks are lifted for it.
foreach inst [$block getInsts] {
  if {[string match mir_port_slew_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
