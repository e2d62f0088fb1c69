# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ctrl_clk -period 3759 [get_ports ctrl_clk]
create_clock -name jtag_tck -period 20000 [get_ports jtag_tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CROSSINGS
# The three clocks are asynchronous. Instead of clock groups, which would drop
# the paths, each crossing keeps a bound of the faster clock's period and no
# hold check. The synchronizers and handshakes make the rest safe.
foreach {launch capture bound} {
  core_clk ctrl_clk 943  ctrl_clk core_clk 943
  core_clk jtag_tck 943  jtag_tck core_clk 943
  ctrl_clk jtag_tck 3759 jtag_tck ctrl_clk 3759
} {
  set_max_delay -ignore_clock_latency $bound -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it carries twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# DRIVERS AND LOADS
set clock_ports [get_ports {core_clk ctrl_clk jtag_tck}]
set reset_ports [get_ports {core_rst_n ctrl_rst_n jtag_trst_n}]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set test_inputs [get_ports {jtag_tms jtag_tdi scan_en scan_in*}]
set test_outputs [get_ports {jtag_tdo scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $clock_ports $reset_ports]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $stream_inputs $reg_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
set_load 4 [concat $stream_outputs $reg_outputs]
set_load 10 $test_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 380 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_output_delay {*}$outside -max 380 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]
set_input_delay {*}$outside -max 425 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 425 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]

set outside [at_mean_arrival ctrl_clk]
set_input_delay {*}$outside -max 2070 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 2070 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# TDO leaves a falling-edge flop, so half a TCK period is spent inside.
set outside [at_mean_arrival jtag_tck]
set_input_delay {*}$outside -max 8000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$outside -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$outside -max 8000 [get_ports jtag_tdo]
set_output_delay {*}$outside -min 0 [get_ports jtag_tdo]

# SCAN
# The flow leaves scan_en and test mode free, so shift paths between flops
# get hold repair at FF. Chain ends are timed against the core clock. scan_en
# and test mode change only between shift and capture, at the tester's 5 ns,
# so they are bounded by that period less the scan port budget.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 380 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 380 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_max_delay -ignore_clock_latency 2750 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
set_max_delay -ignore_clock_latency 2750 -from [get_cells u_tap/test_mode_reg]

# RESETS
# Resets assert asynchronously and release through each domain's synchronizer.
# The pins are bounded to one period of their domain and get no hold check.
# The input delay only gives the path a launching clock. It has no reference
# pin, because the tree's latency would then count into the bound, which
# -ignore_clock_latency does not remove (430 ps on core_rst_n to m_axis_tvalid).
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ctrl_clk 0 [get_ports ctrl_rst_n]
set_input_delay -clock jtag_tck 0 [get_ports jtag_trst_n]
set_max_delay -ignore_clock_latency 943 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 3759 -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]
set_max_delay -ignore_clock_latency 20000 -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]
