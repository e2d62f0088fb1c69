source $::env(FLOW)/setup.tcl
set ::clock_tree_built 1
read_stage $build/droute.odb
set_cell_use
set block [ord::get_db_block]

# ROUTED TIMING
# ASAP7 has one set of extraction rules, so both corners read one SPEF.
read_spef -corner ss $build/droute.spef
read_spef -corner ff $build/droute.spef
report_timing_summary routed

# REPAIR
# The last hold misses are repaired on the routed database. Setup misses are
# left alone here: they lie in the RTL, and a routed database gives the
# resizer too little room to close them. Every cell that repair leaves
# alone is locked, so legalization moves only new and resized cells.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -hold -hold_margin 5 -max_buffer_percent 2

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# REROUTE
# The nets of every new, resized or moved cell lose their wires and are
# routed again. The rest keep theirs. With nothing changed, the routed
# database passes through as it is.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $changed] nets rerouted"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
# A detailed_route call on a routed block starts again at iteration 0 over the
# whole block: on the platform's example design a second call, with nothing
# changed, ran four iterations in half the first call's time. So it stops
# after iteration 8 for the same reason as the detailed route stage.
if {[dict size $changed]} {
  detailed_route -droute_end_iter 8 -output_drc $build/eco_drc.rpt -verbose 1
}

write_db $build/eco.odb
