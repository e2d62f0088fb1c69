source $::env(FLOW)/setup.tcl
read_stage $build/stitch.odb
set_cell_use

set block [ord::get_db_block]

# LEGALIZE
# Stitching left the lockup latches on top of their flops.
detailed_placement
estimate_parasitics -placement
report_timing_summary stitched

# REPAIR AT SS
# Ports get buffers first, or repair leaves their nets alone, scan_en with
# its 24,000 SE pins among them. Slew, capacitance and fanout come next, then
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
