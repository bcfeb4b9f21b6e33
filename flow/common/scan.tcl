# Scan flop replacement and chain stitching on the database

# MIR_SCAN_FLOPS pairs each plain flop with its scan twin, by size. The scan twin keeps the
# name, placement, clock, data and output net, and takes its shift enable from the port.
proc mir_scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set twins [dict create {*}$::env(MIR_SCAN_FLOPS)]
  set swapped 0
  set left {}

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> function flavour]} continue
    if {![dict exists $twins $function]} {
      if {[mir_is_flop $inst] && ![string match SDF* $function]} { lappend left "[$inst getName] ($master)" }
      continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $function]_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $twin setOrient $orient
      $twin setLocation $x $y
      $twin setPlacementStatus $status
    }
    incr swapped
  }

  utl::report "Scan swap: $swapped flops replaced by their scan twins"
  foreach flop $left {
    utl::warn FLW 901 "Scan swap: no scan twin for $flop"
  }
  return $swapped
}

proc mir_is_flop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

# The clock port that a register's clock pin traces back to, through buffers, inverters and
# clock gates; empty for none.
proc mir_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next "NULL"
    foreach input {CLK A} {
      set term [$inst findITerm $input]
      if {$term ne "NULL"} { set next [$term getNet]; break }
    }
    set net $next
  }
  return ""
}

# Chains are stitched by location: registers are taken in bands across the core, each band in
# alternating direction, and the sequence is cut into equal chains. Each entry of domains is
# {clock_port chain_inputs chain_outputs}, with one input and one output port for each chain.
proc mir_scan_stitch {domains {band_um 5.4}} {
  set block [ord::get_db_block]
  set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]

  foreach domain $domains {
    lassign $domain clock inputs outputs
    if {[llength $inputs] != [llength $outputs] || ![llength $inputs]} {
      utl::error FLW 902 "Scan stitch: $clock needs one output for each input"
    }

    set flops {}
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      if {[mir_clock_source [$inst findITerm CLK]] ne $clock} continue
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $along $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]

    set count [llength $inputs]
    set total [llength $flops]
    if {$total < $count} {
      utl::error FLW 903 "Scan stitch: $total registers on $clock for $count chains"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set net [[$block findBTerm [lindex $inputs $chain]] getNet]
      for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $flops $index 2]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [$inst getName]_scan_q]
          [$inst findITerm QN] connect $net
        }
      }
      mir_drive_port $block [lindex $outputs $chain] $net
      utl::report "Scan chain [lindex $inputs $chain] to [lindex $outputs $chain]: [expr {$last - $first + 1}] registers"
    }
  }
}

# Moves an output port onto a net, and removes the tie cell that drove it before.
proc mir_drive_port {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old eq $net} return
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]]} return
  set loads 0
  set ties {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } elseif {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $old
  }
}
