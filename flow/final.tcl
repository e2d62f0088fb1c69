source $::env(FLOW)/setup.tcl
read_db $build/mesh.odb

# FILL
# Filler closes the rows. Decap is left out: its cells were not placed before
# routing, and dropped in now they can break spacing to the wires. The placer
# fills each gap with the threshold-voltage implant of its neighbours, so it
# needs fillers of all three flavours: with LVT alone it stopped on r10's
# database with DPL-0050 (no fillers for RVTN).
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ANTENNAS
# The technology LEF has no antenna rules, so this finds nothing to judge.
check_antennas

report_design_area
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
