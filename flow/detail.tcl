source $::env(FLOW)/setup.tcl
read_stage $build/stitch.odb
set_cell_use

set block [ord::get_db_block]

# LEGALIZE
# Stitching left the lockup latches on top of their flops.
detailed_placement
estimate_parasitics -placement
report_timing_summary stitched

# SCAN ENABLE
# scan_en reaches every scan flop and clock gate. Left to repair, it became
# one buffer chain 3 ns long, so it gets the clock's trunk along the centre
# line and a grid of bin buffers in every slice. Repair finishes each bin.
source $::env(FLOW)/trunk.tcl
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre_y [expr {($core_bottom + $core_top) / 2.0}]
set scan_port [$block findBTerm scan_en]
set port_box [$scan_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set slices [trunk_slices $block]
set scan_branches [build_trunk [$scan_port getNet] scan_en [list $port_x [expr {$core_bottom + 1.0}]] \
  $centre_y $slices BUFx12f_ASAP7_75t_L SIGNAL]
foreach slice $slices {
  lassign $slice name left right
  set bins [fan_out_bins [dict get $scan_branches $name] scan_en_${name} \
    [list $left $core_bottom $right $core_top] 8 4 BUFx8_ASAP7_75t_L scan_en_*]
  puts "scan_en: slice $name has $bins bins"
}
detailed_placement
estimate_parasitics -placement

# REPAIR AT SS
# Ports get buffers first, or repair leaves their nets alone. Slew,
# capacitance and fanout come next, then
# setup with the scan flops, clock gates, derates and uncertainty in place.
# Hold waits for the clock tree.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
repair_design -slew_margin 10 -cap_margin 10
# Only the worst path of each endpoint group is repaired, and the passes are
# bounded: the trial netlist misses by about 2 ns in its RTL, which no resizer
# closes, and repairing every failing endpoint ran for hours.
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_timing_summary detail
report_design_area

write_db $build/detail.odb
