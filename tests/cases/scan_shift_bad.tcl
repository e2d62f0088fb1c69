# Chain 5 skips its first flop: the net that feeds the first flop's scan input
# also drives the second flop's scan input, so the chain measures one flop short.
# Both searches pass through the port and hold buffers that repair may have
# inserted; r18's database has one between the first and second flop.
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[5]}] getNet]
set first ""
while {$first eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} { set first [$iterm getInst] }
    if {$pin eq "A" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$first eq ""} {
    if {$next eq ""} { error "scan_in\[5\] reaches no scan input" }
    set net $next
  }
}
set net_out [[$first findITerm QN] getNet]
set second ""
while {$second eq ""} {
  set next ""
  foreach iterm [$net_out getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} { set second $iterm }
    if {$pin eq "A" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$second eq ""} {
    if {$next eq ""} { error "the first flop of chain 5 reaches no scan input" }
    set net_out $next
  }
}
$second disconnect
$second connect $net
