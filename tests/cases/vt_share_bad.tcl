# Every cell of the core logic that has an SLVT twin takes it, which puts the
# share far above the limit.
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regsub {_(L|R)$} $name {_SL} twin]} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL"} { $inst swapMaster $master }
}
