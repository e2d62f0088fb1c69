# Timing of the ECO's database, read in a session of its own with the routed
# SPEF (the ECO changes no wire, so it still holds).
source $::env(FLOW)/setup.tcl
set ::clock_tree_built 1
read_stage $build/eco.odb
read_spef -corner ss $build/droute.spef
read_spef -corner ff $build/droute.spef
report_timing_summary "after ECO"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {cap slew} -digits 1 > $build/eco_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {cap slew} -digits 1 > $build/eco_hold.rpt
