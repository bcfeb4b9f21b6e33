# Macro clock pins and the clock tree

# The tree builder puts macros on a tree of their own, clocked well before the registers. Their
# clock pins are taken off the clock nets before the tree is built and hung on the register tree
# afterwards. The pins are kept in ::mir_macro_clock_pins between the two hooks.
proc mir_macro_clocks_detach {masters pins} {
  set block [ord::get_db_block]
  set ::mir_macro_clock_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set match 0
    foreach pattern $masters { if {[string match $pattern $master]} { set match 1 } }
    if {!$match} continue
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend ::mir_macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  utl::report "Macro clocks: [llength $::mir_macro_clock_pins] pins taken off the clock nets"
}

# Each pin goes to the net of the nearest tree buffer whose net drives registers and which
# hangs below the pin's own clock net.
proc mir_macro_clocks_attach {} {
  set block [ord::get_db_block]
  foreach entry $::mir_macro_clock_pins {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set root [$block findNet $net_name]
    lassign [mir_iterm_xy $iterm] x y

    set best $root
    set best_distance -1
    foreach net [mir_register_leaves $root] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [mir_iterm_xy $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    utl::report "Macro clocks: $inst_name/$pin on [$best getName]"
  }
}

proc mir_iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets below a clock net, through buffers only, that reach register clock pins
proc mir_register_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue $out }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [mir_is_flop $inst]} {
        if {[lsearch -exact $leaves $net] < 0} { lappend leaves $net }
      }
    }
  }
  return $leaves
}
