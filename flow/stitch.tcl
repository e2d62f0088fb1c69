source $::env(FLOW)/setup.tcl
read_db $build/place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 20
set max_hop 36.0

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin traces back to,
# through buffers, inverters and clock gates.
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

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [center $inst] x y
  lappend flops [list $inst $x $y [clock_root [[$inst findITerm CLK] getNet]]]
}
set total [llength $flops]
if {$total < $chain_count} { error "only $total scan flops" }

# PORT REGION AND RISER
# The scan ports sit on the south edge inside the west third, just east of
# the last SRAM that stands there, where flops fill the strip's full height.
# Every chain climbs from its ports to its own band over a few
# stepping-stone flops near this riser, runs east along the lower
# half of the band, returns west along the upper half to the west end, and
# comes back east along the lower half to the riser and down to its ports.
set die [$block getDieArea]
set third [expr {[$die dx] / 3.0 / $dbu}]
set riser_x 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set east [expr {[[$inst getBBox] xMax] / double($dbu)}]
  if {$east < $third && $east > $riser_x} { set riser_x $east }
}
set riser_x [expr {min($riser_x + 8.0, $third - 10.0)}]
set port_y 0.0

# BANDS
# Bands split the flops by height into equal counts. A chain's stepping
# stones count against its band, so all chains come out within one flop.
set by_height [lsort -real -index 2 $flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set stones_needed {}
set entry_heights {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set entry_y [lindex $by_height [expr {$start + $length / 4}] 2]
  lappend entry_heights $entry_y
  lappend stones_needed [expr {max(0, int(ceil(($entry_y - $port_y) / $max_hop)) - 1)}]
  incr start $length
}

set used [dict create]
set up_stones {}
set down_stones {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [lindex $stones_needed $chain]
  set entry_y [lindex $entry_heights $chain]
  set ups {}
  set downs {}
  for {set step 1} {$step <= $count} {incr step} {
    set target_y [expr {$port_y + ($entry_y - $port_y) * $step / ($count + 1.0)}]
    foreach side {-2.0 2.0} {
      set target [list [expr {$riser_x + $side}] $target_y]
      set best ""
      set best_distance 1e9
      foreach flop $flops {
        set inst [lindex $flop 0]
        if {[dict exists $used $inst]} continue
        set gap [distance $target [lrange $flop 1 2]]
        if {$gap < $best_distance} { set best $flop; set best_distance $gap }
      }
      dict set used [lindex $best 0] 1
      if {$side < 0} { lappend ups $best } else { lappend downs $best }
    }
  }
  lappend up_stones $ups
  lappend down_stones [lreverse $downs]
}

set pool {}
foreach flop $by_height {
  if {![dict exists $used [lindex $flop 0]]} { lappend pool $flop }
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra) - 2 * [lindex $stones_needed $chain]}]
  set band [lrange $pool $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {($length + 1) / 2}]
  set lower [lrange $band 0 [expr {$half - 1}]]
  set upper [lrange $band $half end]
  set lower_east {}
  set lower_west {}
  foreach flop $lower {
    if {[lindex $flop 1] >= $riser_x} { lappend lower_east $flop } else { lappend lower_west $flop }
  }
  lappend chains [concat [lindex $up_stones $chain] \
    [lsort -real -index 1 $lower_east] \
    [lsort -real -decreasing -index 1 $upper] \
    [lsort -real -index 1 $lower_west] \
    [lindex $down_stones $chain]]
}

# BRIDGES
# Where a hop is still too long (a sparse stretch of a band, or a chain end
# far west of the riser), a flop near the middle of the hop is borrowed from
# another chain that is no shorter. Lengths then differ by a few flops.
# Stepping stones are never borrowed, or a chain end loses its way down.
proc port_place {chain side} {
  set offset [expr {0.384 * ($chain + 1)}]
  return [list [expr {$::riser_x + ($side eq "in" ? -$offset : $offset)}] $::port_y]
}
set owner [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach flop [lindex $chains $chain] { dict set owner [lindex $flop 0] $chain }
}
set bridges 0
# A borrowed flop leaves a gap in its own chain, so the pass repeats.
for {set pass 0} {$pass < 4} {incr pass} {
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  while {$position <= [llength [lindex $chains $chain]] && $bridges < 50 * $chain_count} {
    set cells [lindex $chains $chain]
    set from [expr {$position == 0 ? [port_place $chain in] : [lrange [lindex $cells [expr {$position - 1}]] 1 2]}]
    set to [expr {$position == [llength $cells] ? [port_place $chain out] : [lrange [lindex $cells $position] 1 2]}]
    if {[distance $from $to] <= $max_hop} { incr position; continue }
    set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2.0}] [expr {([lindex $from 1] + [lindex $to 1]) / 2.0}]]
    set best ""
    set best_distance 1e9
    set length [llength $cells]
    foreach flop $flops {
      set other [dict get $owner [lindex $flop 0]]
      if {$other == $chain || [llength [lindex $chains $other]] < $length - 2} continue
      if {[dict exists $used [lindex $flop 0]]} continue
      set gap [distance $middle [lrange $flop 1 2]]
      if {$gap < $best_distance} { set best $flop; set best_distance $gap }
    }
    set hop [distance $from $to]
    if {$best eq "" || max([distance $from [lrange $best 1 2]], [distance [lrange $best 1 2] $to]) > $hop - 1.0} {
      incr position
      continue
    }
    set other [dict get $owner [lindex $best 0]]
    set other_cells [lindex $chains $other]
    set index [lsearch -exact -index 0 $other_cells [lindex $best 0]]
    lset chains $other [lreplace $other_cells $index $index]
    lset chains $chain [linsert $cells $position $best]
    dict set owner [lindex $best 0] $chain
    incr bridges
  }
}
}

# PORTS
# The chains' ports stand on the M5 tracks west of the riser, inside the die
# like core_clk, each chain's output beside its input, 0.192 um apart (the
# pin placer's minimum distance), on the first free tracks westward. A track
# that close to a pin that the floorplan already placed on the south edge is
# skipped. With the core of r09 the register port's pins begin 2 um east of
# the riser; the outputs had stood there, one on a register pin's track, and
# global routing stopped (GRT-0080).
proc track {x} { return [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}] }
set taken {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] > round(0.2 * $dbu)} continue
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
proc free_track {x} {
  while 1 {
    set clear 1
    foreach other $::taken {
      if {abs($other - $x) < 0.19} { set clear 0; break }
    }
    if {$clear} { lappend ::taken $x; return $x }
    set x [track [expr {$x - 0.192}]]
  }
}
set x [track [expr {$riser_x - 0.192}]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set x [free_track $x]
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $x 0.048] -pin_size {0.024 0.096}
  set x [free_track $x]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x 0.048] -pin_size {0.024 0.096}
}
if {$x < 2.0 || $x > $third} { error "stitch: scan ports leave the west third of the south edge (x = $x um)" }

# The RTL ties scan outputs low. Free each port from its tie before the chain
# end takes it, and remove the buffers and ties left without a load.
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers {}
  foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_driver $input }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# STITCHING
# SDFH has only QN, so each cell inverts the shifted data. A DLLx1 lockup
# latch, clocked by the launching flop's clock and open while it is low,
# sits wherever the chain passes to another clock domain.
set lockups 0
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Each scan output is gated by test mode, so it is low in mission mode instead of
# showing the last flop of its chain, which has no reset.
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set test_mode [$block findNet test_mode]
if {$test_mode eq "NULL"} { error "stitch: no net test_mode to gate the scan outputs" }
set report [open $build/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tdomain\tx_um\ty_um"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set cells [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  set position 0
  foreach flop $cells {
    lassign $flop inst x y domain
    if {$previous ne ""} {
      lassign $previous previous_inst previous_x previous_y previous_domain
      set net [output_net $previous_inst QN]
      if {$domain ne $previous_domain} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
        [$latch findITerm Q] connect $net
        $latch setLocation [[$previous_inst getBBox] xMin] [[$previous_inst getBBox] yMin]
        $latch setPlacementStatus PLACED
        incr lockups
      }
    }
    [$inst findITerm SI] connect $net
    puts $report [format "%d\t%d\t%s\t%s\t%.2f\t%.2f" $chain $position [$inst getName] $domain $x $y]
    set previous $flop
    incr position
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  remove_dead_driver $old
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect [output_net [lindex $previous 0] QN]
  [$gate findITerm B] connect $test_mode
  set net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $net
  $scan_out connect $net
  lassign [port_place $chain out] gate_x gate_y
  $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round(($gate_y + 2.0) * $dbu)}]
  $gate setPlacementStatus PLACED
}
close $report

set lengths {}
foreach cells $chains { lappend lengths [llength $cells] }
puts "stitch: $total scan flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
puts "stitch: riser at x = [format %.1f $riser_x] um, stepping stones per chain $stones_needed, $bridges bridges"

global_connect
write_db $build/stitch.odb
