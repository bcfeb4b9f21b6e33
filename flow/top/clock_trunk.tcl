# Trunk of clk: placed buffers from the west-edge port to a tap beside each slice and one in the
# middle band, before the tree builder makes the leaf trees below the taps
#
# The tool's own tree spanned the whole 770 um column from one root and clocked the top's
# registers at 600 to 726 ps and the slices' from 492 ps (top-route-4). Here the trunk is a
# binary tree along the strip: the root beside the clk port at the middle band, a branch for each
# half, one for each pair of slices, and a node at each slice's height. Each node feeds two tap
# buffers, one for the plain registers of the top near that height and one for the clock gates,
# since a gate's own subtree makes its registers later. Each slice's clock pin is fed from its
# pair's branch, one stage ahead of the taps, because the slice's own tree then takes about as
# long as the top's leaf tree. flow/top/clock_balance.tcl evens out what remains after the tree.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]

set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
if {$clk_net eq "NULL"} {
  utl::error FLW 940 "clock trunk: port clk has no net"
}

# Fences removed
# The tree builder puts buffers and dummy loads beside the gates and registers inside the relay and
# steering fences, and the tree step legalizes them at the default reach of 100 rows. Three dummy
# loads deep in the south relay's fence stopped top-cts-11 (DPL-0036), and made inclusive the
# fence stopped top-cts-12 the same way. The fences have served placement by now, and later
# legalization moves cells only locally, so they are removed. The east column's fence stays,
# since its nets must not be drawn into the strip.
foreach region [$block getRegions] {
  if {[$region getName] eq "east_column_fence"} continue
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  utl::report "Clock trunk: fence [$region getName] removed"
  odb::dbRegion_destroy $region
}

# Clock gates cloned by place
# Below a gate with many registers the tree builder makes a subtree of its own that no other
# branch is balanced against. In top-cts-8 those subtrees took 71 to 78 ps with up to 16 registers
# and up to 154 ps with 70 to 80 spread over the middle band, and in top-cts-10 a stronger cell on
# the 193 largest gates, with delay at the early gates, still left the top's registers 163 ps
# apart. So every gate with more than 16 registers is cloned, one copy for each group of at most
# 16 of its registers by place (split across the longer side of their box until small enough),
# and each copy is placed amid its registers. The copies share the gate's enable, test enable and
# clock, so the logic is unchanged.
set gate_limit 16
proc mir_split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} { return [list $sinks] }
  set xs {}
  set ys {}
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach sink $sinks x $xs y $ys { lappend keyed [list [expr {$index ? $y : $x}] $sink] }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set lower [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
  set upper [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
  return [concat [mir_split_sinks $lower $limit] [mir_split_sinks $upper $limit]]
}

set cloned_gates 0
set clones 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set gclk [$inst findITerm GCLK]
  set gclk_net [$gclk getNet]
  if {$gclk_net eq "NULL"} continue
  set sinks {}
  foreach iterm [$gclk_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] <= $gate_limit} continue
  set clusters [mir_split_sinks $sinks $gate_limit]
  set group [$inst getGroup]
  set number 0
  set sum_x 0
  set sum_y 0
  foreach sink [lindex $clusters 0] {
    set box [[$sink getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
  }
  set x [expr {$sum_x / [llength [lindex $clusters 0]]}]
  set y [expr {$sum_y / [llength [lindex $clusters 0]]}]
  $inst setLocation [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}] \
    [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  foreach cluster [lrange $clusters 1 end] {
    set clone [odb::dbInst_create $block $master [$inst getName]_clone[incr number]]
    foreach pin {CLK ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { [$clone findITerm $pin] connect $net }
    }
    set net [odb::dbNet_create $block [$inst getName]_clone${number}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      $sink disconnect
      $sink connect $net
      set box [[$sink getInst] getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    $clone setLocation [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}] \
      [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $clone setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $clone }
    incr clones
  }
  incr cloned_gates
}
utl::report "Clock trunk: $cloned_gates clock gates of more than $gate_limit registers, $clones copies placed by their registers"

# Slices, south to north, and the middle band between u_slice3 and u_slice4
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend slices [list $inst [[$inst getBBox] yMin]]
  }
}
set slices [lmap entry [lsort -integer -index 1 $slices] {lindex $entry 0}]
if {[llength $slices] != 8} {
  utl::error FLW 941 "clock trunk: [llength $slices] slices placed, 8 expected"
}
set slice3 [$block findInst u_slice3]
set slice4 [$block findInst u_slice4]
set band_y [expr {([[$slice3 getBBox] yMax] + [[$slice4 getBBox] yMin]) / 2}]

# The trunk runs at two fifths of the strip's width, the slice feeds at the strip's east end.
set strip_xmin [$core xMin]
set strip_xmax [expr {[[$slice3 getBBox] xMin] - round($::env(MIR_KEEPBACK_UM) * $dbu)}]
set trunk_x [expr {$strip_xmin + ($strip_xmax - $strip_xmin) * 2 / 5}]
set feed_x [expr {$strip_xmax - 4 * $row_height}]

# Buffers of different levels at one height stand a few microns apart.
set offset [expr {round(3.0 * $dbu)}]

proc mir_trunk_snap {x y} {
  upvar site_width site_width row_height row_height core core
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  return [list $x $y]
}

# One buffer of the trunk, placed for the legalizer to settle, driving a new net
set ::mir_trunk_buffers {}
proc mir_trunk_buffer {name x y input_net} {
  upvar block block trunk_master trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  lassign [uplevel 1 [list mir_trunk_snap $x $y]] sx sy
  $inst setLocation $sx $sy
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::mir_trunk_buffers $name
  return $net
}

# Sinks of clk: register and gate clock pins of the top, and the slices' clock pins
set slice_pins {}
set tap_sinks {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set slice_pins [$inst getName] $iterm
    continue
  }
  lappend tap_sinks $iterm
}

# Tap heights: each slice's middle, and the middle band
set tap_names {}
set tap_y {}
foreach slice $slices {
  set box [$slice getBBox]
  lappend tap_names [$slice getName]
  lappend tap_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
lappend tap_names band
lappend tap_y $band_y

# Root beside the port
foreach iterm $tap_sinks { $iterm disconnect }
foreach iterm [dict values $slice_pins] { $iterm disconnect }
set root [mir_trunk_buffer mir_clk_root $trunk_x $band_y $clk_net]

# Halves, each with a repeater halfway, and a branch for each pair of slices
proc mir_mean_y {names} {
  upvar tap_names tap_names tap_y tap_y
  set sum 0
  foreach name $names { incr sum [lindex $tap_y [lsearch -exact $tap_names $name]] }
  return [expr {$sum / [llength $names]}]
}

set pair_nets {}
foreach {half pairs} {south {{u_slice0 u_slice1} {u_slice2 u_slice3}} north {{u_slice4 u_slice5} {u_slice6 u_slice7}}} {
  set half_y [mir_mean_y [concat {*}$pairs]]
  set repeater [mir_trunk_buffer mir_clk_${half}_repeater $trunk_x [expr {($band_y + $half_y) / 2}] $root]
  set half_net [mir_trunk_buffer mir_clk_${half} $trunk_x $half_y $repeater]
  foreach pair $pairs {
    set pair_y [mir_mean_y $pair]
    set name mir_clk_pair[string index [lindex $pair 0] end][string index [lindex $pair 1] end]
    dict set pair_nets $pair [mir_trunk_buffer $name [expr {$trunk_x + $offset}] $pair_y $half_net]
  }
}

# Slice feeds and slice nodes
set node_nets {}
dict for {pair pair_net} $pair_nets {
  foreach slice_name $pair {
    set iterm [dict get $slice_pins $slice_name]
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set feed [mir_trunk_buffer mir_clk_feed_$slice_name $feed_x $pin_y $pair_net]
    $iterm connect $feed
    set y [lindex $tap_y [lsearch -exact $tap_names $slice_name]]
    dict set node_nets $slice_name [mir_trunk_buffer mir_clk_node_$slice_name [expr {$trunk_x - $offset}] $y $pair_net]
  }
}

# The middle band's node comes after as many stages as the slice nodes, on short wires.
set chain $root
foreach stage {1 2 3} {
  set chain [mir_trunk_buffer mir_clk_band_$stage [expr {$trunk_x + $stage * 8 * $row_height}] $band_y $chain]
}
dict set node_nets band [mir_trunk_buffer mir_clk_node_band [expr {$trunk_x - $offset}] $band_y $chain]

# Each sink goes to the nearest tap by height, plain registers and clock gates apart.
set tap_groups {}
foreach iterm $tap_sinks {
  set inst [$iterm getInst]
  set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  set best 0
  set best_distance -1
  foreach name $tap_names ty $tap_y {
    set distance [expr {abs($y - $ty)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set kind [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL" ? "gates" : "registers"}]
  dict lappend tap_groups "$best $kind" $iterm
}

set ::mir_tap_nets {}
foreach name $tap_names y $tap_y {
  foreach kind {registers gates} {
    if {![dict exists $tap_groups "$name $kind"]} continue
    set tap_y_kind [expr {$kind eq "registers" ? $y + 4 * $row_height : $y - 4 * $row_height}]
    set tap [mir_trunk_buffer mir_clk_tap_${name}_$kind [expr {$trunk_x - $offset}] $tap_y_kind [dict get $node_nets $name]]
    foreach iterm [dict get $tap_groups "$name $kind"] { $iterm connect $tap }
    lappend ::mir_tap_nets [$tap getName]
    utl::report [format "Clock trunk: tap %s %s, %d sinks at %.1f um" $name $kind \
      [llength [dict get $tap_groups "$name $kind"]] [expr {$y / double($dbu)}]]
  }
}
utl::report "Clock trunk: [llength $::mir_trunk_buffers] buffers, [llength $::mir_tap_nets] taps, [dict size $slice_pins] slice feeds"

# Nets for the tree builder: the taps, every gated clock below them and clk_cfg with its gates.
# A gated net that is left out gets no tree at all.
proc mir_gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
    lappend found [[$gclk getNet] getName]
  }
  return $found
}

set clock_nets $::mir_tap_nets
foreach name $::mir_tap_nets {
  lappend clock_nets {*}[mir_gated_nets [$block findNet $name]]
}
set cfg_net [[$block findBTerm clk_cfg] getNet]
lappend clock_nets [$cfg_net getName] {*}[mir_gated_nets $cfg_net]

# The flow's cts.tcl reads CTS_ARGS after this hook.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
utl::report "Clock trunk: tree builder on [llength $clock_nets] nets"
