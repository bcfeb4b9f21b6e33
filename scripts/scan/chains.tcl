# Scan chains of a database, traced back from each scan_out port
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

set out [open $::env(SCAN_CHAINS) w]
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
  if {![regexp {^scan_out\[(\d+)\]$} $bterm -> index]} continue
  set net [[$block findBTerm $bterm] getNet]
  set flops 0
  set inverters 0
  set slices {}
  set start ""
  set problem ""

  while {$problem eq ""} {
    if {$net eq "NULL"} { set problem "unconnected"; break }
    set driver [driver_of $net]
    if {$driver eq ""} { set problem "undriven net [$net getName]"; break }
    lassign $driver kind what
    if {$kind eq "port"} { set start $what; break }

    set inst [$what getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$what getMTerm] getName]
    if {[string match SDF* $cell]} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> chain]} {
      set slices [linsert $slices 0 "[$inst getName]:$chain"]
      set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    } elseif {[regexp {^(BUF|HB\d)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $cell]} {
      incr inverters
      set net [[$inst findITerm A] getNet]
    } else {
      set problem "[$inst getName] ($cell) pin $pin"
    }
    if {$flops > 1000000} { set problem "loop" }
  }

  if {$problem ne ""} {
    puts $out "$bterm - - - $problem"
  } else {
    puts $out [join [list $bterm $start $flops $inverters {*}$slices]]
  }
}
close $out
