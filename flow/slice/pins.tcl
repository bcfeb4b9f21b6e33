# Slice pins: spine, configuration, clock, reset and scan on the west edge, the target port on
# the east edge. Every copy stands at a stack pitch that is a multiple of the M4 and M6 pitches,
# so the pins of all eight copies fall on the same top-level tracks.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Bits of a port, in index order
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set full [$bterm getName]
    if {$full eq $name} { return [list $full] }
    if {[string match "${name}\\\[*\\\]" $full]} {
      lappend bits [list [string range $full [string length $name]+1 end-1] $full]
    }
  }
  if {![llength $bits]} { utl::error FLW 920 "No port $name" }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Bits of initiator i, which sit at [i*W +: W] of a spine request field
proc initiator_bits {block name initiator} {
  set bits [port_bits $block $name]
  set width [expr {[llength $bits] / 4}]
  return [lrange $bits [expr {$initiator * $width}] [expr {($initiator + 1) * $width - 1}]]
}

# A request channel: initiators 0 and 1, the handshakes of all four, then initiators 2 and 3,
# so that valids and grants meet at the arbiter.
proc request_group {block channel fields handshake} {
  set pins {}
  foreach initiators {{0 1} {0 1 2 3} {2 3}} fields_now [list $fields $handshake $fields] {
    foreach initiator $initiators {
      foreach field $fields_now {
        lappend pins {*}[initiator_bits $block sp_${channel}_$field $initiator]
      }
    }
  }
  return $pins
}

proc plain_group {block names} {
  set pins {}
  foreach name $names { lappend pins {*}[port_bits $block $name] }
  return $pins
}

set request_fields {id addr len size burst cache prot region final}
set west [list \
  [plain_group $block {sp_r_valid sp_r_grant sp_r_ini sp_r_id sp_r_resp sp_r_last sp_r_final sp_r_data}] \
  [request_group $block ar $request_fields {valid grant}] \
  [plain_group $block {cb_age_tick cb_age_limit cb_release cb_port_reset cb_inject_valid cb_inject_table cb_inject_double
                       cb_quarantine cb_releasable cb_ecc_corrected cb_ecc_fatal cb_late_drop}] \
  [plain_group $block {clk rst_n scan_en test_mode scan_in scan_out}] \
  [request_group $block aw $request_fields {valid grant}] \
  [plain_group $block {sp_b_valid sp_b_grant sp_b_ini sp_b_id sp_b_resp sp_b_final}] \
  [request_group $block w {data strb last} {valid ready}]]

set east [list \
  [plain_group $block {tgt_bvalid tgt_bready tgt_bid tgt_bresp}] \
  [plain_group $block {tgt_rvalid tgt_rready tgt_rid tgt_rresp tgt_rlast tgt_rdata}] \
  [plain_group $block {tgt_awvalid tgt_awready tgt_awid tgt_awaddr tgt_awlen tgt_awsize tgt_awburst tgt_awlock
                       tgt_awcache tgt_awprot}] \
  [plain_group $block {tgt_arvalid tgt_arready tgt_arid tgt_araddr tgt_arlen tgt_arsize tgt_arburst tgt_arlock
                       tgt_arcache tgt_arprot}] \
  [plain_group $block {tgt_wvalid tgt_wready tgt_wlast tgt_wstrb tgt_wdata}]]

# Every port is placed here, exactly once
set placed [concat {*}$west {*}$east]
set signals [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[lsort $placed] ne [lsort -unique $signals]} {
  utl::error FLW 921 "Pin lists hold [llength $placed] pins for [llength $signals] signal ports"
}

# Pin slots on every second track of M4 and M6, north to south. M6 slots keep clear of the
# supply straps, which reach the die edge as the slice's supply pins.
proc layer_slots {block tech layer_name low high straps} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set slots {}
  set count 0
  foreach y [$grid getGridY] {
    if {$y < $low || $y > $high} continue
    if {[incr count] % 2} continue
    set free 1
    foreach strap $straps {
      lassign $strap bottom top
      if {$y + $clearance > $bottom && $y - $clearance < $top} { set free 0; break }
    }
    if {$free} { lappend slots [list $y $layer_name] }
  }
  return $slots
}

set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      lappend straps [list [$box yMin] [$box yMax]]
    }
  }
}
set margin [expr {round(0.5 * $unit)}]
set low [expr {[$die yMin] + $margin}]
set high [expr {[$die yMax] - $margin}]
set slots [concat [layer_slots $block $tech M4 $low $high {}] [layer_slots $block $tech M6 $low $high $straps]]
set slots [lsort -integer -decreasing -index 0 $slots]

# Groups follow each other from north to south, with the spare slots shared out between them.
proc place_edge {groups slots x unit} {
  set pins [llength [concat {*}$groups]]
  if {$pins > [llength $slots]} { utl::error FLW 922 "$pins pins for [llength $slots] slots" }
  set gap [expr {([llength $slots] - $pins) / ([llength $groups] + 1)}]
  set slot $gap
  foreach group $groups {
    foreach pin $group {
      lassign [lindex $slots $slot] y layer
      set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
      place_pin -pin_name $pin -layer $layer -location [list $x [expr {double($y) / $unit}]] \
        -pin_size [list 0.2 $width] -force_to_die_boundary
      incr slot
    }
    incr slot $gap
  }
}

place_edge $west $slots [expr {[$die xMin] / double($unit)}] $unit
place_edge $east $slots [expr {[$die xMax] / double($unit)}] $unit
