# Post-route timing ECO of the top, run by the flow's 'make run' in the variant eco
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MIR_ECO_BASE)/6_final.odb
source $::env(MIR_ROOT)/flow/common/dont_use.tcl
set ::clock_tree_built 1
read_sdc $::env(MIR_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# A later round
# The ECO may run again on its own routed database (flow/top_eco.mk, eco2-top). Such a base holds
# the port buffers of flow/top/port_buffers.tcl, marked dont_touch, and the delay cells in front of
# the reset inputs. repair_design and hold repair stop on a net whose load is a dont_touch cell
# (RSZ-3006 in the production ECO's top-prod-2), so the mark is lifted around those two and set
# again after them; neither removes a buffer. On a base without them (the routed top) nothing here
# changes the round.
set mir_base_port_buffers {}
foreach inst [$block getInsts] {
  if {[string match "mir_eco_port_*" [$inst getName]]} { lappend mir_base_port_buffers $inst }
}
utl::report "Port buffers in the base database: [llength $mir_base_port_buffers]"
proc mir_base_port_buffers_touchable {touchable} {
  foreach inst $::mir_base_port_buffers { $inst setDoNotTouch [expr {!$touchable}] }
}

# Extraction
# The kit has one set of extraction rules, so one extraction serves every corner. Each corner
# reads it with its own read_spef, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
}

# Hold out of the slices
# A slice's timing view has one delay for each arc, the late one. At FF the view gives u_slice5's
# clock-to-output into sp_r_data[8] as 183.1 ps where flat timing of the hierarchy reads 151.2 ps
# (top-eco-12-signoff against hier-eco12), so hold from a slice's outputs reads better here than
# flat: after the second round flat hold missed by 46.8 ps on that path, where this session had
# repaired it to +15 ps and sign-off read -15.5 ps. The slices' early delays are derated to 0.8
# (151.2 / 183.1 is 0.83) for this session, so that hold repair sees the flat figure or worse.
# The output ports are left out of hold in this session: with the derate, hold repair put delay
# cells on the slices' paths to the target ports, which the east column has no room for, and the
# legalizer moved six of them by 214 to 304 um (top-eco-13b, stopped before its route). Their hold
# is repaired without the derate in the pass after legalization, as the earlier rounds repaired it,
# and reported at the end of the session.
set mir_slices [get_cells -filter "ref_name == mir_slice" *]
if {[llength $mir_slices] != 8} {
  utl::error FLW 974 "[llength $mir_slices] slices found, 8 expected"
}
set_timing_derate -early -cell_delay 0.8 $mir_slices
set_false_path -hold -to [all_outputs]

proc eco_report {stage} {
  utl::report "Timing $stage the ECO"
  foreach corner $::env(CORNERS) {
    utl::report [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  utl::report "Slew misses [sta::max_slew_violation_count], capacitance misses\
    [sta::max_capacitance_violation_count]"
  report_check_types -max_slew -max_capacitance
}
eco_report before

# Cells as routed, fill aside
set routed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Each net's pins as routed, so that the nets whose pins the ECO changes can be listed for the
# route session (see 'Nets to route again' below)
set pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set pins [$net getName] [lsort $names]
}

# Fill aside
# No global route runs in this session: every signal net is routed again, globally and in detail,
# in a session of its own after it (flow/top/eco_route.tcl). With an incremental global route
# started here, the resizer's estimates of changed nets went through it, and setup repair stopped,
# on global-route parasitics with DPL-0036 in its legalization of three buffers (top-eco-6b), on
# Steiner parasitics with GRT-0703 (top-eco-6c).
remove_fillers

# Slew, capacitance and fanout
# repair_design passes over nets that the constraints hold constant, which left test_mode
# unbuffered into all eight slices. Case values on inputs are lifted for this repair alone and
# set again before timing repair.
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend held [get_full_name $port] $value
    unset_case_analysis $port
  }
}
utl::report "Case values lifted for repair_design: $held"
# Nets that repair changes have no extracted parasitics. Without a source the resizer timed them
# without wires (EST-0027 in top-eco-6a); here they are estimated from Steiner trees, and all other
# nets keep the extraction. Global routes serve neither repair at the top: rebuffering from them
# stops on a net whose guides miss a pin (RSZ-0074 in the slice's production ECO), and setup repair
# on them legalizes each change at the legalizer's default reach, which stopped on three buffers
# in top-eco-6b (DPL-0036).
est::set_parasitics_src placement
mir_base_port_buffers_touchable 1
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
mir_base_port_buffers_touchable 0
foreach {name value} $held {
  set_case_analysis $value [get_ports $name]
}

# Ports that meet logic get a buffer of their own (see port_buffers.tcl)
source $::env(MIR_ROOT)/flow/top/port_buffers.tcl
mir_buffer_ports BUFx4f_ASAP7_75t_L {rst_n rst_cfg_n}

# Clock pins over the aim at the worst loaded corner, which is the slow one (see clock_slew.tcl).
# Sign-off holds clock pins to 60 ps at TT, and top-route-8's pins read 1.05 to 1.13 times their TT
# slew at SS, so a pin over 60 ps at TT is over 63 ps at SS. An aim of 55 ps (top-eco-probe-1) put
# buffers on 28 leaves with 181 pins, most of them leaves of u_slice5's gated tap that pass at TT,
# and setup after repair fell from 0.0 to -34.6 ps by the resizer's estimate.
source $::env(MIR_ROOT)/flow/top/clock_slew.tcl
set clock_buffers [mir_fix_clock_slew 62 BUFx12f_ASAP7_75t_L]
utl::report "Clock slew: $clock_buffers buffers"
# Clock buffer inputs over a limit (see clock_slew.tcl), in a round that names one
# (MIR_ECO_CLOCK_INPUT_SLEW, ps at the worst loaded corner). Sign-off holds them to 150 ps at SS;
# the limit leaves room for the route.
if {[info exists ::env(MIR_ECO_CLOCK_INPUT_SLEW)] && $::env(MIR_ECO_CLOCK_INPUT_SLEW) ne ""} {
  set input_buffers [mir_fix_clock_input_slew $::env(MIR_ECO_CLOCK_INPUT_SLEW) BUFx12f_ASAP7_75t_L]
  utl::report "Clock buffer inputs: $input_buffers buffers"
}

# Setup, then hold at every loaded corner
# Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, as after the tree (top-cts-18: 6,868
# cells, 4.0% of cell area, against 13,443 BUFx2 at 5.5%); they stay barred for every other repair.
# Setup is repaired in the functional mode that sign-off judges. The flow's constraints leave
# scan_en free (MIR_FLOW_SCAN_FREE), so that repair_design and hold repair see the shift paths, and
# setup repair then timed the shift enable against the functional clock: in the second round
# (top-eco-12) it ended at -49.8 ps on u_slice7/scan_en after 1,692 passes, with -8.0 and -9.8 ps
# left on the response relays' paths that sign-off then read at -66.5 ps. Sign-off holds scan_en at
# 0 in functional mode and times shift at the tester's period, so setup repair and the late
# captures run with it held at 0, and hold repair with it free again.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(MIR_ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
# Registers still short of setup capture later by a clock buffer where their outputs allow it (see
# clock_slew.tcl), and setup repair runs once more on what is left.
set late_buffers [mir_delay_late_captures 25 $::env(MIR_ECO_SETUP_MARGIN) BUFx12f_ASAP7_75t_L]
if {$late_buffers > 0} {
  repair_timing -setup -setup_margin $::env(MIR_ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
}
unset_case_analysis [get_ports scan_en]
set mir_delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if {[llength $mir_delay_cells] < 4} {
  utl::error FLW 953 "the kit's LVT delay cells HB1xp67 to HB4xp67 were not found"
}
unset_dont_use $mir_delay_cells
# Endpoints whose shortest path has a branch with setup slack to spare get their delay cells there
# first (see hold_branch.tcl). HB4xp67's delays are 29.6 ps at FF (the slice's routed database) and
# 83.5 ps at SS (top-eco-probe-3); the slow figure is rounded up.
source $::env(MIR_ROOT)/flow/top/hold_branch.tcl
mir_base_port_buffers_touchable 1
mir_fix_hold_branches $::env(MIR_ECO_HOLD_MARGIN) $::env(MIR_ECO_SETUP_MARGIN) HB4xp67_ASAP7_75t_L 29.6 84
repair_timing -hold -hold_margin $::env(MIR_ECO_HOLD_MARGIN) -verbose
mir_base_port_buffers_touchable 0

# Hold leftovers
# repair_timing -hold can stop with a few endpoints still short (RSZ-0064). Each of them gets a
# hold buffer right at its pin, as long as its setup slack can pay for one.
# The leftovers get the largest delay cell.
set hold_buffer HB4xp67_ASAP7_75t_L
for {set round 0} {$round < 3} {incr round} {
  # Path ends die with the next timing update, so their pins are named first.
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {![sta::Pin_is_top_level_port $pin]} { lappend short [get_full_name $pin] }
  }
  if {[llength $short] == 0} break
  set inserted 0
  foreach name $short {
    if {[get_property [get_pins $name] slack_max] < 100} continue
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $name] \
      -buffer_name mir_eco_hold_${round}_$inserted -net_name mir_eco_hold_net_${round}_$inserted
    incr inserted
  }
  utl::report "Hold round $round: [llength $short] endpoints short, $inserted buffers"
  if {$inserted == 0} break
}

# Reset inputs in scan shift
# The tester's budget in shift mode gives rst_n and rst_cfg_n a minimum input delay of 0 at the
# registers' mean clock arrival, and their synchronizers' flops are clocked later than that mean,
# so removal missed at every corner in top-route-8's sign-off (rst_n into u_rst_core by 64 ps at FF
# and 103 ps at SS, rst_cfg_n into u_rst_cfg_core and u_rst_cfg by up to 57 ps at FF). The pins
# wire straight into the flops' reset pins. Functional mode times no hold from either input (the
# release is synchronized), so the repair above cannot see these checks. Each input gets four
# HB4xp67 in front of its loads: about 118 ps at FF (29.6 ps each, measured on the slice's routed
# database), against the 74 ps that the worst miss and a 10 ps margin need; the functional bound on
# the reset inputs (1,176 ps and 2,352 ps from the pin) and shift mode's 10 ns leave room for them.
set reset_delay_cells 4
foreach port {rst_n rst_cfg_n} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 954 "reset input $port is missing or unconnected"
  }
  set loads [get_pins -quiet -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"]
  if {[llength $loads] == 0} {
    utl::error FLW 955 "reset input $port drives no cell"
  }
  # A base from an earlier round has the chain already: the input then drives only its first cell.
  # insert_buffer names a cell inside the module of its loads, so the chain of rst_cfg_n stands as
  # u_rst_cfg/mir_eco_rst_cfg_n_delay_*: matched without that prefix, the second round (top-eco-12)
  # missed it and put a second chain of four in front of the first.
  set chained 0
  foreach inst [$block getInsts] {
    if {[string match "*mir_eco_${port}_delay_*" [$inst getName]]} { set chained 1; break }
  }
  if {$chained} {
    if {[llength $loads] != 1} {
      utl::error FLW 962 "reset input $port drives [llength $loads] pins, where its delay chain stands from an earlier round"
    }
    utl::report "Reset input $port: its delay cells stand from an earlier round"
    continue
  }
  for {set i 0} {$i < $reset_delay_cells} {incr i} {
    insert_buffer -buffer_cell $hold_buffer -load_pins $loads \
      -buffer_name mir_eco_${port}_delay_$i -net_name mir_eco_${port}_delay_net_$i
  }
  utl::report "Reset input $port: $reset_delay_cells delay cells in front of [llength $loads] pins"
}
set_dont_use $mir_delay_cells
eco_report after
# The worst setup paths after repair at the slow corner, so that a miss can be traced to its cause
set slow_corner [lindex $::env(CORNERS) 0]
report_checks -path_delay max -corner $slow_corner -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner $slow_corner -fields {slew cap fanout} -digits 1

# Legalize only what changed
# Cells that kept their master and place are locked, so that only new and resized cells move.
# Where the repair put each new and resized cell, for the moves reported below
set mir_repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} continue
  if {![dict exists $routed $name] || [lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
    dict set mir_repaired $name [$inst getLocation]
  }
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New cells inside a fence belong to no group and must leave it, which takes more than the
# legalizer's default reach from the middle of a relay fence (DPL-0036 in top-cts-7), so the reach
# is the one after the tree.
source $::env(MIR_ROOT)/flow/top/east_column.tcl
mir_east_absorb
detailed_placement -max_displacement {500 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Repair on the legalized places
# The repair above times each new cell where it puts it, and the legalizer then moves cells that
# land on a slice or in a fence to the nearest free row: in the second round (top-eco-12) it moved
# one cell by 74.8 um, and the buffer wire88626, which drives the reset into four gates of the east
# column from 111 um west of them across the slice column, read 262.4 ps of slew in sign-off, the
# worst of its 38 slew pins. The moves are reported, slew, setup and hold are repaired once more
# on the legalized places (the moved cells' nets are estimated again), and only this pass's new and
# resized cells move in a second legalization.
set moves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $mir_repaired $name]} continue
  lassign [dict get $mir_repaired $name] x y
  lassign [$inst getLocation] lx ly
  set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > 10} { lappend moves [list $name $distance] }
}
set moves [lsort -real -decreasing -index 1 $moves]
utl::report "Legalization: [llength $moves] new or resized cells moved by more than 10 um"
foreach move [lrange $moves 0 9] {
  utl::report [format "  %s moved by %.1f um" {*}$move]
}
set legal {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set legal [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach {name value} $held {
  unset_case_analysis [get_ports $name]
}
# This round's own port buffers are dont_touch too by now.
set mir_base_port_buffers {}
foreach inst [$block getInsts] {
  if {[string match "mir_eco_port_*" [$inst getName]]} { lappend mir_base_port_buffers $inst }
}
# As in the first pass, the port buffers are free for slew and hold repair only.
mir_base_port_buffers_touchable 1
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
mir_base_port_buffers_touchable 0
foreach {name value} $held {
  set_case_analysis $value [get_ports $name]
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(MIR_ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
unset_case_analysis [get_ports scan_en]
unset_dont_use $mir_delay_cells
mir_base_port_buffers_touchable 1
repair_timing -hold -hold_margin $::env(MIR_ECO_HOLD_MARGIN) -verbose
# The output ports' hold, without the derate, as the earlier rounds repaired it
unset_path_exceptions -hold -to [all_outputs]
set_timing_derate -early -cell_delay 1.0 $mir_slices
repair_timing -hold -hold_margin $::env(MIR_ECO_HOLD_MARGIN) -verbose
mir_base_port_buffers_touchable 0
set_dont_use $mir_delay_cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $legal $name] && [dict get $legal $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
mir_east_absorb
detailed_placement -max_displacement {500 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# The report with the derate and without the output ports' hold, as hold was repaired
set_timing_derate -early -cell_delay 0.8 $mir_slices
set_false_path -hold -to [all_outputs]
eco_report "after legalization and"
report_checks -path_delay max -corner $slow_corner -group_path_count 10 -endpoint_path_count 1 -format end
# Hold at the output ports, without the derate
unset_path_exceptions -hold -to [all_outputs]
set_timing_derate -early -cell_delay 1.0 $mir_slices
foreach corner $::env(CORNERS) {
  set ends [find_timing_paths -path_delay min -corner $corner -to [all_outputs] -group_path_count 1 -endpoint_path_count 1]
  set worst [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
  utl::report "Hold at the output ports, $corner: worst $worst ps"
}

# Cell counts against the routed database
set added 0
set resized 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location eq [$inst getLocation]} {
      continue
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
set removed 0
foreach name [dict keys $routed] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
utl::report "ECO cells: $added added, $resized resized, $removed removed"

# Nets whose pins changed: new nets, nets whose pins differ from the routed database's (buffers
# inserted or removed, pins swapped), and nets on a cell that was added, resized or moved. The route
# session gives these nets guides of their own global route and keeps the routed revision's guides
# for every other net (see scripts/guide_merge.py).
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $changed $name]} continue
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort $names]} {
    dict set changed $name $net
  }
}
set handle [open $::env(RESULTS_DIR)/5_4_eco_changed.txt w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle
utl::report "ECO nets with changed pins: [dict size $changed]"

# Nets to route again
# Every signal net's wire goes, and the route session routes the whole top, on the routed revision's
# guides for the nets listed above as unchanged. The ECO's changes reach
# about 9,000 nets, and routed incrementally beside the wires that stay, the router's first pass
# grew from 5.9 to 49 GB before a tenth of it was done (top-eco-4 at 6 threads, top-eco-5 at 4),
# with most of its 626 'marker bloat' warnings on the rebuilt scan_en leaf nets; the full route of
# the same top has a known profile (top-route-8: 46.0 GB at 6 threads, 81 minutes).
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::report "Wires of $destroyed signal nets removed"

# The route session starts from the placed database and its constraints.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_place.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_place.sdc
