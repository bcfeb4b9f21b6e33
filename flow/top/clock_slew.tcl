# Clock pin slew repair of the top's post-route ECO
#
# Leaf clock nets whose driver lies far from its loads, or whose wire winds, gave clock pins up to
# 115 ps at TT against sign-off's 60 (top-route-8: 26 pins, at SS 1.05 to 1.13 times their TT
# figure). Every clock pin over the aim at the worst loaded corner gets, with the other such pins
# on its net, a buffer at their centre. The buffer adds about 20 ps to their clock, which the
# setup and hold repair after it then see. Returns the number of buffers.
proc mir_fix_clock_slew {aim buffer_cell} {
  set block [ord::get_db_block]
  set groups {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $aim} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend groups [$net getName] $pin
  }
  set count 0
  dict for {net_name pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $pins] / double($dbu)}] [expr {$y / [llength $pins] / double($dbu)}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
      -buffer_name mir_eco_clock_$count -net_name mir_eco_clock_net_$count
    utl::report "Clock slew: [llength $pins] pins of $net_name over $aim ps, buffer at $location"
    incr count
  }
  return $count
}
