# TRUNKS ALONG THE CENTRE LINE
# core_clk and scan_en both reach every slice of the strip. Each gets a root
# buffer at its port, a riser to the centre line, and a repeater at every
# slice's centre, so that no branch spans more than one slice. A repeater
# drives the next one outward and the branch buffers of its own slice.

proc trunk_slices {block} {
  set record [odb::dbStringProperty_find $block floorplan_slices]
  if {$record eq "NULL"} { error "trunk: the floorplan left no slice record" }
  set slices {}
  foreach {name left right} [$record getValue] {
    lappend slices [list [string map {gen_lane lane {[} {} {]} {} .u_lane {}} $name] $left $right]
  }
  return $slices
}

# Buffers take their net's name with _buffer added, since a net and an
# instance of one name are ambiguous in SPEF.
proc trunk_inst {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  if {$inst eq "NULL"} { error "trunk: cannot create $name" }
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name type} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "trunk: cannot create net $name" }
  $net setSigType $type
  return $net
}

# Returns a dict from slice name to the repeater output net of that slice.
# The port's own net keeps only the root buffer.
proc build_trunk {port_net prefix root_xy centre_y slices cell type} {
  set db [ord::get_db]
  set master [$db findMaster $cell]
  if {$master eq "NULL"} { error "trunk: no cell $cell" }

  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }

  lassign $root_xy root_x root_y
  set root [trunk_inst $master ${prefix}_root $root_x $root_y]
  [$root findITerm A] connect $port_net
  set riser [trunk_net ${prefix}_riser $type]
  [$root findITerm Y] connect $riser

  set spine [trunk_inst $master ${prefix}_spine $root_x $centre_y]
  [$spine findITerm A] connect $riser
  set centre [trunk_net ${prefix}_centre $type]
  [$spine findITerm Y] connect $centre

  # Repeaters outward from the centre, west and east
  set west {}
  set east {}
  foreach slice $slices {
    lassign $slice name left right
    set x [expr {($left + $right) / 2.0}]
    if {$x < $root_x} { lappend west [list $name $x] } else { lappend east [list $name $x] }
  }
  set west [lsort -real -decreasing -index 1 $west]
  set east [lsort -real -increasing -index 1 $east]

  set branches {}
  foreach side [list $west $east] {
    set input $centre
    foreach entry $side {
      lassign $entry name x
      set repeater [trunk_inst $master ${prefix}_${name} $x $centre_y]
      [$repeater findITerm A] connect $input
      set output [trunk_net ${prefix}_${name} $type]
      [$repeater findITerm Y] connect $output
      dict set branches $name $output
      set input $output
    }
  }

  # Sinks move to the repeater of their slice
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set target ""
    foreach slice $slices {
      lassign $slice name left right
      if {$x >= $left && $x < $right} { set target $name }
    }
    if {$target eq ""} {
      set target [lindex [lindex [lsort -real -index 0 [lmap slice $slices {
        list [expr {abs($x - ([lindex $slice 1] + [lindex $slice 2]) / 2.0)}] [lindex $slice 0]
      }]] 0] 1]
    }
    $iterm disconnect
    $iterm connect [dict get $branches $target]
  }
  return $branches
}

# Splits the sinks of NET into a grid of bins over BOX {left bottom right top},
# each bin with its own buffer at its centre. Empty bins get no buffer, and
# instances whose names match SKIP (the trunk's own repeaters) stay on NET.
proc fan_out_bins {net prefix box columns rows cell skip} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box left bottom right top
  set width [expr {($right - $left) / double($columns)}]
  set height [expr {($top - $bottom) / double($rows)}]
  set members {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match $skip [[$iterm getInst] getName]]} continue
    set inst_box [[$iterm getInst] getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2.0 / $dbu}]
    set column [expr {min($columns - 1, max(0, int(($x - $left) / $width)))}]
    set row [expr {min($rows - 1, max(0, int(($y - $bottom) / $height)))}]
    dict lappend members ${column}_$row $iterm
  }
  dict for {bin iterms} $members {
    lassign [split $bin _] column row
    set x [expr {$left + ($column + 0.5) * $width}]
    set y [expr {$bottom + ($row + 0.5) * $height}]
    set buffer [trunk_inst $master ${prefix}_$bin $x $y]
    [$buffer findITerm A] connect $net
    set output [trunk_net ${prefix}_$bin [$net getSigType]]
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
  }
  return [dict size $members]
}

# Registers on paths from or to the ports that match PATTERNS, found by
# walking through logic up to the first sequential cell, as the own clock
# report finds them. Returns a dict keyed by instance.
proc port_registers {block patterns} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
    if {[$bterm getNet] eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen $net]} continue
      if {[dict size $seen] > 5000} { error "trunk: the walk from $name passes more than 5000 nets" }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
          dict set found $inst 1
          continue
        }
        foreach next [$inst getITerms] {
          if {$forward ? ![$next isOutputSignal] : ![$next isInputSignal]} continue
          if {[$next getNet] ne "NULL"} { lappend queue [$next getNet] }
        }
      }
    }
  }
  return $found
}
