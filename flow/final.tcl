source $::env(FLOW)/setup.tcl
read_db $build/eco.odb

# FILL
# Filler closes the rows. Decap is left out: its cells were not placed before
# routing, and dropped in now they can break spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement -verbose

# ANTENNAS
# The technology LEF has no antenna rules, so this finds nothing to judge.
check_antennas

report_design_area
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
