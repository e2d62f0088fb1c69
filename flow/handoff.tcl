source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

set top $::env(TOP)
set out $::env(HANDOFF_DIR)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
file mkdir $out

# LIBRARIES
# A timing view is written with its own corner's libraries alone. With both
# corners loaded, write_timing_model gives the fast view the slow
# clock-to-output, which hides hold misses at the top. So this session does
# not use setup.tcl, which loads both.
if {$corner ne ""} {
  if {$corner ni {ss ff}} { error "handoff: unknown corner $corner" }
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
  }
  read_liberty $lib_dir/fakeram7_256x32.lib
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# NETLISTS AND ABSTRACT
# Written once, in the session without a corner. Tap and fill cells have no
# signal pins and stay out of the plain netlist. The netlist with supplies
# keeps them, since LVS needs their connections.
if {$corner eq ""} {
  set physical {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $seen $master]} continue
    dict set seen $master 1
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
  write_verilog -remove_cells $physical $out/$top.v
  write_verilog -include_pwr_gnd $out/$top.pg.v
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  exit
}

# PARASITICS
# Sign-off's extraction of the final layout is used when it is newer than the
# database. A routed database is extracted here with the platform's rules,
# and a placed one gets the placement estimate, which is only good for
# trying the hand-off before routing.
set spef $out/${top}_$corner.spef
set signoff_spef $::env(ROOT)/build/signoff/$top/parasitics/$tag.spef
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {[file exists $signoff_spef] && [file mtime $signoff_spef] > [file mtime $::env(HANDOFF_DB)]} {
  puts "handoff: parasitics from sign-off, $signoff_spef"
  file copy -force $signoff_spef $spef
} elseif {$routed} {
  puts "handoff: parasitics extracted with rcx_patterns.rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
} else {
  puts "handoff: the database is not routed, parasitics estimated from placement"
  set_routing_layers -signal M2-M7 -clock M4-M7
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# With the tree built, the core_clk port drives only its root buffer.
set clock_tree_built [expr {[llength [[[$block findBTerm core_clk] getNet] getITerms]] <= 2}]

# RESOLVED MODE CONSTRAINTS
# A session with HANDOFF_MODE reads that mode's SDC on this corner's
# parasitics and writes it back with every port budget as a number, so that
# the chip team can read it without the sign-off command's sdc.tcl.
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  if {$mode ni {func shift capture bist}} { error "handoff: unknown mode $mode" }
  read_sdc $::env(ROOT)/constraints/$mode.sdc
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  } else {
    puts "handoff: no clock tree, clocks stay ideal"
  }
  file mkdir $out/sdc
  write_sdc -no_timestamp $out/sdc/${top}_${mode}_$corner.sdc
  puts "handoff: wrote $out/sdc/${top}_${mode}_$corner.sdc"
  exit
}

# CONSTRAINTS
# Functional mode, without set_driving_cell, since write_timing_model would
# count the clock port's driving cell into every arc. The SPEF is read again
# after the SDC, because the timer keeps the net models it reduced while the
# port budgets measured the clock arrival, and set_load does not reach them.

file mkdir $out/work
set source [open $::env(ROOT)/constraints/func.sdc]
set sdc [open $out/work/func_model_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $sdc $line }
}
close $source
close $sdc
read_sdc $out/work/func_model_$corner.sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "handoff: no clock tree, clocks stay ideal"
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# TIMING VIEW
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
