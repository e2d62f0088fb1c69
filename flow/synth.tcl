yosys -import

set top $::env(TOP)
set out $::env(BUILD_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# LVT comes first, so flops and clock gates map there. Synthesis sees the
# slow corner, because setup is closed at SS.
set vt_tags {L R SL}
set libs {}
foreach tag $vt_tags {
  set vt [dict get {L LVT R RVT SL SLVT} $tag]
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
}
set sram_lib $lib_dir/fakeram7_256x32.lib
foreach lib [concat $libs [list $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Flops map to DFFHQNx1 only, which has a scan twin (SDFHx1). DFFHQx4 has none.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQx4* DFFLQNx2* DFFLQNx3*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ
set files [split [string trim [read [open $::env(RTL_LIST)]]] "\n"]
read_slang -D SYNTHESIS --top $top -G LANES=$::env(LANES) --keep-hierarchy --ignore-assertions {*}$files
setattr -unset init
hierarchy -check -top $top

# MEMORIES
# Register arrays become flip-flops before any optimization. Left to the memory
# passes, u_solver.chain_flag lost the bit of its constant last element, and the
# sign-off rtl check could no longer pair its flip-flops, or the converters
# behind them, with the RTL's registers.
yosys proc
memory_map

# HIERARCHY
# Modules come out of the reader uniquified as NAME$PATH. A unit is a module
# with no other module on its path, so every lane stays a module of its own
# and its cells keep the lane's instance name. State machines keep their RTL
# encoding, since the mode constraints name the test port's state bits.
synth -top $top -nofsm -run :fine

# The schedule's registered selects and direct flags hold a few identical ROM
# columns. They keep one flip-flop each, since a merged twin leaves an RTL
# register without a netlist partner in the sign-off rtl check.
setattr -set keep 1 {w:*_select} {w:*_direct} %u {%ci1:+[Q]} {t:$*dff*} %i
set modules [lsearch -all -inline -glob [tee -q -s result.string select -list-mod *] {*$*}]
set paths {}
foreach module $modules {
  dict set paths $module [lindex [split $module \$] end]
}
set units {}
dict for {module path} $paths {
  set inner 0
  dict for {other other_path} $paths {
    if {$other ne $module && [string first "$other_path." $path] == 0} { set inner 1 }
  }
  if {!$inner} { lappend units $module }
}
foreach module $units {
  setattr -mod -set keep_hierarchy 1 $module
}

# The solver's arithmetic units, the steering units and the refinement are
# kept apart too. Mapped with the whole lane, ABC's area recovery relaxed each
# cone to the slowest one in the lane, the refinement's multiplier. Kept
# apart, each is mapped against its own paths. Placed setup was -185.1 ps with
# the lane in one piece (t15c), -111.7 ps with the arithmetic units apart
# (t16b), -28.1 ps with every lane unit apart (t16c, 44,169 um2 of cells) and
# -3.3 ps with the refinement apart as well (t16d, 42,823 um2).
set kept_units {skr_ftp skr_frecip skr_int_to_float skr_steer skr_lane_refine}
foreach module $modules {
  if {[lindex [split $module \$] 0] in $kept_units} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
synth -top $top -nofsm -flatten -noabc -run coarse:fine

# MAPPING
# No full-adder cell map: the stock FAx1/HAxp5 map was slower at SS than what
# ABC builds from gates. Carry chains take the Kogge-Stone lookahead instead.
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -nofsm -noabc -extra-map $adder_map -run fine:check
opt -purge

# Flops take the names of the registers they hold, so that constraints and
# equivalence can name them.
yosys rename -wire -suffix _reg {t:$_*DFF*}
techmap -map $::env(PLATFORM_DIR)/yoSys/cells_latch_L.v
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

# ABC runs one round of restructuring instead of the five in the stock speed
# script. Every round strashes a mapping whose area recovery has relaxed each
# cone to the slowest one in the unit, and the later rounds left the long
# adder paths slower. No delay target is given, because ABC sees each unit
# alone with its inputs arriving at zero, and a target let it slow down the
# paths from the SRAM read data.
set abc_script $out/abc.script
set channel [open $abc_script w]
puts $channel [join {
  "&get -n" "&st" "&dch" "&nf" "&st" "&syn2" "&if -g -K 6" "&synch2" "&nf" "&put"
  "buffer -p -c" "topo" "upsize -c" "dnsize -c"
} "\n"]
close $channel
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$lib_args -liberty $sram_lib
check -assert -mapped
write_verilog -noexpr -nohex -nodec $out/1_synth.v
