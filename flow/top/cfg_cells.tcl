# Configuration registers at the centre of their loads
# The remap, in-order and age-limit registers are written from the north edge through the crossing
# from clk_cfg, which has a full period of clk, but read every cycle by the ingress, split and
# steering logic of the middle band. Global placement of top-place-24 left the in-order bits at
# y = 612 um, about 340 um from the ingress and split logic, and 420 of the 1,105 setup misses
# after the tree started there (top-cts-13). Each register of u_cfg/u_regs goes to the mean place
# of the cells that it drives; the quarantine bits stay with the fault outputs
# (flow/top/fault_cells.tcl, which runs after this).
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_cfg/u_regs/* $name] || [string match *quarantine_bits* $name]} continue
  if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] getType] eq "BLOCK"} {
        set box [$load getBBox]
      } else {
        set box [$load_inst getBBox]
      }
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
      incr count
    }
  }
  if {!$count} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr moved
}
utl::report "Configuration registers: $moved moved to the centre of their loads"
