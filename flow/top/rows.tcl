# Before the tap cells: rows only where the top's cells belong
# Every slice net has a leaf buffer of its own, and at the strip's edge those buffers filled the
# last microns before the slices' pin faces, where the nets have to fan out to the pins: the
# global route of top-place-14 overflowed by 44,052 there. Cells placed in the channels between
# the slices drew their nets over the slices, where only M7 is left, and made most of the rest.
# So the rows stop MIR_KEEPBACK_UM short of the slice column's west edge, the channels stay plain
# routing channels, and only the east column keeps its rows for the target ports' buffers.
# Cutting the rows here, before the tap cells, gives each cut end its end cap, and global and
# detailed placement see no site there, so no blockage and no fence change is needed later.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepback [expr {round($::env(MIR_KEEPBACK_UM) * $dbu)}]
set halo_x [expr {round([lindex $::env(MACRO_ROWS_HALO_X) 0] * $dbu)}]

set col_xmin {}
set col_xmax {}
set col_ymin {}
set col_ymax {}
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  incr slices
  set box [$inst getBBox]
  foreach {var op coord} {col_xmin min xMin col_xmax max xMax col_ymin min yMin col_ymax max yMax} {
    set value [$box $coord]
    if {[set $var] eq ""} { set $var $value } else { set $var [expr "${op}([set $var], $value)"] }
  }
}
if {$slices != 8} {
  utl::error FLW 921 "rows: $slices slices placed, 8 expected"
}
set cut_x1 [expr {$col_xmin - $keepback}]
set cut_x2 [expr {$col_xmax + $halo_x}]

set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $col_ymin || [$box yMin] >= $col_ymax} continue
  if {[$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2} continue
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] x0 y0
  set orient [$row getOrient]
  set direction [$row getDirection]
  set count [$row getSiteCount]
  set step [$row getSpacing]
  odb::dbRow_destroy $row
  # West part: the sites that end at or before cut_x1
  set west [expr {($cut_x1 - $x0) / $step}]
  if {$west > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient $direction [expr {min($west, $count)}] $step
  }
  # East part: the sites that start at or after cut_x2
  set first [expr {($cut_x2 - $x0 + $step - 1) / $step}]
  if {$first < $count} {
    odb::dbRow_create $block ${name}_east $site [expr {$x0 + $first * $step}] $y0 $orient $direction \
      [expr {$count - $first}] $step
  }
  incr cut
}
utl::info FLW 922 [format "rows: %d rows cut from x %.3f to %.3f um over the slice column (y %.3f to %.3f um)" \
  $cut [expr {$cut_x1 / double($dbu)}] [expr {$cut_x2 / double($dbu)}] \
  [expr {$col_ymin / double($dbu)}] [expr {$col_ymax / double($dbu)}]]
