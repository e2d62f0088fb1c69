source $::env(FLOW)/setup.tcl
read_db $build/groute.odb
set_cell_use
set_wire_parasitics

# DETAILED ROUTE
# The router takes M2 to M7 from the routing layers set above. It stops after
# iteration 8, the last before the router's first stubborn-tiles iteration.
# In r09 (8 threads) iterations 0 to 8 took the violations from 83,314 to 73,
# all on M3, with the router's peak at 33.2 GB; the stubborn-tiles iteration
# that followed grew from 31 GB to 46 GB in six minutes with no violation
# fixed, and the kernel stopped it, as it stopped r08's. The violations left
# are listed in droute_drc.rpt and judged by the sign-off command.
detailed_route -droute_end_iter 8 -output_drc $build/droute_drc.rpt -verbose 1
write_db $build/droute.odb
