source $::env(FLOW)/setup.tcl
source $::env(FLOW)/trunk.tcl
read_stage $build/detail.odb
set_cell_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slices [trunk_slices $block]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops. They leave the net now and join the register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_pins $pin
  $pin disconnect
}

# TRUNK
# core_clk enters at the middle of the south edge. The trunk runs along the
# centre line, below the SRAM row, with one repeater a slice.
set clock_port [$block findBTerm core_clk]
set port_box [$clock_port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$core yMin] / double($dbu) + 1.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set trunk_cell BUFx12f_ASAP7_75t_L
set repeaters [build_trunk [$clock_port getNet] core_clk [list $root_x $root_y] $centre_y $slices $trunk_cell CLOCK]

# BRANCHES
# Each slice has one branch for its free registers and one for its clock
# gates. The gated branch carries the gate's delay, so the two are balanced
# against each other below, like the slices.
# Free registers on paths to or from the data and scan ports get a third
# branch, whose buffer stands at their centre. In r18 the output registers at
# the east edge hung from the far end of lane 3's free tree and arrived up to
# +52.4 ps from the core_clk mean (own clock report, limit 47.2 ps); as a
# group of their own they are balanced like the other groups. On r18's
# detailed placement the worst port register is then +42.8 ps, and global
# route after repair ends at -46.8 ps against r18's -38.2 ps.
set port_insts [port_registers $block {s_axis_* m_axis_* scan_in* scan_out*}]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
set branches {}
set clock_nets {}
dict for {slice trunk} $repeaters {
  set driver [lindex [lmap iterm [$trunk getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  set location [[$driver getInst] getLocation]
  set x [expr {[lindex $location 0] / double($dbu)}]
  set free {}
  set gates {}
  set ports {}
  foreach iterm [$trunk getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match core_clk_* [$inst getName]]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $iterm
    } elseif {[dict exists $port_insts $inst]} {
      lappend ports $iterm
    } else {
      lappend free $iterm
    }
  }
  foreach kind {free gated ports} members [list $free $gates $ports] offset {-1.5 1.5 0} {
    if {![llength $members]} continue
    set bx $x
    set by [expr {$centre_y + $offset}]
    if {$kind eq "ports"} {
      set sx 0
      set sy 0
      foreach iterm $members {
        lassign [$iterm getAvgXY] found px py
        set sx [expr {$sx + $px}]
        set sy [expr {$sy + $py}]
      }
      set bx [expr {$sx / [llength $members] / double($dbu)}]
      set by [expr {$sy / [llength $members] / double($dbu)}]
    }
    set buffer [trunk_inst $branch_master core_clk_${slice}_$kind $bx $by]
    [$buffer findITerm A] connect $trunk
    set net [trunk_net core_clk_${slice}_$kind CLOCK]
    [$buffer findITerm Y] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    dict set branches core_clk_${slice}_$kind $trunk
    lappend clock_nets [$net getName]
    puts [format "branch %-24s %5d sinks" core_clk_${slice}_$kind [llength $members]]
  }
}

# Nets behind the clock gates and the two slow clocks get trees of their own
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_nets [[[$inst findITerm GCLK] getNet] getName] }
}
lappend clock_nets ctrl_clk jtag_tck

# TREE BELOW THE BRANCHES
# The tree builder works only on the listed nets and leaves the trunk as built.
# Leaf clusters stay within 25 um: in r12, 20 clock pins at the far end of
# leaf nets of about 20 sinks saw up to 71 ps of slew at TT, against 60 ps.
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -apply_ndr none \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 25

# FAR CLOCK PINS
# A register that lies apart from every cluster is hung by the tree builder
# straight on a net of the level above. In r17, u_regs/u_req_sync.meta_reg
# sat 83 um from its driver (a level-4 net of lane 0's free branch) and saw
# 65.4 ps of slew at TT at sign-off, against 60 ps; the next farthest pins
# were 64 um away. Every register or gate clock pin over 40 um from its
# driver now gets a leaf buffer beside it, shared by the far pins of one net
# within 25 um of each other. On r17's tree that is 7 of 28,290 pins.
set far_master [$db findMaster BUFx4_ASAP7_75t_L]
set far_count 0
set far_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found dx dy
  if {!$found} continue
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $cell] || [string match INV* $cell]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found && abs($x - $dx) + abs($y - $dy) > 40 * $dbu} { lappend far [list $iterm $x $y] }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] first fx fy
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {abs($x - $fx) + abs($y - $fy) <= 25 * $dbu} { lappend group $entry } else { lappend rest $entry }
    }
    set far $rest
    set sx 0
    set sy 0
    foreach entry $group { incr sx [lindex $entry 1]; incr sy [lindex $entry 2] }
    set bx [expr {$sx / double([llength $group]) / $dbu}]
    set by [expr {$sy / double([llength $group]) / $dbu}]
    set buffer [trunk_inst $far_master clock_far_$far_count $bx $by]
    [$buffer findITerm A] connect $net
    set output [trunk_net clock_far_$far_count CLOCK]
    [$buffer findITerm Y] connect $output
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
      incr far_pins
    }
    puts [format "far clock pins: %d on %s get clock_far_%d at %.1f %.1f um" [llength $group] [$net getName] $far_count $bx $by]
    incr far_count
  }
}
puts "far clock pins: $far_pins pins behind $far_count leaf buffers"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BRANCH BALANCE
# The mean register arrival of each group is measured at SS, and the early
# groups get delay buffers in front of them until all lie within a few
# picoseconds of the latest. A group is a slice's free or port branch, or the
# registers behind one clock gate: the tree builder gives each gate's output
# a tree of its own, sized by its registers, so a gate of a few dozen
# registers (the pixel-input registers) came out over 100 ps ahead of its
# branch in r12 although the branch mean was balanced.
proc group_of {net} {
  global group_cache
  set path {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set name [$net getName]
    if {[info exists group_cache($name)]} { set found $group_cache($name); break }
    lappend path $name
    if {[string match core_clk_*_free $name] || [string match core_clk_*_gated $name] || [string match core_clk_*_ports $name]} {
      set found $name
      break
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { set found ""; break }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { set found gate:[$inst getName]; break }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
    }
    if {$next eq "" || $next eq "NULL"} { set found ""; break }
    set net $next
  }
  if {![info exists found]} { set found "" }
  foreach name $path { set group_cache($name) $found }
  return $found
}

# The branch that a net hangs from, through any clock gate
proc branch_of {net} {
  set group [group_of $net]
  if {[string match gate:* $group]} {
    set gate [[ord::get_db_block] findInst [string range $group 5 end]]
    return [group_of [[$gate findITerm CLK] getNet]]
  }
  return $group
}

proc group_means {} {
  global group_cache
  array unset group_cache
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if {![dict exists $corners ss]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set group [group_of $net]
    if {$group eq ""} continue
    dict lappend sums $group [dict get $corners ss]
  }
  return [dict map {group values} $sums { expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# The pin in front of which a group's pads go: the branch buffer's input, or
# the clock gate's clock pin.
proc group_pin {group} {
  set block [ord::get_db_block]
  if {[string match gate:* $group]} { return [[$block findInst [string range $group 5 end]] findITerm CLK] }
  return [[$block findInst ${group}_buffer] findITerm A]
}

# One pad buffer adds about 19 ps at SS, so each round adds as many whole
# pads as the deficit holds and the next round measures again. A pad more
# would overshoot and set the others chasing.
set pad_master [$db findMaster BUFx2_ASAP7_75t_L]
set pad_delay 19.0
set pad_count 0
for {set round 0} {$round < 6} {incr round} {
  set means [group_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set padded 0
  dict for {group mean} $means {
    puts [format "round %d %-44s %6.1f ps" $round $group $mean]
    set count [expr {int(($latest - $mean) / $pad_delay)}]
    set pin [group_pin $group]
    lassign [[$pin getInst] getLocation] x y
    for {set pad 0} {$pad < $count} {incr pad} {
      set net [$pin getNet]
      set buffer [trunk_inst $pad_master core_clk_pad_$pad_count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set output [trunk_net core_clk_pad_$pad_count CLOCK]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $pin disconnect
      $pin connect $output
      incr pad_count
      incr padded
    }
  }
  if {!$padded} break
  estimate_parasitics -placement
}

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own at its clock pin, driven from the net
# one level above the nearest leaf of its slice's free branch. The buffer
# stands in for a leaf buffer, so the SRAM is clocked with its flops, and
# the long wire to the pin channel carries one buffer input, not the pin.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {!$flops || $driver eq ""} continue
  if {![string match *_free [branch_of $net]]} continue
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL"} continue
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $parent $x $y]
}
set sram_buffer [$db findMaster BUFx8_ASAP7_75t_L]
foreach pin $sram_pins {
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  # The buffer stands in the pin channel, a few microns out from the pin
  set macro [$pin getInst]
  set macro_box [$macro getBBox]
  set side [expr {$px - [$macro_box xMin] < [$macro_box xMax] - $px ? -1 : 1}]
  set bx [expr {($side < 0 ? [$macro_box xMin] - 3 * $dbu : [$macro_box xMax] + 2 * $dbu) / double($dbu)}]
  set name core_clk_sram_[string map {/ _ . _ \\ {} [ {} ] {}} [$macro getName]]
  set buffer [trunk_inst $sram_buffer $name $bx [expr {$py / double($dbu)}]]
  [$buffer findITerm A] connect [lindex $best 0]
  set net [trunk_net $name CLOCK]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "sram %-40s from %s, %.1f um away" [$macro getName] [[lindex $best 0] getName] [expr {[lindex $best 1] / double($dbu)}]]
}

detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_timing_summary tree

# TIMING AFTER THE TREE
# The port budgets follow the tree, so the constraints are read again with
# the tree in place. Setup gets bounded passes as before the tree. Hold is
# repaired at both corners with the shift paths in, since scan_en is free.
# The hold margin is 20 ps: in r10 the worst hold slack went from +9.4 ps
# after the repair at global route (10 ps margin) to -4.2 ps on the routed,
# extracted wires, a loss of at least 13.6 ps that the routed database can
# repair only by threshold-voltage swaps.
# Scan-in pins take 10 ps. Each is fed from the Q of a neighbouring flop, and
# on r13's tree, without hold buffers, 14,194 of the 28,887 SI pins had
# +10 to +20 ps here; the 20 ps margin gave 16,979 of them buffers, nearly all
# of r13's 17,334 hold buffers. On r13's 11,712 SI pins that had no buffer,
# the loss from this estimate to the global-route estimate reached 37.4 ps
# (99th percentile 24.4 ps), which the 10 ps repair at global route sees; the
# loss from there to the sign-off STA (shift mode, worst of SS, TT and FF) had
# a median of 0.6 ps, 5.4 ps at the 99th percentile and 12.8 ps at most, for
# the ECO stage's swaps. Every endpoint is first repaired to 10 ps; then the
# nets into SI pins are held untouched while the rest go to 20 ps. On the
# detailed placement of r14, this stage then put in 3,716 hold buffers
# (r14's own tree: 17,394) for the same setup slack (-311.6 ps), and global
# route after it ended at -363.5 ps and +10.0 ps with 233 more hold buffers
# (r14: -367.5 ps and +10.8 ps with 14); not yet routed.
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/flow.sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 50
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set scan_in_nets {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SI]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set net [$pin getNet]
  # Back through the hold buffers that the first pass put on the way.
  while {$net ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend scan_in_nets $net
    set driver [lindex [lmap it [$net getITerms] { expr {[$it isOutputSignal] ? $it : [continue]} }] 0]
    if {$driver eq "" || ![string match "hold*" [[$driver getInst] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
puts "cts: [llength $scan_in_nets] nets into SI pins held at the 10 ps hold margin"
repair_timing -hold -hold_margin 20 -max_buffer_percent 10
foreach net $scan_in_nets { $net setDoNotTouch 0 }
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_timing_summary cts
report_design_area

write_db $build/cts.odb
