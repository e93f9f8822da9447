# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the clock tree existed (scan_stitch.tcl), so that
# consecutive flops of a chain could hang on different leaves and subtrees. A hop between two
# leaves carries the skew between them and the derate on both clock paths after they part, which
# the hold repair paid for with buffers: in release 1.0's census most hold buffers sat on scan
# hops. Once the tree stands, each chain keeps its flops, its length, its block segments and its
# last flop, and each run of flops between them is reordered so that the flops of one leaf follow
# each other, and the leaves of one parent buffer follow each other. Groups come in the order in
# which the stitched chain, which followed the layout, first reached them, so the hops stay short
# and a run still starts beside the port or block pin that feeds it. Ordered by their mean position
# instead, the top's runs after a bank segment began up to 456 um from the bank's scan-out pin, and
# the route repair could not legalize a buffer that one such hop got over a bank.
# Needs $block and the procs of scan_nets.tcl. Sets ::scan_order_report to a text for the log.

source flow/scripts/scan_nets.tcl

# The scan element that a net reaches directly or through buffers: a flop's SI, a hardened block's
# scan_in pin or the scan_out port. Returns {kind object input_iterm}, or {} for none.
proc scan_successor {net} {
    set pending [list $net]
    set found {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst $iterm]
            } elseif {[string match {scan_in*} $pin] && [[$inst getMaster] isBlock]} {
                lappend found [list block $inst $iterm]
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                lappend found [list port $bterm {}]
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan order: net [$net getName] reaches [llength $found] scan elements"
    }
    return [lindex $found 0]
}

# The output of a scan element: a flop's QN, a block's scan_out of the same index.
proc scan_output {kind inst input} {
    if {$kind eq "flop"} {
        return [$inst findITerm QN]
    }
    set bit [regsub {^scan_in} [[$input getMTerm] getName] {}]
    return [$inst findITerm "scan_out$bit"]
}

# The leaf net of a flop, and the net that feeds that leaf's buffer.
proc clock_leaf {flop} {
    set leaf [[$flop findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    set parent $leaf
    if {$driver ne "NULL"} {
        set buffer [$driver getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            set parent [[$buffer findITerm A] getNet]
        }
    }
    return [list [$parent getName] [$leaf getName]]
}

proc reorder_run {run} {
    # run: list of {flop input_iterm}, in stitched order
    set groups [dict create]
    set index 0
    foreach element $run {
        lassign [clock_leaf [lindex $element 0]] parent leaf
        dict lappend groups $parent [list $leaf $index $element]
        incr index
    }
    set parents {}
    dict for {parent members} $groups {
        set first [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
        set leaves [dict create]
        foreach member $members {
            dict lappend leaves [lindex $member 0] $member
        }
        set ordered_leaves {}
        dict for {leaf items} $leaves {
            set leaf_first [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
            lappend ordered_leaves [list $leaf_first [lmap item [lsort -integer -index 1 $items] {lindex $item 2}]]
        }
        set flops {}
        foreach entry [lsort -integer -index 0 $ordered_leaves] {
            lappend flops {*}[lindex $entry 1]
        }
        lappend parents [list $first $flops]
    }
    set result {}
    foreach entry [lsort -integer -index 0 $parents] {
        lappend result {*}[lindex $entry 1]
    }
    return $result
}

# Leaf changes along a chain: hops whose two flops hang on different leaves.
proc leaf_changes {elements} {
    set changes 0
    set previous {}
    foreach element $elements {
        lassign $element kind inst
        set leaf [expr {$kind eq "flop" ? [lindex [clock_leaf $inst] 1] : "block"}]
        if {$previous ne {} && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

set ::scan_order_report {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    # Follow the stitched chain.
    set elements {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        lassign [scan_successor $net] kind object input
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                error "scan order: chain $chain ends at [$object getName]"
            }
            break
        }
        lappend elements [list $kind $object $input]
        if {[llength $elements] > 100000} {
            error "scan order: chain $chain does not end"
        }
        set net [[scan_output $kind $object $input] getNet]
    }
    set before [leaf_changes $elements]

    # Runs of flops between fixed elements: block segments and the chain's last flop stay put.
    set order {}
    set run {}
    set last [expr {[llength $elements] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        set element [lindex $elements $index]
        if {[lindex $element 0] eq "flop" && $index < $last} {
            lappend run [lrange $element 1 2]
            continue
        }
        if {[llength $run]} {
            lappend order {*}[lmap item [reorder_run $run] {linsert $item 0 flop}]
            set run {}
        }
        lappend order $element
    }
    if {[llength $order] != [llength $elements]} {
        error "scan order: chain $chain has [llength $order] elements after reordering, not [llength $elements]"
    }

    # Rewire: an element that follows the same element as in the stitched chain keeps its link,
    # with any buffers on it; each other one takes its new predecessor's output net. The first flop
    # of a run thus keeps the buffered link from its bank segment or port.
    set stitched_before [dict create]
    set previous port
    foreach element $elements {
        lassign $element kind inst input
        dict set stitched_before $input $previous
        set previous [scan_output $kind $inst $input]
    }
    set relinks {}
    set previous port
    foreach element $order {
        lassign $element kind inst input
        if {[dict get $stitched_before $input] ne $previous} {
            lappend relinks [list $input $previous]
        }
        set previous [scan_output $kind $inst $input]
    }
    foreach relink $relinks {
        set input [lindex $relink 0]
        set old [$input getNet]
        $input disconnect
        if {$old ne "NULL"} {
            remove_if_unloaded $old
        }
    }
    set link 0
    foreach relink $relinks {
        lassign $relink input output
        $input connect [net_of $output "scan_order_${chain}_$link"]
        incr link
    }
    set after [leaf_changes $order]
    lappend ::scan_order_report [format "chain %d: %d elements, leaf changes %d stitched, %d ordered, %d links changed" \
        $chain [llength $order] $before $after [llength $relinks]]
}
puts [join $::scan_order_report \n]
