# The cells of the first lane are shifted by the lane's offset into the west
# end, as a placement that ignored the lane guides would leave them. The west
# end then stands far above the block's density.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices [[odb::dbStringProperty_find $block floorplan_slices] getValue]
set shift [expr {round(([lindex $slices 4] - [lindex $slices 1]) * $dbu)}]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string first {gen_lane[0].} $name] != 0 || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - $shift}] $y
}
