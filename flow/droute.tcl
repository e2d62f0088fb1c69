source $::env(FLOW)/setup.tcl
read_db $build/groute.odb
set_cell_use

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
  -output_drc $build/droute_drc.rpt -verbose 1
write_db $build/droute.odb
