read_db $::env(SCAN_DB)
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

set block [ord::get_db_block]
set chain_count 20

# CLOCK DOMAINS
# The clock port that a clock pin traces back to, through buffers, inverters
# and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
    }
    if {$next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

# The net behind repair buffers
proc gate_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# LINKS
# Everything a net reaches on the way to the next scan input or to a scan
# output: repair buffers, inverters, lockup latches and the test-mode gate.
# The link must end at exactly one place, or the chain forks.
proc follow {net} {
  set queue [list [list $net 0 {}]]
  set ends {}
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions latches
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend ends [list $bterm $inversions $latches] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend ends [list $inst $inversions $latches]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend queue [list [[$inst findITerm Q] getNet] $inversions [concat $latches [list $inst]]]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions $latches]
      } elseif {[string match INV* $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}] $latches]
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        if {[gate_source [[$inst findITerm B] getNet]] ne "test_mode"} { error "[$inst getName] is not gated by test_mode" }
        lappend queue [list [[$inst findITerm Y] getNet] $inversions $latches]
      }
    }
  }
  return $ends
}

# The database escapes the brackets that the netlist keeps inside an escaped name
proc netlist_name {inst} { return [string map {\\ {}} [$inst getName]] }

# TRACE
# A cell's sense is that of the bit it holds against the bit that entered at
# scan_in. Every cell passes its bit on from QN, so the sense turns at each.
set rows {}
set summary {}
set on_chain [dict create]
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { error "scan_in\[$chain\] drives nothing" }
  set net [$scan_in getNet]
  set sense 0
  set length 0
  set lockups 0
  set domains {}
  while 1 {
    set ends [follow $net]
    if {[llength $ends] != 1} {
      error "chain $chain after $length cells reaches [llength $ends] scan inputs or outputs, not one"
    }
    lassign [lindex $ends 0] next inversions latches
    foreach latch $latches {
      set domain [clock_root [[$latch findITerm CLK] getNet]]
      lappend rows [list $chain - lockup [netlist_name $latch] [[$latch getMaster] getName] $domain -]
      incr lockups
    }
    set sense [expr {($sense + $inversions) % 2}]
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} { error "chain $chain ends on [$next getName]" }
      break
    }
    if {[dict exists $on_chain $next]} { error "[$next getName] is on two chains or a loop" }
    dict set on_chain $next $chain
    set domain [clock_root [[$next findITerm CLK] getNet]]
    if {$domain eq ""} { error "no clock port found for [$next getName]" }
    if {$domain ni $domains} { lappend domains $domain }
    lappend rows [list $chain $length scan [netlist_name $next] [[$next getMaster] getName] $domain \
      [expr {$sense ? "inverted" : "true"}]]
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} { error "chain $chain stops at [$next getName], whose QN is open" }
    set sense [expr {1 - $sense}]
  }
  lappend summary [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $length $lockups \
    [expr {$sense ? "inverted" : "true"}] [join $domains ,]]
  incr lockup_total $lockups
}

set scan_cells 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_cells
  if {![dict exists $on_chain $inst]} { error "scan flop [$inst getName] is on no chain" }
}

# TABLES
proc table {file header rows} {
  set widths {}
  foreach word $header { lappend widths [string length $word] }
  foreach row $rows {
    set index 0
    foreach word $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $word])}]
      incr index
    }
  }
  foreach row [concat [list $header] $rows] {
    set line {}
    foreach word $row width $widths { lappend line [format "%-*s" $width $word] }
    puts $file [string trimright [join $line "  "]]
  }
}

set file [open $::env(SCAN_OUT) w]
puts $file "Scan chains of [$block getName], traced in [file tail $::env(SCAN_DB)]"
puts $file "$chain_count chains, $scan_cells scan cells, $lockup_total lockup latches"
puts $file "Shift with scan_en = 1 and test mode = 1. Each cell captures SI on the rising edge of its clock and"
puts $file "passes the bit on inverted from QN. A lockup latch is open while its clock is low. Sense is that of"
puts $file "the bit in a cell, or at scan_out, against the bit that entered at scan_in. Instance names are"
puts $file "those of the netlist."
puts $file ""
table $file {chain scan_in scan_out length lockups scan_out_sense domains} $summary
puts $file ""
table $file {chain position kind instance cell domain sense} $rows
close $file
puts "scan_chains: $chain_count chains, $scan_cells scan cells, $lockup_total lockup latches, written to $::env(SCAN_OUT)"
