# Chain 5 skips its first flop: the net that feeds the first flop's scan input
# also drives the second flop's scan input, so the chain measures one flop short.
# The search passes through the port and hold buffers that repair may have inserted.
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
set first_out [[$first findITerm QN] getNet]
foreach iterm [$first_out getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $net
  }
}
