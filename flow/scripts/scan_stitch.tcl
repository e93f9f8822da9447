# Scan chains by location. Each chain holds one clock domain, runs as a serpentine through its
# stripe of the layout, and starts and ends at the edge that holds the test pins. At the top, the
# first chains thread the hardened blocks' own chains. Where the level names a point for the chain
# ends (chain_end_point, in DBU), each chain ends at the flop of its stripe nearest that point among
# those that the second placement may move, so that timing-driven placement can still pull it
# toward the test pin.
set chain_count $::env(SCAN_CHAINS)
set test_edge [dict get {tlb_bank north sibuyan_tlb south} $level]

source flow/scripts/scan_nets.tcl

# SCAN FLOPS BY DOMAIN
set domains [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
        dict lappend domains [source_of [$inst findITerm CLK]] $inst
    }
}
dict for {domain members} $domains {
    puts "scan domain $domain: [llength $members] flops"
    if {[string first / $domain] >= 0 || $domain eq "none"} {
        error "scan flops clocked from $domain, not from a clock port"
    }
}

# A flop that samples a port or another domain's flop directly may be a synchronizer's first
# stage, so no chain ends on it.
proc may_end_chain {flop domain} {
    set origin [source_of [$flop findITerm D]]
    if {[string first / $origin] < 0} {
        return 0
    }
    set inst [[ord::get_db_block] findInst [lindex [split $origin /] 0]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        return [expr {[source_of [$inst findITerm CLK]] eq $domain}]
    }
    return 1
}

# HARDENED BLOCKS
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
        lappend blocks $inst
    }
}
set blocks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $blocks]

# BLOCK SEGMENTS
# Each chain of a hardened block is a segment of its clock's domain, as long as that chain in the
# block's own scan report.
set segments [dict create]
if {[llength $blocks] > 0} {
    set block_lengths {}
    set file [open $::env(BLOCK_SCAN_REPORT)]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain\s+\d+\s+\S+\s+(\d+) elements} $line -> length]} {
            lappend block_lengths $length
        }
    }
    close $file
    foreach inst $blocks {
        set domain [source_of [$inst findITerm clk]]
        if {[$inst findITerm "scan_in\[[llength $block_lengths]\]"] ne "NULL"
            || [$inst findITerm "scan_in\[[expr {[llength $block_lengths] - 1}]\]"] eq "NULL"} {
            error "[$inst getName] does not have the [llength $block_lengths] chains of its report"
        }
        if {![dict exists $domains $domain]} {
            dict set domains $domain {}
        }
        for {set index 0} {$index < [llength $block_lengths]} {incr index} {
            dict lappend segments $domain [list [lindex $block_lengths $index] \
                [$inst findITerm "scan_in\[$index\]"] [$inst findITerm "scan_out\[$index\]"]]
        }
    }
}

# CHAIN PLAN
# Every domain gets at least one chain, and the rest go to the domains with the longest chains,
# segments counted. A domain's segments are dealt out over its chains in turn, and its flops then
# fill each chain up to the domain's mean length.
set lengths [dict create]
dict for {domain members} $domains {
    set length [llength $members]
    if {[dict exists $segments $domain]} {
        foreach segment [dict get $segments $domain] {
            incr length [lindex $segment 0]
        }
    }
    dict set lengths $domain $length
}
if {$chain_count < [dict size $domains]} {
    error "$chain_count chains for [dict size $domains] clock domains"
}
set shares [dict create]
dict for {domain members} $domains {
    dict set shares $domain 1
}
for {set given [dict size $domains]} {$given < $chain_count} {incr given} {
    set longest {}
    dict for {domain length} $lengths {
        set load [expr {double($length) / [dict get $shares $domain]}]
        if {$longest eq {} || $load > $best} {
            set longest $domain
            set best $load
        }
    }
    dict incr shares $longest
}

# STRIPES AND SERPENTINES
# A domain's flops are cut along x into one stripe a chain, of the count that fills that chain.
# Each stripe is walked in an even number of columns, away from the test edge and back, so both
# chain ends lie at that edge.
set column_width [expr {round(12.0 * $dbu)}]
set chains {}
foreach domain [lsort [dict keys $domains]] {
    set members [dict get $domains $domain]
    set ordered [lsort -command {apply {{a b} {
        expr {[lindex [center_of $a] 0] - [lindex [center_of $b] 0]}}}} $members]
    set stripes [dict get $shares $domain]
    set target [expr {double([dict get $lengths $domain]) / $stripes}]
    set dealt [dict create]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        dict set dealt $stripe {}
    }
    if {[dict exists $segments $domain]} {
        set index 0
        foreach segment [dict get $segments $domain] {
            dict lappend dealt [expr {$index % $stripes}] $segment
            incr index
        }
    }
    set counts {}
    set filled 0
    set planned 0
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set length 0
        foreach segment [dict get $dealt $stripe] {
            incr length [lindex $segment 0]
        }
        set count [expr {int(round($target * ($stripe + 1))) - $planned - $length}]
        if {$stripe == $stripes - 1} {
            set count [llength $ordered]
        }
        set count [expr {max(0, min($count, [llength $ordered] - $filled))}]
        lappend counts $count
        incr filled $count
        incr planned [expr {$length + $count}]
    }

    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set elements {}
        foreach segment [dict get $dealt $stripe] {
            lassign $segment length input output
            lappend elements [list $input $output $length]
        }
        set first [expr {[tcl::mathop::+ 0 {*}[lrange $counts 0 [expr {$stripe - 1}]]]}]
        set flops [lrange $ordered $first [expr {$first + [lindex $counts $stripe] - 1}]]
        if {[llength $flops] == 0} {
            lappend chains [list $domain $elements]
            continue
        }
        set x_min [lindex [center_of [lindex $flops 0]] 0]
        set x_max [lindex [center_of [lindex $flops end]] 0]
        set columns [expr {2 * max(1, int(round(double($x_max - $x_min) / $column_width / 2)))}]
        set pitch [expr {max(1.0, double($x_max - $x_min + 1) / $columns)}]
        set by_column [dict create]
        for {set column 0} {$column < $columns} {incr column} {
            dict set by_column $column {}
        }
        foreach flop $flops {
            set column [expr {min($columns - 1, int(([lindex [center_of $flop] 0] - $x_min) / $pitch))}]
            dict lappend by_column $column $flop
        }
        set walk {}
        dict for {column members} $by_column {
            set outward [expr {($column % 2 == 0) == ($test_edge eq "south")}]
            set sorted [lsort -command {apply {{a b} {
                expr {[lindex [center_of $a] 1] - [lindex [center_of $b] 1]}}}} $members]
            if {!$outward} {
                set sorted [lreverse $sorted]
            }
            lappend walk {*}$sorted
        }
        if {[info exists chain_end_point]} {
            set index -1
            lassign $chain_end_point end_x end_y
            for {set candidate 0} {$candidate < [llength $walk]} {incr candidate} {
                set flop [lindex $walk $candidate]
                lassign [center_of $flop] x y
                set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
                if {($index < 0 || $distance < $nearest) && [$flop getPlacementStatus] ne "FIRM"
                        && [may_end_chain $flop $domain]} {
                    set index $candidate
                    set nearest $distance
                }
            }
        } else {
            for {set index [expr {[llength $walk] - 1}]} {$index >= 0} {incr index -1} {
                if {[may_end_chain [lindex $walk $index] $domain]} {
                    break
                }
            }
        }
        if {$index < 0} {
            error "no flop of $domain may end a chain"
        }
        set walk [concat [lreplace $walk $index $index] [list [lindex $walk $index]]]
        foreach flop $walk {
            lappend elements [list [$flop findITerm SI] [$flop findITerm QN] 1]
        }
        lappend chains [list $domain $elements]
    }
}
if {[llength $chains] != $chain_count} {
    error "[llength $chains] chains planned for $chain_count scan ports"
}

# STITCHING
set report [open $level_dir/reports/scan_chains.rpt w]
set index 0
foreach chain $chains {
    lassign $chain domain elements
    set head [$block findBTerm "scan_in\[$index\]"]
    set tail [$block findBTerm "scan_out\[$index\]"]
    set net [$head getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $head connect $net
    }
    set link 0
    set cells 0
    foreach element $elements {
        lassign $element input output length
        incr cells $length
        attach $input $net
        set net [net_of $output "scan_link_${index}_$link"]
        incr link
    }
    # A net that a chain still uses after the port leaves it would keep the port's name, which the
    # written netlist takes for the port itself: such a net is renamed.
    set old [$tail getNet]
    if {$old ne "NULL"} {
        $tail disconnect
        if {[$old getName] eq [$tail getName]} {
            $old rename "scan_link_port_$index"
        }
        remove_if_unloaded $old
    }
    $tail connect $net
    set first [[[lindex $elements 0 0] getInst] getName]
    set last [[[lindex $elements end 1] getInst] getName]
    puts $report [format "chain %d  %-12s %6d elements  first %s  last %s" $index $domain \
        $cells $first $last]
    incr index
}
close $report
puts "scan chains: $chain_count, stitched flops: [llength $scan_flops]"
