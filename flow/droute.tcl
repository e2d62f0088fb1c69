source $::env(FLOW)/setup.tcl
read_db $build/groute.odb
set_cell_use
set_wire_parasitics

# DETAILED ROUTE
# The router takes M2 to M7 from the routing layers set above.
detailed_route -droute_end_iter 64 -output_drc $build/droute_drc.rpt -verbose 1
write_db $build/droute.odb
