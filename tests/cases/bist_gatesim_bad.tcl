# The two low address lines of line buffer 2 are crossed at the macro. March
# C- still passes on a good array, but the stuck-at cell at 0x35 is then
# reached at 0x36, so the first failing address is wrong.
set block [ord::get_db_block]
set macro [$block findInst {u_linebuf/u_sram_2.u_macro}]
if {$macro eq "NULL"} { error "no line buffer 2 macro" }
set low [$macro findITerm {addr_in[0]}]
set high [$macro findITerm {addr_in[1]}]
set low_net [$low getNet]
set high_net [$high getNet]
$low disconnect
$high disconnect
$low connect $high_net
$high connect $low_net
