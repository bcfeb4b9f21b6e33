# Table SRAMs: back to back in the north half, flush with the north core edge
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $unit)}]

proc sram_of {block table} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${table}\[./\]*" [$inst getName]]} { return $inst }
  }
  utl::error FLW 910 "No SRAM found under $table"
}
set read_sram [sram_of $block u_table_rd]
set write_sram [sram_of $block u_table_wr]

# The read table faces west, toward AR allocation and the R response builder. The write table
# is mirrored to face east, toward AW allocation and the B lookup.
set width [[$read_sram getMaster] getWidth]
set height [[$read_sram getMaster] getHeight]
set gap [expr {round($::env(MIR_SRAM_GAP_UM) * $unit)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set read_x [expr {($middle - $gap / 2 - $width) / $site_width * $site_width}]
set write_x [expr {$read_x + $width + $gap}]
set top_y [expr {[$core yMax] - $height}]

place_macro -macro_name [$read_sram getName] -orientation R0 \
  -location [list [expr {double($read_x) / $unit}] [expr {double($top_y) / $unit}]]
place_macro -macro_name [$write_sram getName] -orientation MY \
  -location [list [expr {double($write_x) / $unit}] [expr {double($top_y) / $unit}]]

# Keep-out: the rows within the halo are cut by tapcell, and this blockage keeps global
# placement, which does not see rows, out of the same ring.
lassign $::env(MACRO_ROWS_HALO_X) halo
lassign $::env(MACRO_ROWS_HALO_Y) halo_y
set keep_out [expr {round($halo * $unit)}]
set keep_out_y [expr {round($halo_y * $unit)}]
foreach sram [list $read_sram $write_sram] {
  set box [$sram getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out_y}] \
    [expr {[$box xMax] + $keep_out}] [$box yMax]
}

# Room for hold buffers at the pins. About five buffers for each SRAM input fit in a strip
# beside the rows' keep-out, which global placement leaves free and later repair may fill.
set room [expr {round($::env(MIR_HOLD_ROOM_UM) * $unit)}]
foreach {sram side} [list $read_sram west $write_sram east] {
  set box [$sram getBBox]
  if {$side eq "west"} {
    set x2 [expr {[$box xMin] - $keep_out}]
    set x1 [expr {$x2 - $room}]
  } else {
    set x1 [expr {[$box xMax] + $keep_out}]
    set x2 [expr {$x1 + $room}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}
