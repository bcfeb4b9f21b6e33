# Timing ECO on the routed slice
# Run by the flow's 'make run' in the variant eco, on the base variant's final database and its
# extracted parasitics. It writes 5_route and 6_1_fill of the variant, from which the flow's
# final report and GDS steps then make 6_final.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(MIR_ECO_BASE)
read_db $base/6_final.odb
# The flow's own stages set the dont-use list when they load the design; this script loads it
# itself. Without it, the first ECO run put 502 RVT delay cells (HB1xp67) into the slice, one of
# which drove a long wire at 179 ps of slew.
source $::env(MIR_ROOT)/flow/common/dont_use.tcl
set ::clock_tree_built 1
read_sdc $::env(MIR_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}
set block [ord::get_db_block]

proc eco_report {stage} {
  utl::report "Timing $stage the ECO"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
eco_report before

# Cells as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# SRAM clock pins
# Each table SRAM's two clock pins load 25 fF each, and the tree builder hung them on a leaf
# with a dozen flops, whose far pins then saw 91 ps of slew at TT (run slice-route-2). The SRAM
# pins move to a copy of their leaf buffer, driven from the same parent net.
set moved 0
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  set leaf_net ""
  set sram_pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk}} {
      if {[$iterm getNet] ne "NULL"} {
        set leaf_net [$iterm getNet]
        lappend sram_pins $iterm
      }
    }
  }
  if {$leaf_net eq "" || [llength [$leaf_net getITerms]] <= [llength $sram_pins] + 1} continue
  set driver [$leaf_net getFirstOutput]
  set leaf_buffer [$driver getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set name mir_eco_sram_clock_$moved
  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $net
  foreach iterm $sram_pins {
    $iterm disconnect
    $iterm connect $net
  }
  set pin_box [[lindex $sram_pins 0] getBBox]
  $copy setLocation [expr {[$pin_box xMin] - 2000}] [$pin_box yMin]
  $copy setPlacementStatus PLACED
  utl::report "[$inst getName]: clock pins moved from [$leaf_net getName] to $name (copy of [$leaf_buffer getName])"
  incr moved
}

# The nets that the ECO changes lose their extracted parasitics and are timed without wires
# until the final report extracts them again.

# Output port drivers
# A port buffer left far from its pin drives the wire and the 10 fF load alone:
# output1282 sat 38 um from tgt_araddr[4], whose slew read 151.8 ps at SS against 150 (run
# slice-route-2). Such drivers get a stronger buffer of the same flavour.
set far [expr {20 * [$block getDbUnitsPerMicron]}]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx(2|3)_ASAP7_75t_(L|SL)$} $master -> size flavour]} continue
  lassign [$inst getLocation] x y
  set box [$bterm getBBox]
  if {abs([$box xMin] - $x) + abs([$box yMin] - $y) < $far} continue
  replace_cell [$inst getName] BUFx4f_ASAP7_75t_$flavour
  utl::report "[$inst getName] ($master) for [$bterm getName]: BUFx4f_ASAP7_75t_$flavour"
}

# Slew and capacitance, then setup and hold, with the flow's margins
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(MIR_ECO_SETUP_MARGIN) -repair_tns 100 -verbose

repair_timing -hold -hold_margin $::env(MIR_ECO_HOLD_MARGIN) -verbose
eco_report after

# Legalize only what changed
# Cells that kept their master and place are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: every net on a new, resized or moved cell
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}

# Cells beside a new, resized or moved cell
# The router finds new access points for their pins, and stopped with DRT-1231 on a scan input
# beside a moved cell whose net kept its wires (run slice-eco-3a). Their nets are routed again
# too: every cell within a micron of a changed cell, found through 5 um bins.
set halo [$block getDbUnitsPerMicron]
set bin [expr {5 * $halo}]
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins $bx,$by $inst
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach other [dict get $bins $bx,$by] {
        if {[[$other getMaster] getType] ne "CORE"} continue
        set near [$other getBBox]
        if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]]} continue
          dict set changed [$net getName] $net
          incr neighbours
        }
      }
    }
  }
}
utl::report "$neighbours nets of cells beside changed cells"

foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::report "[dict size $changed] nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1
if {![design_is_routed]} {
  utl::error FLW 951 "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
