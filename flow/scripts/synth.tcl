yosys -import

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
set dont_use $::env(SYNTH_DONT_USE)

# LIBRARIES
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -lib -overwrite $lib
}

# ELABORATION
# The hardened bank stays a black box at the top, where its placed views stand in for it.
set slang_args [list -D SYNTHESIS --top $level --compat=vcs --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# COARSE SYNTHESIS
# The stock full-adder map gives slow ripple chains on ASAP7, so adders go through a Kogge-Stone
# carry network and the intermediate ABC pass is skipped.
synth -flatten -top $level -run :fine
opt -purge
synth -top $level -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# FLIP-FLOPS
# Registers are named after the signals they drive, so that paths and ECOs can find them.
# Flip-flops come from the first flavour only. DFFHQx4 has no scan twin, so it is kept out.
yosys rename -wire t:\$_*DFF*
set dff_args {}
foreach pattern $dont_use {
    lappend dff_args -dont_use $pattern
}
dfflibmap -liberty [lindex $::env(SYNTH_DFF_LIBS) 0] {*}$dff_args
opt
setundef -zero

# LOGIC MAPPING
# The delay-oriented ABC script with all three flavours. The script has no {D}, so the period given
# with -D does not steer the mapping.
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(SYNTH_DRIVER)"
puts $file "set_load $::env(SYNTH_LOAD_FF)"
close $file

set script $out_dir/abc.script
set file [open $script w]
puts $file "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $file

set abc_args [list -script $script -constr $constraints -D $::env(SYNTH_PERIOD_PS)]
foreach lib $::env(SYNTH_LIBS) {
    lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$dff_args

# CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)
opt_clean -purge

# REPORTS AND NETLIST
set lib_args {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    lappend lib_args -liberty $lib
}
tee -o $out_dir/reports/synth_check.rpt check
tee -o $out_dir/reports/synth_stat.rpt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v.next

# The front end lists a black box's local parameters on its instances. The block's views have
# none, and the layout tools read no overrides, so they are dropped.
set file [open $out_dir/synth.v.next]
set netlist [read $file]
close $file
foreach module $::env(SYNTH_BLACKBOXES) {
    regsub -all "\n  $module #\\(\n(    \\.\[^\n\]*\n)*  \\) " $netlist "\n  $module " netlist
}
set file [open $out_dir/synth.v.next w]
puts -nonewline $file $netlist
close $file
