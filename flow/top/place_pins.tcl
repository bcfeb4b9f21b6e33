# Top pins: target ports lined up with their slice, initiator ports west of the middle band,
# the AXI4-Lite, fault and scan ports on the north edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Target ports
# Each tgtC_ pin goes on the east edge on the same layer as u_sliceC's tgt_ pin, on the
# nearest track of that layer, so that the wire between them runs straight.
set placed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^tgt(\d)_(.*)$} [$bterm getName] -> channel field]} continue
  set slice [$block findInst u_slice$channel]
  set iterm [$slice findITerm tgt_$field]
  if {$iterm eq "NULL"} {
    utl::error FLW 921 "u_slice$channel has no pin tgt_$field for [$bterm getName]"
  }
  set box ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set box $geometry
        break
      }
    }
    if {$box ne ""} break
  }
  if {[$slice getOrient] ne "R0"} {
    utl::error FLW 923 "u_slice$channel is not in R0, so its pins can't be lined up"
  }
  lassign [$slice getLocation] slice_x slice_y
  set y [expr {$slice_y + ([$box yMin] + [$box yMax]) / 2}]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $y) < abs($best - $y)} { set best $track }
  }
  set width [$layer getWidth]
  place_pin -pin_name [$bterm getName] -layer [$layer getName] \
    -location [list [expr {([$die xMax] - $width) / double($dbu)}] [expr {$best / double($dbu)}]] \
    -pin_size [list [expr {4.0 * $width / $dbu}] [expr {$width / double($dbu)}]] \
    -force_to_die_boundary
  incr placed
}
utl::info FLW 922 "$placed target port pins placed beside their slices"

# Initiator ports, clk and rst_n on the west edge, centred on the middle band
set slice3 [$block findInst u_slice3]
set slice4 [$block findInst u_slice4]
set band_y [expr {([[$slice3 getBBox] yMax] + [[$slice4 getBBox] yMin]) / 2.0 / $dbu}]
set initiator_pins {}
foreach bterm [$block getBTerms] {
  if {[string match ini* [$bterm getName]]} { lappend initiator_pins [$bterm getName] }
}
set half_span 90
set_io_pin_constraint -pin_names $initiator_pins \
  -region left:[expr {$band_y - $half_span}]-[expr {$band_y + $half_span}]
set_io_pin_constraint -pin_names {clk rst_n} -region left:[expr {$band_y - 2}]-[expr {$band_y + 2}]

# North edge: AXI4-Lite, faults, its clock and reset, scan and test
# They stay above the strip's rows. Over the slice column a pin's net could only run down the
# east column or over u_slice7 on M7: in top-place-18 the scan inputs placed there ran the east
# column's length and crossed u_slice4 and u_slice6 where no track is left (328 of the 466
# overflow of its placed global route).
set column_x [[$slice3 getBBox] xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { set column_x [expr {min($column_x, [[$inst getBBox] xMin])}] }
}
set north_end [expr {($column_x - round($::env(MIR_KEEPBACK_UM) * $dbu)) / double($dbu)}]
set north_pins {clk_cfg rst_cfg_n scan_en test_mode}
foreach bterm [$block getBTerms] {
  if {[regexp {^(cfg_|flt_|scan_in|scan_out)} [$bterm getName]]} { lappend north_pins [$bterm getName] }
}
set_io_pin_constraint -pin_names $north_pins -region top:[expr {[$die xMin] / double($dbu)}]-$north_end
