source $::env(FLOW)/setup.tcl
set ::clock_tree_built 1
read_stage $build/cts.odb
set_cell_use

# GLOBAL ROUTE
# Signals use M2 to M7 and clocks M4 to M7. A quarter of every layer is kept
# back for the detailed router, as the platform does.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary "global route"

# REPAIR ON ROUTED ESTIMATES
# Hold is repaired again on the router's wires. New cells are legalized and
# their nets routed again incrementally. The margin stays at 10 ps here: with
# incremental routing each hold buffer is routed as it goes in, and at 20 ps
# (13,474 endpoints under it) the repair ran an hour without finishing (r11's
# first start). The wider margin is taken at the tree instead.
# Slew is repaired to 25% under the limit. In r12, routed and extracted
# wires came out up to 23% slower than these estimates on lane 3's long
# nets, and 70 pins missed the 320 ps limit at SS with the 10% margin.
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion_repair.rpt
estimate_parasitics -global_routing
report_timing_summary "global route after repair"

write_db $build/groute.odb
