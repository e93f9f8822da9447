yosys -import

set level $::env(LEVEL)
set out_dir $::env(UNIT_DIR)
set dont_use $::env(SYNTH_DONT_USE)
file mkdir $out_dir

# LIBRARIES
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -lib -overwrite $lib
}

# ELABORATION
# The front end flattens the design unless told to keep the hierarchy, and every module is then
# marked so that no later pass flattens it either.
set slang_args [list -D SYNTHESIS --top $level --compat=vcs --ignore-assertions --keep-hierarchy]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level
setattr -mod -set keep_hierarchy 1 *

# COARSE SYNTHESIS
synth -top $level -run :fine
opt -purge
synth -top $level -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# FLIP-FLOPS
yosys rename -wire t:\$_*DFF*
set dff_args {}
foreach pattern $dont_use {
    lappend dff_args -dont_use $pattern
}
dfflibmap -liberty [lindex $::env(SYNTH_DFF_LIBS) 0] {*}$dff_args
opt
setundef -zero

# LOGIC MAPPING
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

# REPORT
set lib_args {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    lappend lib_args -liberty $lib
}
check -assert -mapped
tee -o $out_dir/unit_stat.rpt stat -top $level {*}$lib_args

# Below the level's own module, the buffers that insbuf puts between two ports are plain wires
# once the level is flat, so they are listed for the table to show apart.
tee -q -o $out_dir/port_buffers.rpt select -list {c:$auto$insbuf*}
