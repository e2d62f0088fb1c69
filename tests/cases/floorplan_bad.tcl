# A floorplan that breaks the targets in three ways, applied to a good
# database before the check reads it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# WEST LINE BUFFER TURNED
# Its pins now face the core edge, and its partner's pins face its back.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list [[$inst getBBox] xMin] $inst] }
}
set west [lindex [lsort -integer -index 0 $macros] 0 1]
set box [$west getBBox]
set x [$box xMin]
set y [$box yMin]
$west setPlacementStatus PLACED
$west setOrient R0
$west setLocation $x $y
$west setPlacementStatus FIRM

# PIXEL INPUT PIN ON THE NORTH EDGE
set die [$block getDieArea]
foreach bpin [[$block findBTerm {s_axis_tdata[0]}] getBPins] {
  set pin_box [lindex [$bpin getBoxes] 0]
  set layer [$pin_box getTechLayer]
  odb::dbBox_destroy $pin_box
  odb::dbBox_create $bpin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 96}] \
    [expr {[$die xMax] / 2 + 24}] [$die yMax]
}

# ONE CHAIN BROKEN
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
