foreach name {CLOCK_DB FLOW ROOT PLATFORM_DIR BUILD_DIR TOP THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 2
  }
}
if {![file exists $::env(CLOCK_DB)]} {
  puts "FAIL no database $::env(CLOCK_DB)"
  exit 2
}

source $::env(FLOW)/setup.tcl
read_db $::env(CLOCK_DB)
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  source $::env(CLOCK_EDIT)
}

# TIMING SETUP
# The port budgets in the flow constraints follow the tree once it is built,
# so they are read after the parasitics are estimated.
set_wire_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]

set corner ss
set clocks {core_clk ctrl_clk jtag_tck}
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# TREE
# A port net that still drives its registers directly has no tree, and its
# latencies would describe nothing that will be built.
set block [ord::get_db_block]
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no port $clock"
    continue
  }
  set sinks [llength [[$port getNet] getITerms]]
  if {$sinks > 32} { fail "$clock drives $sinks pins straight from its port, so no tree is built" }
}

# INSERTION DELAY
# Each register clock pin's latency at the slow corner, midway between early
# and late, as the port budgets measure it. SRAM clock pins are left out.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set arrival [dict create]
foreach clock $clocks {
  if {![dict exists $latencies $clock]} {
    fail "$clock reaches no register clock pin"
    continue
  }
  set values {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {![dict exists $corners $corner]} continue
    set time [expr {1e12 * [dict get $corners $corner]}]
    lappend values $time
    dict set arrival [sta::sta_to_db_inst [$pin instance]] [list $clock $time]
  }
  if {![llength $values]} {
    fail "$clock has no latency at $corner"
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  puts [format "%-8s %6d registers  insertion delay min %6.1f  mean %6.1f  max %6.1f ps  global skew %6.1f ps" \
    $clock [llength $values] $low $mean $high [expr {$high - $low}]]
}

# PORT REGISTERS
# Registers on paths from or to the data and test ports, found by walking the
# netlist through logic up to the first sequential cell. Resets and scan_en
# are left out, because their paths are bounded without clock latency.
# Each register's arrival is held to the mean of its own clock, within 5% of
# the period or 30 ps, whichever is larger.
proc sequential {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}

proc walk {net direction} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    if {[dict size $seen] > 5000} {
      fail "the walk from [$net getName] passes more than 5000 nets"
      break
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[sequential $inst]} {
        lappend found $inst
        continue
      }
      foreach next [$inst getITerms] {
        if {$direction eq "forward" ? ![$next isOutputSignal] : ![$next isInputSignal]} continue
        if {[$next getNet] ne "NULL"} { lappend queue [$next getNet] }
      }
    }
  }
  return $found
}

set port_patterns {s_axis_* m_axis_* reg_* jtag_tms jtag_tdi jtag_tdo scan_in* scan_out*}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![llength [lmap pattern $port_patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
  if {[$bterm getNet] eq "NULL"} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  foreach inst [walk [$bterm getNet] $direction] {
    if {[dict exists $arrival $inst]} { dict lappend port_registers $inst $name }
  }
}
if {![dict size $port_registers]} {
  fail "no port register found"
}

set outside [dict create]
set worst [dict create]
dict for {inst ports} $port_registers {
  set instance [string map {\\ {}} [$inst getName]]
  lassign [dict get $arrival $inst] clock time
  if {![dict exists $means $clock]} continue
  set period [expr {1e12 * [[sta::find_clock $clock] period]}]
  set limit [expr {max(0.05 * $period, 30.0)}]
  dict set limits $clock $limit
  set offset [expr {$time - [dict get $means $clock]}]
  if {abs($offset) > $limit} { dict lappend outside $clock [list $offset $instance [lindex $ports 0]] }
  if {![dict exists $worst $clock] || abs($offset) > abs([lindex [dict get $worst $clock] 0])} {
    dict set worst $clock [list $offset $instance]
  }
  dict incr counts $clock
}
dict for {clock entry} $worst {
  lassign $entry offset instance
  set figure [format "%s: %d port registers, worst %+.1f ps from the mean at %s (limit %.1f ps)" \
    $clock [dict get $counts $clock] $offset $instance [dict get $limits $clock]]
  if {[dict exists $outside $clock]} { fail $figure } else { puts "PASS $figure" }
}

# The worst few of each clock are named
dict for {clock found} $outside {
  set found [lsort -real -decreasing -index 0 [lmap entry $found { list [expr {abs([lindex $entry 0])}] {*}$entry }]]
  foreach entry [lrange $found 0 7] {
    lassign $entry size offset instance port
    fail [format "port register %s (%s) arrives %+.1f ps from the %s mean, limit %.1f ps" \
      $instance $port $offset $clock [dict get $limits $clock]]
  }
  if {[llength $found] > 8} {
    fail [format "%d port registers of %s in all lie outside %.1f ps of the mean" [llength $found] $clock [dict get $limits $clock]]
  }
}

if {$failures} {
  puts "clock_report: $failures failures"
  exit 1
}
puts "PASS clock tree and port registers"
exit 0
