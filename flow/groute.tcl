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
# their nets routed again incrementally. The hold margin is 20 ps: in r10 the
# worst hold slack went from +9.4 ps after this repair (at a 10 ps margin) to
# -4.2 ps on the routed, extracted wires, a loss of at least 13.6 ps that the
# routed database can repair only by threshold-voltage swaps.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 20
repair_timing -hold -hold_margin 20 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion_repair.rpt
estimate_parasitics -global_routing
report_timing_summary "global route after repair"

write_db $build/groute.odb
