# Hold repair on the short branch, for the top's post-route ECO
#
# repair_timing -hold puts its delay cells at the endpoint's pin, so that a long path into the same
# pin pays for them too. In top-eco-probe-3 it put an HB4xp67 (83.5 ps at the slow corner, about 30
# at the fast one) at the D pins of the north relay's AW head registers, to mend the short path from
# the relay's tail registers, and the long path into the same pins from u_slice7's grant then
# missed setup by 34.6 ps. Here each endpoint short of hold gets its delay cells in front of the
# input pin on its shortest path that lies nearest to the endpoint and whose own setup slack pays
# for them at the slow corner, such as the head multiplexer's input from the tail register.
# Endpoints where no such pin lies before the endpoint's own pin are left to repair_timing -hold.
#
# Arguments: the hold margin (ps), the setup slack to keep (ps), the delay cell, and its delay at
# the fast and at the slow corner (ps). Returns the number of cells inserted.
proc mir_fix_hold_branches {hold_margin setup_keep cell fast_delay slow_delay} {
  # Path ends die with the next timing update, and asking a pin for its setup slack makes one, so
  # every short path is written down first: its slack and the pins between its startpoint and its
  # endpoint, from the endpoint back. The first point is the startpoint (a register's clock pin or
  # an input port) and the last the endpoint; neither takes a delay cell here.
  set short {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set names {}
    foreach point [get_property $path_end points] {
      lappend names [get_full_name [get_property $point pin]]
    }
    lappend short [list [get_property $path_end slack] [lreverse [lrange $names 1 end-1]]]
  }
  set plan {}
  set kept 0
  foreach entry $short {
    lassign $entry slack names
    set count [expr {int(ceil(($hold_margin - $slack) / double($fast_delay)))}]
    set cost [expr {$count * $slow_delay + $setup_keep}]
    set choice ""
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack eq "" || $setup_slack eq "INF"} continue
      if {$setup_slack >= $cost} {
        set choice $name
        break
      }
    }
    if {$choice eq ""} {
      incr kept
      continue
    }
    # A pin on the short paths of several endpoints takes the largest count among them.
    if {![dict exists $plan $choice] || [dict get $plan $choice] < $count} {
      dict set plan $choice $count
    }
  }
  set inserted 0
  dict for {name count} $plan {
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -buffer_name mir_eco_branch_$inserted -net_name mir_eco_branch_net_$inserted
      incr inserted
    }
  }
  utl::report "Hold on branches: [llength $short] endpoints short, [dict size $plan] pins,\
    $inserted delay cells; $kept endpoints left to repair_timing -hold"
  return $inserted
}
