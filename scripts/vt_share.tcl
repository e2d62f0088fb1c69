if {![info exists ::env(VT_DB)] || $::env(VT_DB) eq ""} {
  puts "FAIL no database given (set VT_DB)"
  exit 2
}
read_db $::env(VT_DB)
if {[info exists ::env(VT_EDIT)] && $::env(VT_EDIT) ne ""} {
  source $::env(VT_EDIT)
}

set limit 0.35
set block [ord::get_db_block]

# COUNT
# Macros, taps, fill and decaps carry no threshold choice, so they stay out of
# both counts.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
  if {[string match {ENDCAP*} [$master getType]] || [string match {PAD*} [$master getType]]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match {*_SL} $name]} { incr slvt }
}

if {$cells == 0} {
  puts "FAIL no standard cells in $::env(VT_DB)"
  exit 2
}

set share [expr {double($slvt) / $cells}]
set figure [format "SLVT %d of %d standard cells, %.2f%% (limit %.0f%%)" $slvt $cells [expr {100.0 * $share}] [expr {100.0 * $limit}]]
if {$share > $limit} {
  puts "FAIL $figure"
  exit 1
}
puts "PASS $figure"
exit 0
