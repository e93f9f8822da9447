set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The kit's cells come first, so that the session's units are its ps and fF. Their timing groups on
# output pins are known and harmless.
suppress_message STA 1212
set corners slow
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set upper [string toupper $corner]
    foreach lib [concat $::env(${upper}_LIBS) $::env(${upper}_MACRO_LIBS)] {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}

# DESIGN
# A checkpoint carries its own LEF views.
if {[info exists input_db]} {
    read_db $input_db
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $level_dir/synth.v
    link_design $level
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
