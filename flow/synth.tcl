yosys -import

set build $::env(FLOW_BUILD)
set top $::env(DESIGN_TOP)

# libraries
foreach lib [list {*}$::env(SYNTH_LIBS) $::env(SYNTH_DFF_LIB) {*}$::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# design
set slang_args [list -D SYNTHESIS --top $top]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I $dir
}
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# memories to flops
# mapped before synth, because its opt_mem drops the constant bits 7:5 of u_chain.summary and
# renumbers the rest, and the flops would then carry the names of other RTL bits
yosys proc
memory_collect
memory_map
opt_clean

# generic synthesis
# no full-adder extraction and no early abc, since the kit's adder cells and a second mapping were slower at this clock
synth -top $top -flatten -noabc -extra-map $::env(SYNTH_ADDER_MAP)
opt_clean -purge

# register names
# name each flop after the register bit it drives, so that equivalence can pair them by name
yosys rename -wire -suffix _reg {t:$_DFF*} {t:$_SDFF*}

# flops
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt

# logic
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
abc {*}$liberty {*}$dont_use -D $::env(SYNTH_CLOCK_PS) -constr $build/abc.constr

# netlist clean-up
# internal buses are split, and the ports kept whole, so that the netlist's ports are the RTL's
splitnets
opt_clean -purge
hilomap -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(PASS_BUFFER)
check -assert -mapped

# results
set stat_libs [list -liberty $::env(SYNTH_DFF_LIB) {*}$liberty]
foreach lib $::env(MACRO_LIBS) {
  lappend stat_libs -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
