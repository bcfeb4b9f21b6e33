# Balance after the tree: delay buffers at the root of each early group of clk, then clk_cfg
# matched to clk at the registers that cross between the two
#
# A group is the registers below one tap of the trunk (flow/top/clock_trunk.tcl), or one slice,
# whose registers see the clock at its pin's arrival plus its own insertion delay. The slice's
# view gives that delay as min and max_clock_tree_path, and the middle of the two is taken.
# Every group is brought up to the latest group's mean arrival at the slow corner, within about
# one buffer's delay.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell BUFx4_ASAP7_75t_L
set tolerance 8.0

# Slice insertion delay from its slow view
proc mir_slice_insertion {} {
  set lib_file [lindex $::env(MIR_MACRO_LIBS) 0]
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 950 "clock balance: no $kind on the clock pin in $lib_file"
    }
    lappend values $value
  }
  lassign $values ::mir_insertion_min ::mir_insertion_max
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Register clock pins below a net, through buffers, inverters and clock gates
proc mir_register_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} continue
      set output ""
      foreach mterm_name {GCLK Y} {
        set candidate [$inst findITerm $mterm_name]
        if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
          set output $candidate
          break
        }
      }
      if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {$output ne ""} {
        lappend queue [$output getNet]
      }
    }
  }
  return $pins
}

proc mir_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set object [get_pins $pin]
    set sum [expr {$sum + ([get_property $object arrival_max_rise] + [get_property $object arrival_min_rise]) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Groups: {root net, register pins or slice pin, added delay}
set insertion [mir_slice_insertion]
set groups {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^mir_clk_tap_(.*)_net$} $name -> tap]} {
    set pins [mir_register_pins $net]
    if {[llength $pins]} {
      dict set groups $tap [list $net $pins 0.0]
    }
  } elseif {[regexp {^mir_clk_feed_(u_slice\d+)_net$} $name -> slice]} {
    dict set groups $slice [list $net [list $slice/clk] $insertion]
  }
}
if {![dict size $groups]} {
  utl::error FLW 951 "clock balance: no trunk taps found"
}

proc mir_group_means {groups} {
  set means {}
  dict for {name group} $groups {
    lassign $group net pins added
    dict set means $name [expr {[mir_mean_arrival $pins] + $added}]
  }
  return $means
}

proc mir_report_groups {title means} {
  utl::report "Clock balance: $title"
  dict for {name mean} $means {
    utl::report [format "  %-24s %7.1f ps" $name $mean]
  }
}

# Delay buffers at a net's driver, one after another, each taking the net's loads
proc mir_delay_net {net count tag} {
  upvar block block delay_cell delay_cell dbu dbu
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set box [[$driver getInst] getBBox]
  } else {
    set box [[[lindex [$net getITerms] 0] getInst] getBBox]
  }
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    set buffer mir_clk_delay_${tag}_[incr ::mir_delay_count]
    insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] -location $location \
      -buffer_name $buffer -net_name ${buffer}_net
  }
}
set ::mir_delay_count 0

# Delay buffers are legalized before they are measured. Left stacked on their driver, the
# fifteen of top-cts-8's band_registers tap were timed without wires, and once legalized they stood
# up to 30 um apart and made that tap about 100 ps later than the rest.
proc mir_balance_legalize {} {
  detailed_placement -max_displacement {500 300}
  estimate_parasitics -placement
}

# Gated groups
# The tree builder balances no gated branch against another, so in top-cts-8 the registers behind
# the 477 gates of clk ranged from 504 to 670 ps at SS while the gates' own clock pins lay within
# 56 ps. Every gate whose registers come early against the latest 3% of the gates gets delay
# buffers at its clock pin, beside it and in its fence group.
set gate_cell BUFx2_ASAP7_75t_L
proc mir_tap_gates {net} {
  set gates {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        lappend gates $inst
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  return $gates
}

proc mir_delay_gate {inst count} {
  upvar block block gate_cell gate_cell dbu dbu
  set box [$inst getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set group [$inst getGroup]
  for {set index 0} {$index < $count} {incr index} {
    set buffer mir_clk_delay_gate_[incr ::mir_delay_count]
    insert_buffer -buffer_cell $gate_cell -load_pins [get_pins [$inst getName]/CLK] -location $location \
      -buffer_name $buffer -net_name ${buffer}_net
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$group ne "NULL" && $driver ne "NULL"} { $group addInst [$driver getInst] }
  }
}

set gates {}
foreach net [$block getNets] {
  if {![regexp {^mir_clk_tap_.*_net$} [$net getName]]} continue
  foreach inst [mir_tap_gates $net] {
    set pins [mir_register_pins [[$inst findITerm GCLK] getNet]]
    if {[llength $pins]} { dict set gates [$inst getName] [list $inst $pins] }
  }
}
estimate_parasitics -placement
proc mir_gate_means {gates} {
  set means {}
  dict for {name gate} $gates {
    dict set means $name [mir_mean_arrival [lindex $gate 1]]
  }
  return $means
}
set gate_means [mir_gate_means $gates]
set sorted [lsort -real [dict values $gate_means]]
set gate_target [lindex $sorted [expr {int(0.97 * ([llength $sorted] - 1))}]]
utl::report [format "Clock balance: %d gates of clk, register means from %.1f to %.1f ps, target %.1f ps" \
  [dict size $gates] [lindex $sorted 0] [lindex $sorted end] $gate_target]
# After the first pass each gate gets as many buffers as fit its gap at its measured step, rounded
# down, and never a step below 12 ps. In top-cts-9, rounded to the nearest at any measured step,
# the second pass put 1,843 buffers in and made the latest gate 30 ps later than before.
set gate_steps {}
foreach pass {1 2 3 4} {
  set added 0
  dict for {name gate} $gates {
    set gap [expr {$gate_target - [dict get $gate_means $name]}]
    if {$gap <= $tolerance} continue
    set count [expr {$pass == 1 ? 1 : max(1, int($gap / [dict get $gate_steps $name]))}]
    if {$count} {
      mir_delay_gate [lindex $gate 0] $count
      incr added $count
    }
  }
  if {!$added} break
  mir_balance_legalize
  set before $gate_means
  set gate_means [mir_gate_means $gates]
  if {$pass == 1} {
    dict for {name mean} $gate_means {
      set step [expr {$mean - [dict get $before $name]}]
      dict set gate_steps $name [expr {max($step, 12.0)}]
    }
  }
  set sorted [lsort -real [dict values $gate_means]]
  utl::report [format "Clock balance: gate pass %d, %d delay buffers, register means from %.1f to %.1f ps" \
    $pass $added [lindex $sorted 0] [lindex $sorted end]]
}
set gate_buffers $::mir_delay_count

estimate_parasitics -placement
set means [mir_group_means $groups]
mir_report_groups "after the tree, slow corner" $means

# Trunk delays, at each trunk buffer's output
utl::report "Clock balance: trunk arrivals, slow corner"
set trunk_names {}
foreach inst [$block getInsts] {
  if {[regexp {^mir_clk_(root|south|north|south_repeater|north_repeater|pair\d+|node_.*|feed_.*|band_\d)$} [$inst getName]]} {
    lappend trunk_names [$inst getName]
  }
}
foreach name [lsort $trunk_names] {
  utl::report [format "  %-24s %7.1f ps" $name [get_property [get_pins $name/Y] arrival_max_rise]]
}

# First pass: one buffer on every early group, to measure its delay here; then the rest at once,
# and a last pass for what is left.
set target [tcl::mathfunc::max {*}[dict values $means]]
foreach pass {1 2 3 4} {
  set moved 0
  dict for {name group} $groups {
    set gap [expr {$target - [dict get $means $name]}]
    if {$gap <= $tolerance} continue
    if {$pass == 1} {
      set count 1
    } else {
      set step [dict get $steps $name]
      set count [expr {max(1, int($gap / $step))}]
    }
    if {$count} {
      mir_delay_net [lindex $group 0] $count $name
      incr moved $count
    }
  }
  if {!$moved} break
  mir_balance_legalize
  set before $means
  set means [mir_group_means $groups]
  if {$pass == 1} {
    set steps {}
    dict for {name mean} $means {
      set step [expr {$mean - [dict get $before $name]}]
      dict set steps $name [expr {max($step, 12.0)}]
    }
  }
  utl::report "Clock balance: pass $pass, $moved delay buffers"
}
mir_report_groups "balanced, slow corner" $means
set values [dict values $means]
utl::report [format "Clock balance: group means from %.1f to %.1f ps, %d delay buffers" \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $::mir_delay_count]

# Spread of the registers of both levels, the slices' from their pins' arrival and their views'
# earliest and latest insertion delay
proc mir_register_spread {groups} {
  set arrivals {}
  dict for {name group} $groups {
    lassign $group net pins added
    foreach pin $pins {
      set object [get_pins $pin]
      set arrival [expr {([get_property $object arrival_max_rise] + [get_property $object arrival_min_rise]) / 2.0}]
      if {$added > 0.0} {
        lappend arrivals [list [expr {$arrival + $::mir_insertion_min}] $pin] [list [expr {$arrival + $::mir_insertion_max}] $pin]
      } else {
        lappend arrivals [list $arrival $pin]
      }
    }
  }
  return [lsort -real -index 0 $arrivals]
}
set spread [mir_register_spread $groups]
lassign [lindex $spread 0] earliest earliest_pin
lassign [lindex $spread end] latest latest_pin
utl::report [format "Clock balance: clk registers of both levels from %.1f to %.1f ps, %.1f ps apart" \
  $earliest $latest [expr {$latest - $earliest}]]
foreach index {0 1 2 3 4 -5 -4 -3 -2 -1} {
  lassign [lindex $spread [expr {$index < 0 ? [llength $spread] + $index : $index}]] arrival pin
  utl::report [format "  %7.1f ps  %s" $arrival $pin]
}

# clk_cfg against clk at the crossing registers
proc mir_crossing_means {} {
  set pins {clk {} clk_cfg {}}
  foreach {from to} {clk clk_cfg clk_cfg clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint_clock_pin]
      if {$start ne "" && $start ne "NULL" && [regexp {/CLK$} [get_full_name $start]]} {
        dict lappend pins $from [get_full_name $start]
      }
      if {$finish ne "" && $finish ne "NULL"} {
        dict lappend pins $to [get_full_name $finish]
      }
    }
  }
  set means {}
  foreach clock {clk clk_cfg} {
    set found [lsort -unique [dict get $pins $clock]]
    if {![llength $found]} {
      utl::error FLW 952 "clock balance: no $clock register at a crossing"
    }
    dict set means $clock [mir_mean_arrival $found]
  }
  return $means
}

set cfg_net [[$block findBTerm clk_cfg] getNet]
set crossing [mir_crossing_means]
set gap [expr {[dict get $crossing clk] - [dict get $crossing clk_cfg]}]
utl::report [format "Clock balance: crossing registers, clk %.1f ps, clk_cfg %.1f ps" \
  [dict get $crossing clk] [dict get $crossing clk_cfg]]
set rounds 0
while {$gap > $tolerance && $rounds < 4} {
  set count [expr {$rounds == 0 ? 1 : max(1, int(round($gap / $step)))}]
  mir_delay_net $cfg_net $count clk_cfg
  estimate_parasitics -placement
  set before $gap
  set crossing [mir_crossing_means]
  set gap [expr {[dict get $crossing clk] - [dict get $crossing clk_cfg]}]
  if {$rounds == 0} {
    set step [expr {$before - $gap > 2.0 ? $before - $gap : 12.0}]
  }
  incr rounds
}
utl::report [format "Clock balance: crossing registers, clk - clk_cfg %.1f ps after %d rounds" $gap $rounds]
if {$gap < -$tolerance} {
  utl::warn FLW 953 [format "clock balance: clk_cfg is %.1f ps late at the crossing registers" [expr {-$gap}]]
}
