source $::env(FLOW)/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_verilog $build/1_synth.v
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

# UNITS
# Units are the top module's instances, found by module name in the netlist.
# Each lane is a module of its own from synthesis, so its cells carry the
# lane's instance name, and its kernel table is the one SRAM below it.
proc unit_instances {pattern} {
  set found {}
  set channel [open $::build/1_synth.v]
  set in_top 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $::top\\(" $line]} { set in_top 1 }
    if {$in_top && [string match endmodule* $line]} break
    if {$in_top && [regexp {^\s*\\?(\S+)\s+\\?(\S+)\s*\($} $line -> module name]} {
      if {[string match $pattern $module]} { lappend found [string map {[ \\[ ] \\]} $name] }
    }
  }
  close $channel
  return [lsort $found]
}

proc unit_cells {prefix} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[string first "$prefix/" [$inst getName]] == 0} { lappend cells $inst }
  }
  return $cells
}

# Flops are counted at their scan twin's size, because the scan swap comes
# after the floorplan.
proc placed_area {master} {
  set name [$master getName]
  if {[regsub {^DFFHQNx1_} $name {SDFHx1_} scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc unit_area {prefix} {
  set area 0.0
  foreach inst [unit_cells $prefix] {
    if {![[$inst getMaster] isBlock]} { set area [expr {$area + [placed_area [$inst getMaster]]}] }
  }
  return $area
}

set lanes [unit_instances {skr_lane*}]
set output_units [unit_instances {skr_output*}]
set lane_count [llength $lanes]
if {$lane_count != $::env(LANES)} {
  error "found $lane_count lane modules, expected LANES=$::env(LANES)"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set tables {}
foreach lane $lanes {
  set prefix "$lane/"
  set found {}
  foreach macro $macros {
    if {[string first $prefix [$macro getName]] == 0} { lappend found $macro }
  }
  if {[llength $found] != 1} { error "lane $lane holds [llength $found] SRAMs, expected one table" }
  lappend tables [lindex $found 0]
}
set line_buffers {}
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  if {$macro ni $tables} { lappend line_buffers $macro }
}
if {[llength $line_buffers] != 6} { error "found [llength $line_buffers] line buffers, expected 6" }

# OUTLINE
# The die is the frozen outline, 542.808 x 137.700 um with the core 1.08 um in
# from every edge, which holds the die area goal of 74,745 um2. It stays so as
# long as the design fills that core to 54% at most. A larger design gets a
# 4:1 core at 54% instead, so that the floorplan check and placement see the
# target density, and the sign-off goal check reports the larger die.
#
# The design's area counts cells at their scan size, plus an allowance for
# taps, hold and repair buffers and the clock tree, plus the SRAMs. The
# allowance is what t16f measured after global route: 38,924 um2 of cells
# and taps from 37,283 um2 of scan-sized cells (1.044), plus a little for the
# routed ECO. r08's 1.066 came with 17,000 hold buffers that the tree's hold
# repair no longer adds.
set utilization 0.54
set growth 1.045
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { set cell_area [expr {$cell_area + [placed_area [$inst getMaster]]}] }
}
set placed_cell_area $cell_area
set cell_area [expr {$cell_area * $growth}]
set sram [lindex $macros 0]
set sram_width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $sram_width * $sram_height}]
set design_area [expr {$cell_area + $macro_area}]

set frozen_width 540.648
set frozen_height 135.540
set needed_area [expr {$design_area / $utilization}]
set row_height 0.27
set site_width 0.054
if {$needed_area <= $frozen_width * $frozen_height} {
  set core_width $frozen_width
  set core_height $frozen_height
  puts "outline: the frozen core"
} else {
  set core_height [snap [expr {sqrt($needed_area / 4.0)}] [expr {2 * $row_height}]]
  set core_width [snap [expr {$needed_area / $core_height}] [expr {4 * $site_width}]]
  puts [format "outline: the design needs %.0f um2 of core at 54%%, more than the frozen core's %.0f um2" \
    $needed_area [expr {$frozen_width * $frozen_height}]]
}
set margin_x 1.08
set margin_y 1.08
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set core_area [expr {$core_width * $core_height}]
puts [format "outline: core %.3f x %.3f um, cells %.0f um2 (with growth), macros %.0f um2" \
  $core_width $core_height $cell_area $macro_area]
puts [format "outline: expected utilization %.1f%% at placement, %.1f%% with growth (target %.0f%%)" \
  [expr {100 * ($placed_cell_area + $macro_area) / $core_area}] [expr {100 * $design_area / $core_area}] \
  [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# SLICES
# Every slice gets the share of the core width that its placed area has of
# the block's, so each slice comes out at the block's density. A lane's area
# is its cells and its table, and the output assembler at the east end of the
# last slice counts with that lane. The front end and west end take the rest,
# but never less than the line buffer row plus room for the logic beside it.
# The lanes then share what is left in proportion.
set halo 1.08
set channel 6.48
set line_buffer_row [expr {3 * (2 * $sram_width + $channel + 2 * $halo) + 10.0}]
set lane_areas {}
foreach lane $lanes {
  set area [expr {[unit_area $lane] * $growth + $sram_width * $sram_height}]
  if {$lane eq [lindex $lanes end]} {
    foreach unit $output_units {
      set area [expr {$area + [unit_area $unit] * $growth}]
    }
  }
  lappend lane_areas $area
}
set lanes_area [tcl::mathop::+ {*}$lane_areas]
set front_share [expr {$core_width * ($design_area - $lanes_area) / $design_area}]
set lanes_room [expr {$core_width - max($front_share, $line_buffer_row)}]
set lane_widths {}
foreach area $lane_areas {
  lappend lane_widths [expr {floor($lanes_room * $area / $lanes_area / 0.216 + 1e-9) * 0.216}]
}
set lanes_width [tcl::mathop::+ {*}$lane_widths]
set slice_left [expr {$core_right - $lanes_width}]
set front_width [expr {$slice_left - $core_left}]
set front_area [expr {$design_area - $lanes_area}]
set densities [format "front %.1f%%, lanes" [expr {100 * $front_area / ($front_width * $core_height)}]]
foreach area $lane_areas width $lane_widths {
  append densities [format " %.1f%%" [expr {100 * $area / ($width * $core_height)}]]
}
puts [format "slices: west and front end %.3f um, lanes %s um" $front_width [lmap width $lane_widths {format %.3f $width}]]
puts "slices: expected density with growth $densities"

# MACROS
# Every SRAM stands against the north edge. The fakeram pins lie along its
# west edge in R0, and along its east edge when mirrored (MY). They are M4
# squares whose centres sit at 0.012 + 0.048 k um from the macro's origin,
# as the M4 tracks do from the die's, so the macros stand on a multiple of
# 0.048 um. Half a pitch off, no track passes through any pin and the router
# cannot reach them (DRT-0255).
set track_pitch 0.048
set macro_y [expr {floor(($core_top - $sram_height) / $track_pitch + 1e-9) * $track_pitch}]
proc place_sram {inst x orientation} {
  $inst setOrient $orientation
  $inst setLocation [um $x] [um $::macro_y]
  $inst setPlacementStatus FIRM
}

# The six line buffers stand at the west end in mirrored pairs. Within a pair
# the pins face each other across a channel wide enough for the hold buffers
# that every SRAM input needs. Pairs stand back to back, one halo apart.
set x $core_left
set pin_channels {}
foreach {first second} $line_buffers {
  place_sram $first $x MY
  set channel_left [expr {$x + $sram_width}]
  set x [expr {$channel_left + $channel}]
  place_sram $second $x R0
  lappend pin_channels [list $channel_left [expr {$channel_left + $channel}]]
  set x [expr {$x + $sram_width + 2 * $halo}]
}
set west_end $x
if {$west_end > $slice_left} { error "line buffers need $west_end um, more than the front end's $slice_left um" }

# Each table stands in the middle of its lane slice, pins to the west, where
# the job bus enters the slice and the lane's weight unit is placed.
set lane_slices {}
set x $slice_left
foreach lane $lanes table $tables width $lane_widths {
  lappend lane_slices [list $x [expr {$x + $width}]]
  set table_x [snap [expr {$x + ($width - $sram_width) / 2.0}] $site_width]
  place_sram $table $table_x R0
  lappend pin_channels [list [expr {$table_x - $channel / 2.0}] $table_x]
  set x [expr {$x + $width}]
}

# ROWS AND TAPS
# Taps stand at most 25 um apart, inside the 30 um that the well rule allows.
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# KEEP-OUTS
# The pin channels keep general logic out so that hold and repair buffers
# find room near the SRAM pins. The keep-out is soft, so those buffers can
# still be legalized there.
foreach channel_span $pin_channels {
  lassign $channel_span left right
  set keepout [odb::dbBlockage_create $block [um $left] [um [expr {$macro_y - $halo}]] [um $right] [um $core_top]]
  $keepout setSoft
}

# PINS
# Pixel input enters from the west and output leaves to the east, below the
# SRAMs. Register, test and scan ports, ctrl_clk and ctrl_rst_n use the west
# third of the south edge. core_clk enters at the middle of the south edge so
# that the trunk runs symmetric along the strip. core_rst_n enters beside it,
# because it gates s_axis_tready at the west edge and m_axis_tvalid at the
# east edge within one cycle.
set die_width [expr {$core_right + $margin_x}]
set side_top [expr {$macro_y - 2.0}]
set third [expr {$die_width / 3.0}]
set clock_x [expr {[snap [expr {$die_width / 2.0}] 0.048] + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0.048] -pin_size {0.024 0.096}
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$clock_x + 0.576}] 0.048] -pin_size {0.024 0.096}

set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:2-$side_top
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:2-$side_top
set_io_pin_constraint -pin_names [get_ports {reg_* jtag_* scan_* ctrl_clk ctrl_rst_n}] \
  -region bottom:2-$third
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 2

# LANE REGIONS
# Each lane's cells form a group with its slice as region. Global placement
# seeds the group in its slice and then drops it, so the regions guide the
# lanes and fence nothing.
foreach lane $lanes slice $lane_slices {
  set name [string map {\\ {} [ _ ] {} . _} $lane]
  lassign $slice left right
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $left] [um $core_bottom] [um $right] [um $core_top]
  set group [odb::dbGroup_create $region $name]
  foreach inst [unit_cells $lane] {
    if {![[$inst getMaster] isBlock]} { $group addInst $inst }
  }
}

# OUTPUT ASSEMBLER
# The output registers drive m_axis_ with 425 ps left outside, and
# m_axis_tready reaches their load enable directly, so the assembler is
# seeded at the east edge below the last table.
set output_left [expr {$core_right - 12.0}]
set region [odb::dbRegion_create $block output]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [um $output_left] [um $core_bottom] [um $core_right] [um [expr {$macro_y - $halo}]]
set group [odb::dbGroup_create $region output]
foreach unit $output_units {
  foreach inst [unit_cells $unit] { $group addInst $inst }
}

# RECORD
# The floorplan check reads the slices and margins from the database.
set slice_record [list front $core_left $slice_left]
foreach lane $lanes slice $lane_slices {
  lappend slice_record [string map {\\ {}} $lane] {*}$slice
}
odb::dbStringProperty_create $block floorplan_slices $slice_record
odb::dbDoubleProperty_create $block floorplan_utilization $utilization
odb::dbDoubleProperty_create $block floorplan_halo $halo

# GRID
source $::env(FLOW)/pdn.tcl

write_db $build/floorplan.odb
