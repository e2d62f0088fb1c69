source $::env(FLOW)/setup.tcl
read_db $build/droute.odb

# PARASITICS OF THE ROUTED WIRES
# Extraction drops the router's patches from the database, so this session
# writes only the SPEF for the ECO stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/droute.spef
