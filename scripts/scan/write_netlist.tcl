# Netlist of a database without its physical-only cells
read_db $::env(SCAN_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals || [regexp {^(COVER|RING|PAD_SPACER|CORE_(FEEDTHROUGH|SPACER|ANTENNACELL|WELLTAP)|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
