# Both steering copies present and distinct in a netlist (CHECK_NETLIST) or a database (CHECK_ODB)
# usage: CHECK_NETLIST=net.v [CHECK_LEFS="slice.lef ..."] openroad -exit -no_init check_steer_copies.tcl
#        CHECK_ODB=placed.odb openroad -exit -no_init check_steer_copies.tcl

# Thresholds: 64 remap entries of 3 bits per copy, and at least one 6-bit fold for each of the
# eight lookups.
set min_registers [expr {64 * 3}]
set min_fold_gates [expr {8 * 6}]

proc fail {message} {
  puts "STEER CHECK FAIL: $message"
  exit 1
}

# Load
if {[info exists ::env(CHECK_ODB)]} {
  if {![file exists $::env(CHECK_ODB)]} { fail "no database $::env(CHECK_ODB)" }
  read_db $::env(CHECK_ODB)
  set source $::env(CHECK_ODB)
} elseif {[info exists ::env(CHECK_NETLIST)]} {
  if {![file exists $::env(CHECK_NETLIST)]} { fail "no netlist $::env(CHECK_NETLIST)" }
  set platform /opt/orfs/flow/platforms/asap7/lef
  read_lef $platform/asap7_tech_1x_201209.lef
  foreach flavour {L SL R} {
    read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}] {
    read_lef $lef
  }
  suppress_message ORD 2011
  read_verilog $::env(CHECK_NETLIST)
  if {[catch {link_design mir_top} message]} { fail "mir_top does not link: $message" }
  set source $::env(CHECK_NETLIST)
} else {
  fail "set CHECK_ODB or CHECK_NETLIST"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $source" }

# Cells of each copy
set copies {u_steer_a u_steer_b}
set owner [dict create]
foreach copy $copies {
  dict set figures $copy cells 0
  dict set figures $copy registers 0
  dict set figures $copy fold 0
}
foreach inst [$block getInsts] {
  # A netlist written by OpenROAD escapes the hierarchy divider in flattened names.
  set name [string map {\\/ /} [$inst getName]]
  foreach copy $copies {
    if {[string match "$copy/*" $name]} {
      dict set owner $name $copy
      set master [[$inst getMaster] getName]
      set kinds cells
      if {[regexp {^(DFF|SDF)} $master]} { lappend kinds registers }
      if {[regexp {^X(N)?OR} $master]} { lappend kinds fold }
      foreach kind $kinds {
        dict set figures $copy $kind [expr {[dict get $figures $copy $kind] + 1}]
      }
    }
  }
}

# Lockstep comparison: cells outside both copies that read outputs of both
set comparators 0
foreach inst [$block getInsts] {
  if {[dict exists $owner [string map {\\/ /} [$inst getName]]]} continue
  set seen {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set driver_name [string map {\\/ /} [[$driver getInst] getName]]
      if {[dict exists $owner $driver_name]} { dict set seen [dict get $owner $driver_name] 1 }
    }
  }
  if {[dict size $seen] == 2} { incr comparators }
}

# Report
puts "steering copies in $source"
puts [format "%-10s %8s %10s %10s" copy cells registers fold]
foreach copy $copies {
  puts [format "%-10s %8d %10d %10d" $copy [dict get $figures $copy cells] \
    [dict get $figures $copy registers] [dict get $figures $copy fold]]
}
puts "cells reading both copies: $comparators"

set misses {}
foreach copy $copies {
  if {[dict get $figures $copy cells] == 0} {
    lappend misses "$copy is missing"
    continue
  }
  if {[dict get $figures $copy registers] < $min_registers} {
    lappend misses "$copy has [dict get $figures $copy registers] registers, fewer than $min_registers"
  }
  if {[dict get $figures $copy fold] < $min_fold_gates} {
    lappend misses "$copy has [dict get $figures $copy fold] fold gates, fewer than $min_fold_gates"
  }
}
if {$comparators == 0} {
  lappend misses "no cell compares the two copies"
}
if {[llength $misses]} {
  fail [join $misses "; "]
}
puts "STEER CHECK PASS"
