source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
set top $::env(TOP)

# CORNERS
# Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF. The SRAM has a
# typical view only, which both corners read.
define_corners ss ff
foreach corner {ss ff} {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
}

proc read_stage {odb} {
  read_db $odb
  read_sdc $::env(ROOT)/constraints/flow.sdc
  set_wire_parasitics
}

# WIRES
# Signals route on M2 to M7, above the M1 pins, and leave M8 and M9 to the
# supply mesh. Clock nets are estimated on M5, where the tree is routed, and not at the
# platform's average clock wire, which is nearly three times as resistive.
proc set_wire_parasitics {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# CELLS
# The x1p and xp cells are barred as on the platform, except the HB delay
# cells, which hold repair needs. Scan flops and clock gates come only from
# the scan swap and the RTL. Flops stay at DFFHQNx1 so each has a scan twin.
proc set_cell_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
  unset_dont_use {HB*_ASAP7*}
}

# Setup is worst at SS and hold at FF, so the worst of both corners serves.
proc report_timing_summary {stage} {
  puts "$stage timing:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 0
  report_worst_slack -min -digits 1
  report_tns -min -digits 0
}
