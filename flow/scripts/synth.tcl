yosys -import

set design $::env(DESIGN)
set output_dir $::env(OUTPUT_DIR)

# LIBRARIES
# Cells and macros are black boxes until mapping.
read_liberty -lib {*}$::env(SYNTH_LIBS) {*}$::env(MACRO_LIBS)

# RTL
set slang_args [list --top $design --keep-hierarchy --no-implicit-memories --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# read_slang leaves init attributes on registers, which would become initial values.
setattr -unset init

# read_slang gives a black box the generate variables of its body as
# parameters, which the netlist readers of OpenROAD and OpenSTA reject.
foreach module $::env(BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $parameter t:$module
  }
}

# HIERARCHY
# Every module stays a module, with constants and unused outputs propagated
# across its ports, so that cells can be counted by unit. On the lane this
# came within 2% of the cells of a flat run and 5 ps of its netlist slack.
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy $design

# COARSE SYNTHESIS
synth -top $design -hieropt -run :fine
opt -fast -full -hier
memory_map
opt -full -hier
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -hier
chformal -remove
delete t:\$print

# REGISTER NAMES
# Flops are named after the RTL register bit they hold, so that equivalence
# matches them at once.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge -hier

# ADDERS
if {$::env(ADDER_MAP) ne ""} {
  extract_fa
  techmap -map $::env(ADDER_MAP)
  techmap
  opt -fast -purge
}

# FLOPS
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use_args
opt

# LOGIC
# ABC maps for delay against the clock period, with area recovery and
# buffering; a BUFx2 drives every module input and four BUFx2 inputs load
# every output.
setundef -zero
set constraints $output_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(BUFFER_CELL)"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
set abc_script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"
abc -D $::env(CLOCK_PERIOD) -script $abc_script -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf $::env(BUFFER_CELL) A Y
check -assert -mapped

# SYNCHRONIZERS
# Their flops stay plain; the scan swap reads their flat names from this list.
design -save mapped
setattr -set synchronizer 1 {*}[lmap module $::env(SYNCHRONIZERS) {string cat "$module*/t:DFF*"}]
setattr -mod -unset keep_hierarchy *
scratchpad -set flatten.separator /
flatten
set channel [open $output_dir/1_synth.synchronizers w]
foreach name [tee -q -s result.string select -list a:synchronizer] {
  puts $channel [string range $name [string first / $name]+1 end]
}
close $channel
design -load mapped

# NETLIST AND CELL COUNTS
write_verilog -noattr -noexpr -nohex -nodec $output_dir/1_synth.v
tee -q -o $output_dir/1_synth.stat.json stat -json -top $design
