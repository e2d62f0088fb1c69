foreach name {DIAG_DB DIAG_TSV FLOW ROOT PLATFORM_DIR BUILD_DIR TOP THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 2
  }
}
if {![file exists $::env(DIAG_DB)]} {
  puts "FAIL no database $::env(DIAG_DB)"
  exit 2
}
set count 2000
if {[info exists ::env(DIAG_COUNT)] && $::env(DIAG_COUNT) ne ""} {
  set count $::env(DIAG_COUNT)
}
if {![string is integer -strict $count] || $count < 1} {
  puts "FAIL DIAG_COUNT is $count, not a path count"
  exit 2
}

# LOAD AS THE DETAIL STAGE DOES
# Ideal clocks, flow constraints, the flow's wire RC and placement estimates.
# A release run may share the machine, so two threads at most.
source $::env(FLOW)/setup.tcl
set_thread_count [expr {min($::env(THREADS), 2)}]
read_stage $::env(DIAG_DB)
if {[info exists ::env(DIAG_EDIT)] && $::env(DIAG_EDIT) ne ""} {
  source $::env(DIAG_EDIT)
}
estimate_parasitics -placement
puts "placed timing:"
report_worst_slack -max -digits 1
report_tns -max -digits 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# UNITS
# Only registers and macros keep their RTL names inside a lane, so a path's
# unit is read from its start and end cells.
proc unit_of {instance} {
  if {$instance eq ""} { return {- port} }
  if {[regexp {^gen_lane\[(\d+)\]\.u_lane/(.*)$} $instance -> lane rest]} {
    set parts [split $rest ./]
    set unit [lindex $parts 0]
    if {$unit eq "u_refine" && [lindex $parts 1] eq "u_steer"} { set unit u_steer }
    if {![string match u_* $unit]} { set unit lane }
    return [list $lane $unit]
  }
  set unit [lindex [split $instance /.] 0]
  if {![string match u_* $unit]} { set unit top }
  return [list - $unit]
}

# PIN GEOMETRY AND FANOUT
proc db_term {pin} {
  if {[$pin is_top_level_port]} {
    return [list bterm [$::block findBTerm [get_full_name $pin]]]
  }
  return [list iterm [sta::sta_to_db_pin $pin]]
}

proc pin_xy {pin} {
  lassign [db_term $pin] kind term
  if {$term eq "NULL"} { fail "no database object for [get_full_name $pin]" }
  if {$kind eq "bterm"} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc net_of {pin} {
  lassign [db_term $pin] kind term
  if {$term eq "NULL"} { return NULL }
  return [$term getNet]
}

set fanouts [dict create]
proc fanout {net} {
  if {$net eq "NULL"} { return 0 }
  set name [$net getName]
  if {[dict exists $::fanouts $name]} { return [dict get $::fanouts $name] }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  dict set ::fanouts $name $loads
  return $loads
}

set extents [dict create]
proc net_extent {net} {
  if {$net eq "NULL"} { return 0.0 }
  set name [$net getName]
  if {[dict exists $::extents $name]} { return [dict get $::extents $name] }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set extent 0.0
  if {[llength $xs] > 1} {
    set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  }
  dict set ::extents $name $extent
  return $extent
}

# Wire and pin load of the net at the slow corner, in fF
proc loads_of {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} { return {0.0 0.0} }
  return [list [expr {[$net wire_capacitance ss max] * 1e15}] [expr {[$net pin_capacitance ss max] * 1e15}]]
}

proc cell_of {pin} {
  if {[$pin is_top_level_port]} { return port }
  return [get_property [$pin instance] ref_name]
}

# PATH WALK
# The first point is the launching pin, whose arrival holds the clock to
# output delay. Each later step from an input pin to an output pin of the same
# cell is a cell arc, and each step from a driver to a load on the same net is
# a wire. Any other step means the path was not read as expected, so the run
# stops.
proc walk {path_end label {stages_channel ""} {rank 0}} {
  set points [get_property $path_end points]
  if {[llength $points] < 2} { fail "$label: path of [llength $points] points" }
  set figures [dict create cell 0.0 net 0.0 wide_net 0.0 stages 0 largest -1.0 largest_fanout 0 \
    largest_net "" length 0.0 pins {}]
  set previous ""
  set index 0
  foreach point $points {
    set pin [$point pin]
    set name [get_full_name $pin]
    set arrival [ps [$point arrival]]
    if {![string is double -strict $arrival]} { fail "$label: no arrival at $name" }
    lassign [pin_xy $pin] x y
    set net [net_of $pin]
    set loads [fanout $net]
    set delay 0.0
    set kind start
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival previous_x previous_y previous_net
      set delay [expr {$arrival - $previous_arrival}]
      set same_cell [expr {![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
        && [get_full_name [$pin instance]] eq [get_full_name [$previous_pin instance]]}]
      if {[$pin is_driver] && $same_cell} {
        set kind cell
        dict set figures cell [expr {[dict get $figures cell] + $delay}]
        dict incr figures stages
      } elseif {[$pin is_load] && [$previous_pin is_driver] && $net ne "NULL" && $net eq $previous_net} {
        set kind net
        dict set figures net [expr {[dict get $figures net] + $delay}]
        if {$loads > 16} { dict set figures wide_net [expr {[dict get $figures wide_net] + $delay}] }
        if {$delay > [dict get $figures largest]} {
          dict set figures largest $delay
          dict set figures largest_fanout $loads
          dict set figures largest_net [$net getName]
        }
        dict set figures length [expr {[dict get $figures length] + abs($x - $previous_x) + abs($y - $previous_y)}]
      } else {
        fail "$label: step from [get_full_name $previous_pin] to $name is neither a cell arc nor a wire"
      }
    } else {
      if {![$pin is_driver] || ![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) } [$point tag] -> corner clock clock_edge]} {
        fail "$label: no launching clock at $name"
      }
      if {$corner ne "ss"} { fail "$label: timed at $corner, not at ss" }
      if {[$pin is_top_level_port]} {
        dict set figures start $arrival
      } else {
        set edge_time [[sta::find_clock $clock] time [expr {$clock_edge eq "^" ? "rise" : "fall"}]]
        set launch [ps [expr {$edge_time + [$path_end source_clk_latency]}]]
        set kind cell
        set delay [expr {$arrival - $launch}]
        dict set figures start $launch
        dict set figures cell $delay
        dict set figures stages 1
      }
    }
    dict lappend figures pins [list $pin [$point edge]]
    if {$stages_channel ne ""} {
      lassign [loads_of $pin] wire_load pin_load
      puts $stages_channel [join [list $rank $index $name [$point edge] $kind [cell_of $pin] $loads \
        [format %.2f $delay] [format %.2f $arrival] [format %.3f $x] [format %.3f $y] \
        [format %.2f [net_extent $net]] [format %.3f $wire_load] [format %.3f $pin_load]] \t]
    }
    lappend xs $x
    lappend ys $y
    set previous [list $pin $arrival $x $y $net]
    incr index
  }
  dict set figures arrival [ps [$path_end data_arrival_time]]
  dict set figures required [ps [$path_end data_required_time]]
  dict set figures slack [ps [$path_end slack]]
  dict set figures width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  dict set figures height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set total [expr {[dict get $figures start] + [dict get $figures cell] + [dict get $figures net]}]
  if {abs($total - [dict get $figures arrival]) > 0.05} {
    fail [format "%s: start, cells and wires add to %.2f ps, arrival is %.2f ps" $label $total [dict get $figures arrival]]
  }
  return $figures
}

# WORST ENDPOINTS
# One path per endpoint. Each path group gives its own worst list, so the
# lists are merged by slack and cut.
set path_ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set path_ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $path_ends]
if {[llength $path_ends] < $count} {
  fail "only [llength $path_ends] setup endpoints were found, $count are needed"
}
set path_ends [lrange $path_ends 0 [expr {$count - 1}]]

proc group_of {path_end} {
  if {[$path_end is_path_delay]} { return max_delay }
  return [get_name [$path_end target_clk]]
}

set stages_file [file rootname $::env(DIAG_TSV)]_stages.tsv
set zero_stages_file [file rootname $::env(DIAG_TSV)]_zero_stages.tsv
set stage_columns {rank index pin edge kind cell fanout delay_ps arrival_ps x_um y_um net_um wire_ff pin_ff}
proc open_table {path} {
  if {[catch {file mkdir [file dirname $path]; open $path w} channel]} { fail "cannot write $path: $channel" }
  return $channel
}
set stages_channel [open_table $stages_file]
puts $stages_channel [join $stage_columns \t]
set rows {}
set rank 0
foreach path_end $path_ends {
  incr rank
  set endpoint [get_full_name [$path_end pin]]
  set placed [walk $path_end "path $rank to $endpoint" $stages_channel $rank]
  set launch [lindex [dict get $placed pins] 0 0]
  set start_instance [expr {[$launch is_top_level_port] ? "" : [get_full_name [$launch instance]]}]
  set end_instance [expr {[[$path_end pin] is_top_level_port] ? "" : [get_full_name [[$path_end pin] instance]]}]
  lassign [unit_of $end_instance] end_lane end_unit
  lassign [unit_of $start_instance] start_lane start_unit
  set crossing [expr {$end_lane ne $start_lane || $end_unit ne $start_unit ? "yes" : "no"}]
  lappend rows [list $rank [$path_end pin] $endpoint [get_full_name $launch] $end_lane $end_unit $start_lane $start_unit \
    $crossing [group_of $path_end] $placed]
}
close $stages_channel
puts "placed: $count paths read, worst [format %.1f [dict get [lindex $rows 0 end] slack]] ps,\
  last [format %.1f [dict get [lindex $rows end end] slack]] ps"

# WITHOUT WIRES
# The estimator refuses a wire capacitance of zero and then keeps the old
# parasitics, so the wires get 1e-9 fF and 1e-9 kohm per micron. The vias
# keep their resistance, which leaves a few hundredths of a ps on each net.
# Each path is then timed again through the same pins and edges. The path
# ends of the first timing are freed by the update, so only pins are kept.
set_wire_rc -signal -resistance 1e-9 -capacitance 1e-9
set_wire_rc -clock -resistance 1e-9 -capacitance 1e-9
estimate_parasitics -placement
puts "timing without wires:"
report_worst_slack -max -digits 1
report_tns -max -digits 0

proc same_path {pins} {
  set arguments [list -from [lindex $pins 0 0]]
  foreach entry [lrange $pins 1 end-1] {
    lassign $entry pin edge
    lappend arguments [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [list $pin]
  }
  lassign [lindex $pins end] pin edge
  lappend arguments [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}] [list $pin]
  return [find_timing_paths -path_delay max {*}$arguments]
}

set zero_channel [open_table $zero_stages_file]
puts $zero_channel [join $stage_columns \t]
set tsv [open_table $::env(DIAG_TSV)]
puts $tsv [join {rank endpoint startpoint end_lane end_unit start_lane start_unit crossing group
  slack_ps arrival_ps required_ps launch_ps cell_ps net_ps net_fanout16_ps stages
  largest_net_ps largest_net_fanout largest_net span_x_um span_y_um length_um
  zero_endpoint_slack_ps zero_slack_ps zero_arrival_ps zero_required_ps zero_cell_ps zero_net_ps} \t]
set written 0
foreach row $rows {
  lassign $row rank endpoint_pin endpoint startpoint end_lane end_unit start_lane start_unit crossing group placed
  set again [same_path [dict get $placed pins]]
  if {[llength $again] != 1} { fail "path $rank to $endpoint: [llength $again] paths without wires, 1 expected" }
  set zero [walk [lindex $again 0] "path $rank to $endpoint without wires" $zero_channel $rank]
  set zero_endpoint [get_property $endpoint_pin slack_max]
  if {![string is double -strict $zero_endpoint]} { fail "path $rank to $endpoint: no endpoint slack without wires" }
  set values [list $rank $endpoint $startpoint $end_lane $end_unit $start_lane $start_unit $crossing $group]
  foreach key {slack arrival required start cell net wide_net} {
    lappend values [format %.2f [dict get $placed $key]]
  }
  lappend values [dict get $placed stages] [format %.2f [dict get $placed largest]] \
    [dict get $placed largest_fanout] [string map {\\ {}} [dict get $placed largest_net]] \
    [format %.3f [dict get $placed width]] [format %.3f [dict get $placed height]] \
    [format %.3f [dict get $placed length]] [format %.2f $zero_endpoint]
  foreach key {slack arrival required cell net} {
    lappend values [format %.2f [dict get $zero $key]]
  }
  puts $tsv [join $values \t]
  incr written
}
close $tsv
close $zero_channel

if {$written != $count} { fail "$written rows written, $count expected" }
puts "path_diagnosis: $written rows in $::env(DIAG_TSV), stages in $stages_file and $zero_stages_file"
exit 0
