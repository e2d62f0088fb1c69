source $::env(FLOW)/setup.tcl
set ::clock_tree_built 1
read_stage $build/droute.odb

# FILL
# Filler closes the rows. Decap is left out: its cells were not placed before
# routing, and dropped in now they can break spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement -verbose

# CHECKS AND FIGURES
check_antennas
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_timing_summary final
report_design_area

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
