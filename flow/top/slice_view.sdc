# mir_slice clock for its timing view (ps). No driving cell: write_timing_model would count the
# clock port's driver into every arc, and the top adds its own.
create_clock -name clk -period 1176 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
