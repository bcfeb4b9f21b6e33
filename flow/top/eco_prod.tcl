# Production ECO of the top, in one round, run by the flow's 'make run' in the variant prod
#
# The round is the slice's second round (flow/common/eco_prod_timing.tcl: setup, slew and hold on
# the base revision's routed database with its extracted parasitics, the clock tree frozen), with
# six of its commands wrapped here (repair_timing in three ways) so that the slice's script stays as its
# production revision was built:
# - the first repair_timing is preceded by the round's repair_design, with the round's margins: in
#   top-prod-1 the first setup move (a threshold-voltage swap) crashed the session with signal 11 in
#   the global router's database callback (grt::GlobalRouter::addDirtyNet, from dbInst::swapMaster),
#   with no global route run or open. The same session with repair_design first ran its setup repair
#   (top-prod-probe-3), as the base revision's ECO (flow/top/eco.tcl) always did; single swaps by
#   odb after each of the session's earlier commands did not crash (top-prod-probe-1). The cause
#   inside the tool is not known. repair_design runs again later in the round, as the slice's script
#   has it.
# - setup repair runs with scan_en held at 0, as sign-off's functional mode holds it;
# - repair_design, and repair_timing -hold, may buffer in front of the port buffers of the base
#   revision and of this round (see mir_port_buffers_touchable below);
# - est::set_parasitics_src takes Steiner trees where the script asks for global routes: at the top,
#   setup repair on global routes legalizes each change at the legalizer's default reach, which
#   stopped on three buffers in the base revision's ECO (DPL-0036 in top-eco-6b);
# - repair_timing -hold first puts delay cells on the short branch of each endpoint that lacks hold
#   (flow/top/hold_branch.tcl), as the base revision's ECO does, so that a long path into the same
#   pin does not pay for them;
# - detailed_placement reaches as far as after the top's tree and in its base revision's ECO (500 um
#   across, 300 um up and down), since a new cell that lands in a relay fence without joining its
#   group took more than the legalizer's default reach to leave it (DPL-0036 in top-cts-7);
# - global_route does nothing: with an incremental global route open, the resizer's estimates of
#   changed nets went through it and setup repair stopped (DPL-0036 in top-eco-6b, GRT-0703 in
#   top-eco-6c), and every signal net is routed again after this session anyway;
# - detailed_route does not run in this session. It writes the placed database and its constraints
#   under the stem 5_4_eco_prod and ends the session; every signal net is then routed, globally and
#   in detail, in sessions of their own (flow/top/eco_grt.tcl, flow/top/eco_route.tcl).
source $::env(MIR_ROOT)/flow/top/hold_branch.tcl

# The base revision's ECO marks its port buffers dont_touch (flow/top/port_buffers.tcl), so that
# setup repair keeps them, and this round marks the buffers that it puts at slow output pins
# (mir_port_slew_*, flow/common/port_slew.tcl) the same way. repair_design and hold repair stop on a
# net whose load is one of them (RSZ-3006 on mir_eco_port_net_4486725 in top-prod-2, on
# mir_port_slew_net_200 in top-prod-5), so the mark is lifted around those two and set again after
# them; neither removes a buffer.
proc mir_port_buffers_touchable {touchable} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "mir_eco_port_*" [$inst getName]] || [string match "mir_port_slew_*" [$inst getName]]} {
      $inst setDoNotTouch [expr {!$touchable}]
    }
  }
}
rename repair_design mir_repair_design
proc repair_design {args} {
  mir_port_buffers_touchable 1
  uplevel 1 [list mir_repair_design {*}$args]
  mir_port_buffers_touchable 0
}

rename repair_timing mir_repair_timing
set ::mir_prod_design_repaired 0
proc repair_timing {args} {
  if {!$::mir_prod_design_repaired} {
    set ::mir_prod_design_repaired 1
    repair_design -slew_margin $::env(MIR_PROD_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  }
  if {[lsearch -exact $args -hold] >= 0} {
    # One library cell per loaded corner
    set delay_cells [get_lib_cells {*/HB4xp67_ASAP7_75t_L}]
    if {[llength $delay_cells] == 0} {
      utl::error FLW 957 "the kit's delay cell HB4xp67_ASAP7_75t_L was not found"
    }
    # HB4xp67: 29.6 ps at FF (the slice's routed database), 83.5 ps at SS (top-eco-probe-3)
    mir_port_buffers_touchable 1
    mir_fix_hold_branches $::env(MIR_PROD_HOLD_MARGIN) $::env(MIR_PROD_SETUP_MARGIN) \
      HB4xp67_ASAP7_75t_L 29.6 84
    uplevel 1 [list mir_repair_timing {*}$args]
    mir_port_buffers_touchable 0
    return
  }
  # Setup is repaired with scan_en held at 0, as sign-off holds it in functional mode; the flow's
  # constraints leave it free (MIR_FLOW_SCAN_FREE) for slew and hold repair. With it free, the base
  # revision's second ECO round spent its setup passes on u_slice7/scan_en (see flow/top/eco.tcl).
  set_case_analysis 0 [get_ports scan_en]
  uplevel 1 [list mir_repair_timing {*}$args]
  unset_case_analysis [get_ports scan_en]
}

rename est::set_parasitics_src est::mir_set_parasitics_src
proc est::set_parasitics_src {source} {
  if {$source eq "global_routing"} {
    utl::report "Production ECO: changed nets are estimated from Steiner trees, not global routes"
    set source placement
  }
  est::mir_set_parasitics_src $source
}

rename detailed_placement mir_detailed_placement
proc detailed_placement {args} {
  if {[lsearch -exact $args -max_displacement] < 0} {
    lappend args -max_displacement {500 300}
  }
  uplevel 1 [list mir_detailed_placement {*}$args]
}

rename global_route mir_global_route
proc global_route {args} {
  utl::report "Production ECO: global_route $args left to the route sessions"
}

proc detailed_route {args} {
  set stem 5_4_eco_prod
  # Nets whose pins, or whose cells' masters or places, the round changed, against the routed
  # database as the script recorded it (its dicts routed and connections): the route session gives
  # these nets a global route of their own and keeps the base revision's guides for all others
  # (flow/top/eco_grt.tcl, scripts/guide_merge.py).
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::connections $name] || [dict get $::connections $name] ne [net_terms $net]} {
      lappend changed $name
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $::routed $inst_name]
          || [dict get $::routed $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $name
        break
      }
    }
  }
  set handle [open $::env(RESULTS_DIR)/${stem}_changed.txt w]
  puts $handle [join $changed "\n"]
  close $handle
  utl::report "Production ECO: [llength $changed] nets with changed pins"
  orfs_write_db $::env(RESULTS_DIR)/${stem}_place.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/${stem}_place.sdc
  utl::report "Production ECO: placed database written as ${stem}_place.odb; the route follows in\
    sessions of their own"
  exit
}

source $::env(MIR_ROOT)/flow/common/eco_prod_timing.tcl
# eco_prod_timing.tcl calls detailed_route only when the round changed a net. With nothing changed
# it writes the final databases itself, and flow/top/eco_grt.tcl then stops on the missing placed
# database.
