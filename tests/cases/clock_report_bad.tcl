# Four hold buffers in front of the clock pin of the register behind
# m_axis_tdata[0], as a hold fix placed on the clock side by mistake. That
# port register then arrives well after the core_clk mean.
set register ""
foreach cell [get_fanin -to [get_ports {m_axis_tdata[0]}] -startpoints_only -only_cells -flat] {
  if {[string match {SDFH*} [get_property $cell ref_name]] || [string match {DFF*} [get_property $cell ref_name]]} {
    set register [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
  }
}
if {$register eq ""} { error "no register drives m_axis_tdata\[0\]" }
set location [$inst getLocation]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set count 0} {$count < 4} {incr count} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $register/CLK] \
    -buffer_name port_clock_delay_$count \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
puts "delayed the clock of $register"
