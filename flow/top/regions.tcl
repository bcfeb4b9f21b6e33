# Fences for the two steering copies, side by side in the middle band of the west strip, and for
# the request relays of the outer slice pairs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Middle band: between u_slice3 and u_slice4
set slice3 [$block findInst u_slice3]
set slice4 [$block findInst u_slice4]
set band_y [expr {([[$slice3 getBBox] yMax] + [[$slice4 getBBox] yMin]) / 2}]
set strip_xmin [$core xMin]
# The strip's rows end MIR_KEEPBACK_UM before the slices (flow/top/rows.tcl).
set strip_xmax [expr {[[$slice3 getBBox] xMin] - round($::env(MIR_KEEPBACK_UM) * $dbu)}]

# Each fence is sized for its copy at the fill below, so that the repair steps still find room.
set fill 0.45
set halves {}
foreach copy {u_steer_a u_steer_b} {
  set area 0
  set members {}
  foreach inst [$block getInsts] {
    if {[string match "$copy/*" [$inst getName]]} {
      lappend members $inst
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  if {![llength $members]} {
    utl::error FLW 911 "no cells of $copy in the netlist"
  }
  dict set halves $copy members $members
  dict set halves $copy area $area
}

# Copy A to the west, copy B to the east, each half the strip wide and as tall as the larger copy needs
set gap [expr {2 * $site_width * 10}]
set width [expr {(($strip_xmax - $strip_xmin - $gap) / 2 / $site_width) * $site_width}]
set need [expr {max([dict get $halves u_steer_a area], [dict get $halves u_steer_b area]) / $fill}]
set height [expr {int(ceil($need / $width / $row_height)) * $row_height}]
set ymin [expr {[$core yMin] + (($band_y - $height / 2 - [$core yMin]) / $row_height) * $row_height}]

set xmin $strip_xmin
foreach copy {u_steer_a u_steer_b} {
  set region [odb::dbRegion_create $block ${copy}_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $xmin $ymin [expr {$xmin + $width}] [expr {$ymin + $height}]
  set group [odb::dbGroup_create $region ${copy}_group]
  foreach inst [dict get $halves $copy members] {
    $group addInst $inst
  }
  utl::info FLW 912 [format "%s: %d cells, %.1f um2, fence (%.2f %.2f) to (%.2f %.2f)" $copy \
    [llength [dict get $halves $copy members]] [expr {[dict get $halves $copy area] / $dbu / $dbu}] \
    [expr {$xmin / double($dbu)}] [expr {$ymin / double($dbu)}] \
    [expr {($xmin + $width) / double($dbu)}] [expr {($ymin + $height) / double($dbu)}]]
  set xmin [expr {$xmin + $width + $gap}]
}

# Write routing of the four initiators, across the strip just south of the steering copies
# Each initiator's write routing takes its beats from the ingress buffer in the middle band and
# hands them to the W queues of every slice, both relays' among them, and a relay's registered pop
# comes back to it and on to the ingress buffer's W clock gates. Left to the placer, three of the
# four settled beside the south relay (y = 143 to 152 um in top-place-32), and the north relay's
# pop ran 460 um south to them and 170 um back north to the ingress buffer: after the tree it was
# the worst path (top-cts-20, -299.3 ps at placement parasitics).
set steer_ymin $ymin
set members {}
set area 0
foreach inst [$block getInsts] {
  if {[string match {g_wroute?[0-3]?.u_wroute/*} [string map {\\ ""} [$inst getName]]]} {
    lappend members $inst
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
if {![llength $members]} {
  utl::error FLW 916 "no cells of the write routing (g_wroute) in the netlist"
}
set width [expr {(($strip_xmax - $strip_xmin) / $site_width) * $site_width}]
set height [expr {int(ceil($area / $fill / $width / $row_height)) * $row_height}]
set region [odb::dbRegion_create $block g_wroute_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $strip_xmin [expr {$steer_ymin - $height}] [expr {$strip_xmin + $width}] $steer_ymin
set fence_group [odb::dbGroup_create $region g_wroute_group]
foreach inst $members {
  $fence_group addInst $inst
}
utl::info FLW 917 [format "g_wroute: %d cells, %.1f um2, fence (%.2f %.2f) to (%.2f %.2f)" [llength $members] \
  [expr {$area / $dbu / $dbu}] [expr {$strip_xmin / double($dbu)}] [expr {($steer_ymin - $height) / double($dbu)}] \
  [expr {($strip_xmin + $width) / double($dbu)}] [expr {$steer_ymin / double($dbu)}]]


# Request relays beside the channels between u_slice1 and u_slice2 and between u_slice5 and
# u_slice6
# Left to the placer, a relay would settle between the middle band and its slices, and its loop to
# the slices' grant pins would run as far as the loop that it replaces. Each group is fenced
# across the strip, centred on its channel, at the fill used above. Between the slices of its own
# pair (top-grt-7), the north relay sent its outputs back beside u_slice6 along its own inputs and
# global route overflowed there by 14,932; next to the inner slices every request bit passes each
# point of the strip once.
foreach {group lower upper} {u_relay_south u_slice1 u_slice2 u_relay_north u_slice5 u_slice6} {
  set members {}
  set area 0
  foreach inst [$block getInsts] {
    if {[string match "$group/*" [$inst getName]]} {
      lappend members $inst
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  if {![llength $members]} {
    utl::warn FLW 914 "no cells of $group in the netlist, no fence"
    continue
  }
  set channel_y [expr {([[[$block findInst $lower] getBBox] yMax] + [[[$block findInst $upper] getBBox] yMin]) / 2}]
  set width [expr {(($strip_xmax - $strip_xmin) / $site_width) * $site_width}]
  set height [expr {int(ceil($area / $fill / $width / $row_height)) * $row_height}]
  set ymin [expr {[$core yMin] + (($channel_y - $height / 2 - [$core yMin]) / $row_height) * $row_height}]
  set ymin [expr {max($ymin, [$core yMin])}]
  set ymax [expr {min($ymin + $height, [$core yMax])}]
  set ymin [expr {$ymax - $height}]
  set region [odb::dbRegion_create $block ${group}_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $strip_xmin $ymin [expr {$strip_xmin + $width}] $ymax
  set fence_group [odb::dbGroup_create $region ${group}_group]
  foreach inst $members {
    $fence_group addInst $inst
  }
  utl::info FLW 915 [format "%s: %d cells, %.1f um2, fence (%.2f %.2f) to (%.2f %.2f)" $group [llength $members] \
    [expr {$area / $dbu / $dbu}] [expr {$strip_xmin / double($dbu)}] [expr {$ymin / double($dbu)}] \
    [expr {($strip_xmin + $width) / double($dbu)}] [expr {$ymax / double($dbu)}]]
}
