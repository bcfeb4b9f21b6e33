# After the clock tree
# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(MIR_SDC)
estimate_parasitics -placement

# clk_cfg against clk
# The clk_cfg tree has far fewer sinks than clk's, so it comes out early, and every crossing
# between the two then carries the difference as skew. Buffers at its root take it up to the
# clk tree's mean latency at the slow corner, within one buffer's delay.
proc mir_latency_gap {} {
  return [expr {[mean_clock_arrival clk WC] - [mean_clock_arrival clk_cfg WC]}]
}

set gap [mir_latency_gap]
utl::report [format "Clock latency: clk %.1f ps, clk_cfg %.1f ps at WC" [mean_clock_arrival clk WC] \
  [mean_clock_arrival clk_cfg WC]]
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set port_box [[$block findBTerm clk_cfg] getBBox]
set location [list [expr {[$port_box xMin] / $unit}] [expr {[$port_box yMin] / $unit - 4.0}]]
set inserted 0
while {$gap > 10.0 && $inserted < 24} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets clk_cfg] -location $location \
    -buffer_name mir_cfg_delay_$inserted -net_name mir_cfg_delay_net_$inserted
  incr inserted
  estimate_parasitics -placement
  set gap [mir_latency_gap]
}
utl::report [format "Clock latency: %d buffers on clk_cfg, clk - clk_cfg now %.1f ps" $inserted $gap]

repair_timing_helper
detailed_placement
check_placement -verbose
