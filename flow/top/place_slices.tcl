# Slice column against the east edge, u_slice0 at the south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mir_slice"} {
    regexp {u_slice(\d+)$} [$inst getName] -> channel
    lappend slices [list $channel $inst]
  }
}
if {[llength $slices] != 8} {
  utl::error FLW 901 "expected 8 mir_slice instances, found [llength $slices]"
}

# The pitch is the slice height plus the channel, rounded up to whole rows so that every
# channel keeps the same rows.
set master [[lindex $slices 0 1] getMaster]
set slice_width [$master getWidth]
set slice_height [$master getHeight]
set channel [expr {round($::env(MIR_CHANNEL_UM) * $dbu)}]
set pitch [expr {int(ceil(double($slice_height + $channel) / $row_height)) * $row_height}]
set column_height [expr {7 * $pitch + $slice_height}]
if {[$core yMin] + $column_height > [$core yMax]} {
  utl::error FLW 902 "slice column of [expr {$column_height / double($dbu)}] um does not fit the core"
}

# East of the column, a few rows hold the buffers of the target ports, which would otherwise go
# to the nearest channel, up to 80 um from their pins.
set east [expr {round($::env(MIR_EAST_UM) * $dbu)}]
set x [expr {[$core xMax] - $east - $slice_width}]
set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]

foreach entry [lsort -integer -index 0 $slices] {
  lassign $entry channel inst
  set y [expr {[$core yMin] + $channel * $pitch}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 903 [format "%s at (%.3f, %.3f), %.3f x %.3f um" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$slice_width / double($dbu)}] [expr {$slice_height / double($dbu)}]]
}
utl::info FLW 904 [format "channels %.3f um, west strip %.3f um" \
  [expr {($pitch - $slice_height) / double($dbu)}] [expr {($x - [$core xMin]) / double($dbu)}]]
