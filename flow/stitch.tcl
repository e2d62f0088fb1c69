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
set port_places [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set x [free_track $x]
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $x 0.048] -pin_size {0.024 0.096}
  dict set port_places $chain out [list $x 0.048]
  set x [free_track $x]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x 0.048] -pin_size {0.024 0.096}
  dict set port_places $chain in [list $x 0.048]
}
if {$x < 2.0 || $x > $third} { error "stitch: scan ports leave the west third of the south edge (x = $x um)" }

# HOPS
# Hops are measured from the ports where they now stand, as the floorplan
# check measures them.
proc port_place {chain side} { return [dict get $::port_places $chain $side] }
proc place_at {chain position} {
  set cells [lindex $::chains $chain]
  if {$position < 0} { return [port_place $chain in] }
  if {$position >= [llength $cells]} { return [port_place $chain out] }
  return [lrange [lindex $cells $position] 1 2]
}
set owner [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach flop [lindex $chains $chain] { dict set owner [lindex $flop 0] $chain }
}

# BRIDGES
# Where a hop is still too long (a stretch of a band that a kept arithmetic
# unit leaves without flops, or a climb to a stepping stone), a flop of
# another chain is borrowed into the hop, the one whose longer half is the
# shortest. The donor must close its own gap within the limit, or the bridge
# only moves the long hop to another chain. Stepping stones are never
# borrowed, or a chain end loses its way down.
set bridges 0
for {set pass 0} {$pass < 8} {incr pass} {
  set borrowed 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    while {$position <= [llength [lindex $chains $chain]]} {
      lassign [place_at $chain [expr {$position - 1}]] from_x from_y
      lassign [place_at $chain $position] to_x to_y
      set hop [expr {hypot($to_x - $from_x, $to_y - $from_y)}]
      if {$hop <= $max_hop} { incr position; continue }
      set best ""
      set best_hop [expr {$hop - 1.0}]
      foreach flop $flops {
        lassign $flop inst x y
        set other [dict get $owner $inst]
        if {$other == $chain || [dict exists $used $inst]} continue
        set longer [expr {max(hypot($x - $from_x, $y - $from_y), hypot($to_x - $x, $to_y - $y))}]
        if {$longer >= $best_hop} continue
        set index [lsearch -exact -index 0 [lindex $chains $other] $inst]
        if {[distance [place_at $other [expr {$index - 1}]] [place_at $other [expr {$index + 1}]]] > $max_hop} continue
        set best [list $flop $other $index]
        set best_hop $longer
      }
      if {$best eq ""} { incr position; continue }
      lassign $best flop other index
      lset chains $other [lreplace [lindex $chains $other] $index $index]
      lset chains $chain [linsert [lindex $chains $chain] $position $flop]
      dict set owner [lindex $flop 0] $chain
      incr bridges
      incr borrowed
    }
  }
  if {!$borrowed} break
}

# BALANCE
# Bridges leave the chains a few flops apart. The longest chain then hands a
# flop to a chain at least two flops shorter that passes within a few um of
# it, at the cheapest place where neither chain gets a hop over the limit.
proc index_chain {chain} {
  set index 0
  foreach flop [lindex $::chains $chain] {
    dict set ::position_of [lindex $flop 0] $index
    incr index
  }
}
set bucket 4.0
set grid [dict create]
foreach flop $flops {
  lassign $flop inst x y
  dict lappend grid "[expr {int($x / $bucket)}],[expr {int($y / $bucket)}]" $inst
}
set position_of [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} { index_chain $chain }
set moves 0
while {$moves < 20 * $chain_count} {
  set lengths {}
  foreach cells $chains { lappend lengths [llength $cells] }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set best ""
  foreach donor [lsort -integer -decreasing -indices $lengths] {
    set donor_length [lindex $lengths $donor]
    if {$donor_length - $shortest < 2} break
    set best_cost 1e9
    set index -1
    foreach flop [lindex $chains $donor] {
      incr index
      lassign $flop inst x y
      if {[dict exists $used $inst]} continue
      set previous [place_at $donor [expr {$index - 1}]]
      set next [place_at $donor [expr {$index + 1}]]
      set closing [distance $previous $next]
      if {$closing > $max_hop} continue
      set here [list $x $y]
      set saving [expr {[distance $previous $here] + [distance $here $next] - $closing}]
      set column [expr {int($x / $bucket)}]
      set row [expr {int($y / $bucket)}]
      foreach key [list [expr {$column - 1}],[expr {$row - 1}] [expr {$column - 1}],$row [expr {$column - 1}],[expr {$row + 1}] \
          $column,[expr {$row - 1}] $column,$row $column,[expr {$row + 1}] \
          [expr {$column + 1}],[expr {$row - 1}] [expr {$column + 1}],$row [expr {$column + 1}],[expr {$row + 1}]] {
        if {![dict exists $grid $key]} continue
        foreach neighbour [dict get $grid $key] {
          set taker [dict get $owner $neighbour]
          if {$taker == $donor || [lindex $lengths $taker] > $donor_length - 2} continue
          set slot [dict get $position_of $neighbour]
          foreach slot [list $slot [expr {$slot + 1}]] {
            set before [place_at $taker [expr {$slot - 1}]]
            set after [place_at $taker $slot]
            set first [distance $before $here]
            set second [distance $here $after]
            if {$first > $max_hop || $second > $max_hop} continue
            set cost [expr {$first + $second - [distance $before $after] - $saving}]
            if {$cost < $best_cost} {
              set best [list $donor $index $taker $slot]
              set best_cost $cost
            }
          }
        }
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} break
  lassign $best donor index taker slot
  set flop [lindex $chains $donor $index]
  lset chains $donor [lreplace [lindex $chains $donor] $index $index]
  lset chains $taker [linsert [lindex $chains $taker] $slot $flop]
  dict set owner [lindex $flop 0] $taker
  index_chain $donor
  index_chain $taker
  incr moves
}

set worst_hop 0.0
set long_hops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  for {set position 0} {$position <= [llength [lindex $chains $chain]]} {incr position} {
    set hop [distance [place_at $chain [expr {$position - 1}]] [place_at $chain $position]]
    set worst_hop [expr {max($worst_hop, $hop)}]
    if {$hop > $max_hop} { incr long_hops }
  }
}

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
puts "stitch: riser at x = [format %.1f $riser_x] um, stepping stones per chain $stones_needed, $bridges bridges, $moves moves to balance"
puts [format "stitch: longest hop %.1f um, %d hops over %.0f um" $worst_hop $long_hops $max_hop]

global_connect
write_db $build/stitch.odb
