source $::env(FLOW)/setup.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every DFFHQNx1 becomes the SDFHx1 of its own threshold voltage. The test
# port's flops (DFFASRHQNx1, cleared by TRST) and the falling-edge TDO flops
# have no such twin and stay off the chains, as they must. The first stage of
# every synchronizer also stays a plain flop, so that no chain passes through
# it: the wrappers name it meta (skr_sync) and stage1 (skr_reset_sync).
set scan_enable [[$block findBTerm scan_en] getNet]
set first_stage {*meta_reg *meta*\]_reg *stage1_reg}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQNx1_} [$master getName] {SDFHx1_} scan_name]} continue
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $first_stage {
    if {[string match $pattern $name]} { set synchronizer 1 }
  }
  if {$synchronizer} {
    incr kept
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFHx1, $kept synchronizer first stages kept"

global_connect
write_db $build/scan.odb
