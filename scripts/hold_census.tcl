# Hold-buffer census of one level, one mode, at the fast corner (OpenSTA, sta).
#
# Writes, under OUT_DIR:
#   buffers.tsv      every hold buffer (instance name hold*), with the pins that it feeds through
#                    other hold buffers (its endpoints); written only when WRITE_BUFFERS is 1
#   MODE_DERATE.json the worst hold path to each of those endpoints, in the timer's JSON format,
#                    with the constraints' derates (DERATE=1) or with every derate removed (DERATE=0)
# scripts/hold_census.py reads them. Inputs: LIBS, NETLIST, SPEF, SDC, LEVEL, MODE, DERATE, OUT_DIR.
set out_dir $::env(OUT_DIR)
set mode $::env(MODE)
file mkdir $out_dir
foreach file [concat $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "FAIL: input $file is missing or empty"
        exit 1
    }
}
suppress_msg 1212
foreach lib $::env(LIBS) {
    read_liberty $lib
}
suppress_msg 198 199
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::sdc_no_drivers 0
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
if {!$::env(DERATE)} {
    unset_timing_derate
}

# BUFFERS AND THEIR ENDPOINTS
# A hold buffer's endpoints are the pins that it reaches through hold buffers alone.
set buffers [get_cells -filter "name =~ hold*" *]
if {[llength $buffers] == 0} {
    puts "FAIL: no hold buffers (instances named hold*) in $::env(NETLIST)"
    exit 1
}
proc endpoints_of {cell} {
    set found {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -of_objects $output]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set owner [get_cells -of_objects $load]
            if {[string match hold* [get_name $owner]]} {
                lappend found {*}[endpoints_of $owner]
            } else {
                lappend found [get_full_name $load]
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                lappend found [get_full_name $port]
            }
        }
    }
    return [lsort -unique $found]
}
set endpoints {}
set rows {}
foreach cell $buffers {
    set reach [endpoints_of $cell]
    if {[llength $reach] == 0} {
        puts "FAIL: hold buffer [get_name $cell] feeds no endpoint"
        exit 1
    }
    lappend rows "[get_name $cell]\t[get_property $cell ref_name]\t[join $reach { }]"
    lappend endpoints {*}$reach
}
set endpoints [lsort -unique $endpoints]
if {$::env(WRITE_BUFFERS)} {
    set file [open $out_dir/buffers.tsv w]
    puts $file [join $rows \n]
    close $file
}
puts "hold buffers [llength $buffers], endpoints [llength $endpoints]"

# WORST HOLD PATH TO EACH ENDPOINT
# A timing check's pin (a flop, an SRAM or a hardened block) or an output port is reported with the
# worst hold path to it. A buffer that feeds a gate instead is judged by the worst hold path through
# that gate's pin, one report a pin, each headed by a line "through PIN".
set checks {}
set gates {}
foreach name $endpoints {
    if {[string first / $name] < 0} {
        lappend checks [get_ports $name]
        continue
    }
    set pin [get_pins $name]
    if {[regexp {^(SDF|DFF|fakeram|tlb_bank)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend checks $pin
    } else {
        lappend gates $pin
    }
}
set tag [expr {$::env(DERATE) ? "derated" : "nominal"}]
report_checks -path_delay min -to $checks -group_path_count [expr {2 * [llength $checks]}] \
    -endpoint_path_count 1 -format json -fields {input_pin} > $out_dir/${mode}_$tag.json
set through $out_dir/${mode}_${tag}_through.txt
close [open $through w]
foreach pin $gates {
    set file [open $through a]
    puts $file "through [get_full_name $pin]"
    close $file
    report_checks -path_delay min -through $pin -format json -fields {input_pin} >> $through
}
puts "written $out_dir/${mode}_$tag.json ([llength $checks] endpoints) and $through ([llength $gates] pins)"
