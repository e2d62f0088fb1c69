if {![info exists ::env(UTIL_DB)] || $::env(UTIL_DB) eq ""} {
  puts "FAIL no database given (set UTIL_DB)"
  exit 2
}
read_db $::env(UTIL_DB)
if {[info exists ::env(UTIL_EDIT)] && $::env(UTIL_EDIT) ne ""} {
  source $::env(UTIL_EDIT)
}

# The outline is sized for 54% at the final database, so a figure that does
# not round to 54% misses the target either way.
set target 0.54
set tolerance 0.005
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um2 {value} { return [expr {$value / double($::dbu) / $::dbu}] }

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [um2 [$core area]]
if {$core_area <= 0} {
  puts "FAIL $::env(UTIL_DB) has no core area"
  exit 2
}
puts [format "die %.3f x %.3f um, %.0f um2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [um2 [$die area]]]
puts [format "core %.3f x %.3f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]

# REGIONS
# Lane regions come from the floorplan. Placement drops the odb regions once
# it has seeded the lanes, so a later database gives its lane slices from the
# record the floorplan leaves, each the full core height. Boxes are clipped
# to the core, and the rest of the core is the west end and front end.
proc clipped {left bottom right top} {
  set left [expr {max($left, [$::core xMin])}]
  set right [expr {min($right, [$::core xMax])}]
  set bottom [expr {max($bottom, [$::core yMin])}]
  set top [expr {min($top, [$::core yMax])}]
  if {$right <= $left || $top <= $bottom} { return "" }
  return [list $left $bottom $right $top]
}

set regions {}
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    set area_box [clipped [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$area_box ne ""} { lappend boxes $area_box }
  }
  lappend regions [list [$region getName] $boxes]
}
set source "odb regions"
if {![llength $regions]} {
  set record [odb::dbStringProperty_find $block floorplan_slices]
  if {$record eq "NULL"} {
    puts "FAIL $::env(UTIL_DB) has neither floorplan regions nor a slice record"
    exit 2
  }
  foreach {name left right} [$record getValue] {
    if {$name eq "front"} continue
    set area_box [clipped [expr {round($left * $dbu)}] [$core yMin] [expr {round($right * $dbu)}] [$core yMax]]
    if {$area_box ne ""} { lappend regions [list $name [list $area_box]] }
  }
  set source "the floorplan's slice record"
}
if {![llength $regions]} {
  puts "FAIL no lane region lies in the core"
  exit 2
}
puts "lane regions from $source"
set region_area {}
foreach region $regions {
  set area 0.0
  foreach area_box [lindex $region 1] {
    lassign $area_box left bottom right top
    set area [expr {$area + double($right - $left) * ($top - $bottom)}]
  }
  dict set region_area [lindex $region 0] $area
}

# COUNT
# Standard cells, taps and macros are counted, fill and decaps are not. Each
# instance's area is split over the regions by overlap, so a macro or a cell
# on a region edge is counted once.
set counted 0
set total 0.0
set kinds [dict create cells 0.0 taps 0.0 macros 0.0]
set inside [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name] || [$master getType] eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} {
    puts "FAIL [$inst getName] is not placed"
    exit 2
  }
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set total [expr {$total + $area}]
  incr counted
  if {[$master isBlock]} {
    dict set kinds macros [expr {[dict get $kinds macros] + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict set kinds taps [expr {[dict get $kinds taps] + $area}]
  } else {
    dict set kinds cells [expr {[dict get $kinds cells] + $area}]
  }
  foreach region $regions {
    lassign $region region_name boxes
    foreach area_box $boxes {
      lassign $area_box left bottom right top
      set overlap_x [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
      set overlap_y [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
      if {$overlap_x <= 0 || $overlap_y <= 0} continue
      set sum [expr {[dict exists $inside $region_name] ? [dict get $inside $region_name] : 0.0}]
      dict set inside $region_name [expr {$sum + double($overlap_x) * $overlap_y}]
    }
  }
}
if {$counted == 0} {
  puts "FAIL no instances in $::env(UTIL_DB)"
  exit 2
}

set failures 0
set utilization [expr {[um2 $total] / $core_area}]
puts [format "counted %d instances: cells %.0f um2, taps %.0f um2, macros %.0f um2" $counted \
  [um2 [dict get $kinds cells]] [um2 [dict get $kinds taps]] [um2 [dict get $kinds macros]]]
set figure [format "utilization %.1f%% of the core (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target}]]
if {abs($utilization - $target) > $tolerance} {
  puts "FAIL $figure"
  incr failures
} else {
  puts "PASS $figure"
}

# PER REGION
# No region may stand more than ten points above the block.
set rest_area [expr {$core_area * $dbu * $dbu}]
set rest_used $total
foreach region $regions {
  set region_name [lindex $region 0]
  set area [dict get $region_area $region_name]
  set used [expr {[dict exists $inside $region_name] ? [dict get $inside $region_name] : 0.0}]
  set rest_area [expr {$rest_area - $area}]
  set rest_used [expr {$rest_used - $used}]
  lappend densities $region_name [um2 $area] [expr {$used / $area}]
}
lappend densities "west and front end" [um2 $rest_area] [expr {$rest_used / $rest_area}]
foreach {region_name area density} $densities {
  set figure [format "region %s: %.0f um2 at %.1f%%" $region_name $area [expr {100 * $density}]]
  if {$density > $utilization + 0.10} {
    puts "FAIL $figure, more than ten points above the block"
    incr failures
  } else {
    puts "PASS $figure"
  }
}

if {$failures} {
  puts "utilization: $failures failures"
  exit 1
}
puts "utilization: passed"
exit 0
