source $::env(FLOW)/setup.tcl
read_stage $build/scan.odb
set_cell_use

set block [ord::get_db_block]

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double([$block getDbUnitsPerMicron])**2}]
set placeable 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placeable [expr {$placeable + [$master getWidth] * [$master getHeight]}]
}
set utilization [expr {$placeable / double([$block getDbUnitsPerMicron])**2 / $core_area}]
puts [format "place: utilization %.1f%% before repair" [expr {100 * $utilization}]]

# LANE GUIDES
# Global placement starts from a seed: every lane's cells spread over the
# middle half of its own slice, and all other cells over the front end. The
# placer then moves cells freely, so the slices guide the lanes without
# fencing them. The placer would take the regions themselves as hard fences,
# and with them it diverged.
expr {srand(1)}
set dbu [$block getDbUnitsPerMicron]
set slices [[odb::dbStringProperty_find $block floorplan_slices] getValue]
proc seed {inst left right bottom top} {
  set x [expr {$left + ($right - $left) * (0.25 + 0.5 * rand())}]
  set y [expr {$bottom + ($top - $bottom) * (0.25 + 0.5 * rand())}]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set seeded [dict create]
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    seed $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] $bottom $top
    dict set seeded $inst 1
  }
}
lassign [lrange $slices 1 2] front_left front_right
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" || [dict exists $seeded $inst]} continue
  seed $inst $front_left $front_right $bottom $top
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# GLOBAL PLACEMENT
# The target density sits a few points above the 54% utilization, so cells
# spread over the strip and leave room for repair buffers. Placement is not
# timing driven, because at 267,000 instances its resizer passes had not finished
# after 60 minutes, against 2.5 minutes without them.
global_placement -skip_initial_place -density 0.66 -pad_left 1 -pad_right 1

# TIMING AT SS
estimate_parasitics -placement
report_timing_summary place
write_db $build/place.odb
