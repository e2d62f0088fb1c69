foreach name {UNITS_DB UNITS_TSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 2
  }
}
if {![file readable $::env(UNITS_DB)]} {
  puts "FAIL no database $::env(UNITS_DB)"
  exit 2
}
read_db $::env(UNITS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL $::env(UNITS_DB) holds no block"
  exit 2
}
set dbu [$block getDbUnitsPerMicron]

# UNIT NAMES
# Top-level instances keep their hierarchy, so their scope names the unit.
set top_units {
  u_input input
  u_window window
  u_gradcov gradcov
  u_dispatch dispatch
  u_regs regs
  u_tap tap
  u_bist bist
  u_frame frame
  u_core_reset frame
  u_ctrl_reset frame
  u_linebuf linebuf
  u_output output
}

# Inside a lane only registers keep a name. Registers that drive a port of a
# sub-unit are named after the lane signal, so these are listed with the unit
# that holds them in the RTL.
set lane_units {
  u_solver solver  beta0 solver  beta_x solver  beta_y solver  solve_done solver  solve_done_ctx solver
  u_moments moments  moments moments  rhs moments
  u_weight weight  table_addr weight  table_read weight
  u_refine refine  steer_c refine  steer_done refine  steering refine
  u_jobs jobs  u_results jobs  job_out_valid jobs  job_out_lane jobs  job_out_beat jobs  job_out_data jobs
  assembling jobs  complete_buffer jobs  pending jobs  pending_buffer jobs  pass1_valid jobs  pass1_buffer jobs
  pass2_valid jobs  pass2_buffer jobs  pass2_offset jobs  running jobs  slot_cycle jobs  solve_valid jobs
  solve_flags jobs  tap_select jobs  reset_open jobs
  u_table table  tbl_rdata table  bist_fail table  bist_fail_addr table
}

if {[info exists ::env(UNITS_EDIT)] && $::env(UNITS_EDIT) ne ""} {
  source $::env(UNITS_EDIT)
}
array set top_unit $top_units
array set lane_unit $lane_units

# CLASSES BY NAME
# Cells the flow inserted carry their own names. Buffers are walked through but
# keep their class. Fill, taps and end caps are left out of the table.
proc cell_class {name master} {
  set type [$master getType]
  set cell [$master getName]
  if {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]
      || [regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    return physical
  }
  if {[regexp {^(clkbuf_|clkload|core_clk_|ctrl_clk_|jtag_tck_|clock_far_)} $name] || [regexp {\.u_icg$} $name]} {
    return clock
  }
  if {[regexp {^scan_(en_|lockup_|out_gate_)} $name]} {
    return scan
  }
  set local [lindex [split $name /] end]
  if {[regexp {^hold[0-9]+$} $local]} {
    return hold
  }
  if {[regexp {^(wire|load_slew|rebuffer|input|output|split|max_cap|max_length|fanout)[0-9]+$} $local]} {
    return repair
  }
  return logic
}

proc register_base {local} {
  if {[regexp {^([A-Za-z0-9_]+)[./]} $local -> base]} {
    return $base
  }
  regsub {(\[[0-9]+\])*_reg$} $local {} base
  return $base
}

# INSTANCES
# Each instance gets a scope (lane0 to lane3, a top-level unit or top) and,
# where its name tells, a unit. Unnamed logic is left for the walk.
set ids {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set class [cell_class $name $master]
  if {$class eq "physical"} {
    incr physical
    continue
  }
  set id [$inst getId]
  lappend ids $id
  set inst_of($id) $inst
  set name_of($id) $name
  set cell_of($id) [$master getName]
  set macro($id) [$master isBlock]
  set class_of($id) $class
  set seed($id) 0
  set scope($id) top
  set unit($id) ""
  set how($id) ""
  if {$class ne "logic"} {
    set unit($id) $class
    set how($id) name
    continue
  }

  set register [expr {$macro($id) || [regexp {_reg$} $name]}]
  if {[regexp {^gen_lane\[([0-9]+)\]\.u_lane/(.*)$} $name -> lane local]} {
    set scope($id) lane$lane
    if {$register} {
      set base [register_base $local]
      if {[info exists lane_unit($base)]} {
        set unit($id) lane${lane}_$lane_unit($base)
        set how($id) name
        set seed($id) 1
      }
    }
  } elseif {[regexp {^(u_[a-z_]+)/(.*)$} $name -> module local]} {
    set scope($id) $module
    if {[info exists top_unit($module)]} {
      set unit($id) $top_unit($module)
      set how($id) name
      set seed($id) $register
    }
  }
  if {$macro($id) && $unit($id) eq "linebuf"} {
    set unit($id) linebuf_sram
  }
}

# CONNECTIVITY
# Data pins only, so the walk leaves out clocks, scan enables and scan inputs.
set skipped_pins {CLK clk SE SI}
foreach id $ids {
  set inputs {}
  set outputs {}
  foreach iterm [$inst_of($id) getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set net_id [$net getId]
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend outputs $net_id
      set driver($net_id) $id
    } elseif {[[$iterm getMTerm] getName] ni $skipped_pins} {
      lappend inputs $net_id
      lappend sinks($net_id) $id
    }
  }
  set inputs_of($id) $inputs
  set outputs_of($id) $outputs
}

# A cell can take a unit if it is unnamed logic of the seed's lane or of the
# top level. Buffers pass the walk on and keep their class.
proc claim {id seed_scope} {
  global class_of scope unit
  if {$scope($id) ne $seed_scope && $scope($id) ne "top"} {
    return 0
  }
  if {$class_of($id) in {hold repair}} {
    return 1
  }
  return [expr {$class_of($id) eq "logic" && $unit($id) eq ""}]
}

# BACKWARD WALK
# Breadth-first from every register and macro at once, so a cell takes the
# unit of the nearest register it feeds.
set front {}
foreach id $ids {
  if {$seed($id)} {
    lappend front $id
    set walk_unit($id) $unit($id)
    set walk_scope($id) $scope($id)
  }
}
while {[llength $front] > 0} {
  set next {}
  foreach id $front {
    foreach net $inputs_of($id) {
      if {![info exists driver($net)]} continue
      set cell $driver($net)
      if {[info exists walk_unit($cell)] || ![claim $cell $walk_scope($id)]} continue
      set walk_unit($cell) $walk_unit($id)
      set walk_scope($cell) $walk_scope($id)
      if {$class_of($cell) eq "logic"} {
        set unit($cell) $walk_unit($id)
        set how($cell) backward
      }
      lappend next $cell
    }
  }
  set front $next
}

# FORWARD WALK
# Logic that feeds no register (outputs, clock-gate enables) takes the unit of
# the nearest register driving it.
array unset walk_unit
array unset walk_scope
set front {}
foreach id $ids {
  if {$seed($id)} {
    lappend front $id
    set walk_unit($id) $unit($id)
    set walk_scope($id) $scope($id)
  }
}
while {[llength $front] > 0} {
  set next {}
  foreach id $front {
    foreach net $outputs_of($id) {
      if {![info exists sinks($net)]} continue
      foreach cell $sinks($net) {
        if {[info exists walk_unit($cell)]} continue
        if {$scope($cell) ne $walk_scope($id) && $scope($cell) ne "top"} continue
        if {$class_of($cell) ni {logic hold repair} || $seed($cell)} continue
        set walk_unit($cell) $walk_unit($id)
        set walk_scope($cell) $walk_scope($id)
        if {$class_of($cell) eq "logic" && $unit($cell) eq ""} {
          set unit($cell) $walk_unit($id)
          set how($cell) forward
        }
        lappend next $cell
      }
    }
  }
  set front $next
}

# TABLE
set channel [open $::env(UNITS_TSV) w]
puts $channel [join {kind name cell unit how x0 y0 x1 y1} \t]
set die [$block getDieArea]
puts $channel [join [list die [$block getName] - die - \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \t]

foreach id $ids {
  set box [$inst_of($id) getBBox]
  set kind [expr {$macro($id) ? "macro" : "cell"}]
  set name_unit [expr {$unit($id) eq "" ? "none" : $unit($id)}]
  set name_how [expr {$how($id) eq "" ? "-" : $how($id)}]
  puts $channel [join [list $kind $name_of($id) $cell_of($id) $name_unit $name_how \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \t]
}

set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel [join [list pin [$bterm getName] - pins - \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \t]
      incr pins
    }
  }
}
close $channel

# COUNTS
array set count {}
array set count_how {}
set logic 0
set unattributed 0
set macros 0
foreach id $ids {
  set key [expr {$unit($id) eq "" ? "none" : $unit($id)}]
  if {$macro($id)} {
    incr macros
    set key "$key (macro)"
  }
  if {![info exists count($key)]} {
    set count($key) 0
  }
  incr count($key)
  if {$class_of($id) eq "logic" && !$macro($id)} {
    incr logic
    if {$unit($id) eq ""} {
      incr unattributed
    }
    set how_key [expr {$how($id) eq "" ? "none" : $how($id)}]
    if {![info exists count_how($how_key)]} {
      set count_how($how_key) 0
    }
    incr count_how($how_key)
  }
}
foreach key [lsort [array names count]] {
  puts [format "unit %-24s %7d" $key $count($key)]
}
foreach key {name backward forward none} {
  if {[info exists count_how($key)]} {
    puts [format "logic by %-9s %7d" $key $count_how($key)]
  }
}
puts "left out: $physical fill, tap and end-cap cells; $pins pin shapes written"

set share [expr {$logic == 0 ? 100.0 : 100.0 * $unattributed / $logic}]
if {$logic == 0 || $share > 5.0} {
  set shown 0
  foreach id $ids {
    if {$class_of($id) eq "logic" && $unit($id) eq "" && $shown < 10} {
      puts "  no unit: $name_of($id) ($cell_of($id))"
      incr shown
    }
  }
  puts [format "FAIL %d of %d logic cells (%.2f%%) have no unit, more than 5%%" $unattributed $logic $share]
  exit 1
}
puts [format "PASS %d of %d logic cells (%.2f%%) have no unit" $unattributed $logic $share]
