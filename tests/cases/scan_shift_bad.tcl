# Chain 5 skips its first flop: the scan input port also drives the second
# flop's scan input, so the chain measures one flop short.
set block [ord::get_db_block]
set port_net [[$block findBTerm {scan_in[5]}] getNet]
foreach iterm [$port_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { set first [$iterm getInst] }
}
set first_out [[$first findITerm QN] getNet]
foreach iterm [$first_out getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $port_net
  }
}
