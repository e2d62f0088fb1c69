read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} { puts "ok   $message" }
proc um {value} { return [expr {$value / double($::dbu)}] }
proc property {type name} {
  set found [odb::db${type}Property_find $::block $name]
  if {$found eq "NULL"} { fail "the database has no $name property (not from flow/floorplan.tcl)"; return "" }
  return [$found getValue]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set die_width [um [$die dx]]
set third [expr {$die_width / 3.0}]

# OUTLINE
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
if {abs($aspect - 4.0) > 0.2} { fail [format "core aspect %.2f, not a 4:1 strip" $aspect] } else {
  pass [format "core %.1f x %.1f um, aspect %.2f" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $aspect]
}

# DATABASE STAGE
# A database with fill cells is a final one: its fill is left out of the
# utilization, and its signal nets are routed.
set fill_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill_cells }
}
set final [expr {$fill_cells > 0}]
if {$final} { puts "note final database: $fill_cells fill cells left out of the utilization" }

# UTILIZATION
# Cells, taps and macros over the core. The whole block stays at or under its
# 54% target, and no slice more than ten points above the block.
set target [property Double floorplan_utilization]
set slices [property String floorplan_slices]
set slice_area {}
set total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  set total [expr {$total + $area}]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  foreach {name left right} $slices {
    if {$x >= $left && $x < $right} {
      set sum [expr {[dict exists $slice_area $name] ? [dict get $slice_area $name] : 0.0}]
      dict set slice_area $name [expr {$sum + $area}]
    }
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {$total / $core_area}]
if {$target eq "" || $utilization > $target + 0.005} {
  fail [format "utilization %.1f%%, above the %.0f%% target" [expr {100 * $utilization}] [expr {100 * $target}]]
} else {
  pass [format "utilization %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target}]]
}
foreach {name left right} $slices {
  set density [expr {[dict get $slice_area $name] / (($right - $left) * ($core_top - $core_bottom))}]
  if {$density > $utilization + 0.10} {
    fail [format "slice %s at %.1f%%, more than ten points above the block" $name [expr {100 * $density}]]
  } else {
    pass [format "slice %s %.1f to %.1f um at %.1f%%" $name $left $right [expr {100 * $density}]]
  }
}

# MACROS
# Every SRAM stands against the north edge on the manufacturing grid. Its pins
# (the west edge in R0, the east edge in MY) face either its mirrored partner
# across a channel or the logic of its own slice, never another macro's back.
set halo [property Double floorplan_halo]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set pin_faces {}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  set orientation [$macro getOrient]
  if {[um [$box yMax]] < $core_top - 0.3 || [um [$box yMax]] > $core_top} { fail "$name is not against the north edge" }
  if {[$box xMin] % 1 || [$box yMin] % 1} { fail "$name is off the manufacturing grid" }
  if {$orientation ni {R0 MY}} { fail "$name is in $orientation, its pins not on a vertical edge"; continue }
  set pin_x [expr {$orientation eq "R0" ? [um [$box xMin]] : [um [$box xMax]]}]
  set facing [expr {$orientation eq "R0" ? -1 : 1}]
  # The nearest macro on the pin side, if it is close, must turn its pins
  # towards this one.
  set nearest ""
  set nearest_gap 20.0
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    set gap [expr {$facing < 0 ? $pin_x - [um [$other_box xMax]] : [um [$other_box xMin]] - $pin_x}]
    if {$gap >= 0 && $gap < $nearest_gap} { set nearest $other; set nearest_gap $gap }
  }
  if {$nearest ne ""} {
    set other_faces [expr {[$nearest getOrient] eq "MY" ? 1 : -1}]
    if {$other_faces != -$facing} { fail "$name has its pins $nearest_gap um from the back of [$nearest getName]" }
  }
  # Keep-out over the pin edge
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft]} continue
    if {[um [$area xMin]] <= $pin_x + 0.01 && [um [$area xMax]] >= $pin_x - 0.01 && [um [$area yMin]] <= [um [$box yMin]]} { set covered 1 }
  }
  if {!$covered} { fail "$name has no keep-out over its pin edge" }
  # Halo: no row may come closer than the halo
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - round($halo * $dbu) + 1 && [$row_box xMin] < [$box xMax] + round($halo * $dbu) - 1 &&
        [$row_box yMax] > [$box yMin] - round($halo * $dbu) + 1 && [$row_box yMin] < [$box yMax]} {
      fail "row [$row getName] lies inside the halo of $name"
      break
    }
  }
}
pass "[llength $macros] SRAMs checked for edge, grid, orientation, keep-outs and halos"

# PINS
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [[lindex [$bpin getBoxes] 0] getTechLayer]]
  }
  return ""
}
proc pin_side {x y} {
  set width [um [$::die dx]]
  set height [um [$::die dy]]
  if {$x < 0.3} { return west }
  if {$x > $width - 0.3} { return east }
  if {$y < 0.3} { return south }
  if {$y > $height - 0.3} { return north }
  return inside
}
set pin_failures $failures
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set place [pin_place $bterm]
  if {$place eq ""} { fail "$name is not placed"; continue }
  lassign $place x y layer
  set side [pin_side $x $y]
  if {[string match s_axis_* $name]} {
    if {$side ne "west"} { fail "$name is on the $side edge, not west" }
  } elseif {[string match m_axis_* $name]} {
    if {$side ne "east"} { fail "$name is on the $side edge, not east" }
  } elseif {$name in {core_clk core_rst_n}} {
    if {$side ne "south" || abs($x - $die_width / 2.0) > 0.05 * $die_width} { fail "$name at $x um on the $side edge, not the middle of the south edge" }
  } elseif {$side ne "south" || $x > $third} {
    fail "$name at $x um on the $side edge, not in the west third of the south edge"
  }
  if {[$layer getRoutingLevel] > 7} { fail "$name is on [$layer getName], above M7" }
}
if {$failures == $pin_failures} { pass "[llength [$block getBTerms]] pins on their sides" }

# LAYERS
# Signals stay on M1 to M7, and the supply mesh is on M8 and M9.
set text [read [open $flow_dir/setup.tcl]]
if {![regexp {set_routing_layers -signal M(\d)-M(\d)} $text -> low high] || $high > 7} {
  fail "the flow does not hold signal routing to M7"
} else {
  pass "signal routing M$low-M$high"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} { dict set layers [[$wire getTechLayer] getName] 1 }
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} { fail "$net_name has no mesh on $layer" }
  }
}
if {$final} {
  puts "skip signal routing before the tree: the item is for a placement database, and this one is final"
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    fail "signal net [$net getName] already has routing in a placement database"
    break
  }
}

# SCAN CHAINS
# Each chain is traced from its input port through the SI pins, across
# repair buffers and lockup latches, to its output port.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
    }
    if {$next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The name of the net that drives NET through any buffers that repair added.
proc buffered_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return [$net getName] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

# The next scan cell after a net, and the lockup latches passed on the way.
# The search runs through buffers, since repair may have buffered the link.
proc follow {net} {
  set queue [list [list $net {}]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net latches
    if {[dict exists $seen $net] || [dict size $seen] > 256} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list $bterm $latches] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} { return [list $inst $latches] }
      set next "NULL"
      set passed $latches
      if {[string match DLL* $master] && $pin eq "D"} { set next [[$inst findITerm Q] getNet]; lappend passed $inst }
      if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} { set next [[$inst findITerm Y] getNet] }
      if {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        if {[buffered_source [[$inst findITerm B] getNet]] ne "test_mode"} { fail "[$inst getName] is not gated by test_mode" }
        set next [[$inst findITerm Y] getNet]
      }
      if {$next ne "NULL"} { lappend queue [list $next $passed] }
    }
  }
  return [list "" {}]
}

set chain_lengths {}
set on_chain [dict create]
set worst_hop 0.0
for {set chain 0} {$chain < 20} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { fail "scan_in\[$chain\] drives nothing"; continue }
  lassign [pin_place $scan_in] x y
  set here [list $x $y]
  set domain ""
  set net [$scan_in getNet]
  set length 0
  while 1 {
    lassign [follow $net] next latches
    if {$next eq ""} { fail "chain $chain breaks after $length cells"; break }
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends on [$next getName]" }
      lassign [pin_place $next] x y
      set hop [expr {hypot($x - [lindex $here 0], $y - [lindex $here 1])}]
      set worst_hop [expr {max($worst_hop, $hop)}]
      if {$hop > 40.0} { fail [format "chain %d: %.1f um from its last cell to scan_out" $chain $hop] }
      break
    }
    set next_domain [clock_root [[$next findITerm CLK] getNet]]
    if {$domain ne "" && $next_domain ne $domain && ![llength $latches]} {
      fail "chain $chain passes from $domain to $next_domain at [$next getName] without a lockup latch"
    }
    set domain $next_domain
    set place [center $next]
    set hop [expr {hypot([lindex $place 0] - [lindex $here 0], [lindex $place 1] - [lindex $here 1])}]
    set worst_hop [expr {max($worst_hop, $hop)}]
    if {$hop > 40.0} { fail [format "chain %d: hop of %.1f um to %s" $chain $hop [$next getName]] }
    if {[dict exists $on_chain $next]} { fail "[$next getName] is on two chains or a loop"; break }
    dict set on_chain $next $chain
    set here $place
    set net [[$next findITerm QN] getNet]
    incr length
    if {$net eq "NULL"} { fail "chain $chain stops at [$next getName], whose QN is open"; break }
  }
  lappend chain_lengths $length
}
set scan_cells 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_cells
    if {![dict exists $on_chain $inst]} { fail "scan flop [$inst getName] is on no chain"; break }
  }
}
if {[llength $chain_lengths]} {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  if {$longest - $shortest > 8} { fail "chain lengths $shortest to $longest differ by more than 8" }
  pass [format "%d chains of %d to %d cells over %d scan flops, longest hop %.1f um" \
    [llength $chain_lengths] $shortest $longest $scan_cells $worst_hop]
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
