source flow/scripts/load.tcl
read_sdc $::env(SDC_FILE)
set db [ord::get_db]

# SCAN FLOPS
# Every flop becomes the scan flop of the same drive and flavour. SDFH has only QN, like DFFHQN, so
# the data path keeps its polarity. The pin lists differ, so each flop is replaced by a new
# instance of the same name. The chains are stitched by location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr scan_flops
}
set plain_flops [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
puts "scan flops: $scan_flops, flops left without scan: $plain_flops"
if {$plain_flops > 0} {
    error "flops without a scan twin remain"
}

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [$db getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set halo $::env(MACRO_HALO)

proc on_grid {value pitch} {
    return [expr {round(ceil($value / $pitch - 1e-6)) * $pitch}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc width_of {inst} {
    return [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
}

proc height_of {inst} {
    return [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    puts [format "%-40s %-4s %8.3f %8.3f" [$inst getName] $orientation \
        [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
}

# The core keeps two rows of margin inside the die, so that the outer rails keep their vias.
set margin [expr {2 * $row_height}]

if {$level eq "tlb_bank"} {
    # BANK OUTLINE
    # 3:2 at the starting utilization with the SRAMs counted, and a whole, even number of rows so
    # that the rails match when the top mirrors the bank.
    set aspect $::env(ASPECT)
    set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]
    set die_height [expr {sqrt($core_area / $aspect) + 2 * $margin}]
    set rows [expr {2 * int(ceil(($die_height - 2 * $margin) / $row_height / 2))}]
    set height [expr {$rows * $row_height + 2 * $margin}]
    set width [on_grid [expr {$aspect * $height}] $site_width]
    set core_width [expr {$width - 2 * $margin}]
    initialize_floorplan -die_area [list 0 0 $width $height] \
        -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
        -site asap7sc7p5t
    source $platform/openRoad/make_tracks.tcl

    # SRAM ROW
    # The ways face each other in pairs across a logic channel, so each pair needs only MY and R0.
    # The page-walk cache, with 521 pins on its edge, faces a channel of its own at the east end.
    set ways [macros_of fakeram_256x128]
    set walk_cache [macros_of fakeram7_64x256]
    set sram_width 0.0
    foreach inst [concat $ways $walk_cache] {
        set sram_width [expr {$sram_width + [width_of $inst]}]
    }
    set channel [expr {floor(($core_width - $sram_width) / 3.0 / $site_width) * $site_width}]
    puts "bank: $width x $height um, $rows rows, channels $channel um"

    set x $margin
    foreach {west east} $ways {
        place_at $west $x $margin MY
        set x [expr {$x + [width_of $west] + $channel}]
        place_at $east $x $margin R0
        set x [expr {$x + [width_of $east]}]
    }
    place_at $walk_cache [expr {$width - $margin - [width_of $walk_cache]}] $margin R0

} else {
    # TOP OUTLINE
    # The four banks form a 2 x 2 array with channels of 12 um. The logic strip along the north edge
    # is as tall as its cells and SRAMs need at the banks' utilization, and never lower than its
    # tallest SRAM with a halo on each side.
    set banks [macros_of tlb_bank]
    set srams {}
    set sram_area 0.0
    set sram_height 0.0
    foreach inst [$block getInsts] {
        if {[string match fakeram* [[$inst getMaster] getName]]} {
            lappend srams $inst
            set sram_area [expr {$sram_area + [width_of $inst] * [height_of $inst]}]
            set sram_height [expr {max($sram_height, [height_of $inst])}]
        }
    }
    set bank_width [width_of [lindex $banks 0]]
    set bank_height [height_of [lindex $banks 0]]
    set channel $::env(CHANNEL)
    set core_width [on_grid [expr {2 * $bank_width + $channel}] $site_width]
    set strip [expr {max(($cell_area + $sram_area) / $::env(UTILIZATION) / $core_width,
                         $sram_height + 2 * $halo)}]
    set strip [on_grid $strip [expr {2 * $row_height}]]
    set core_height [on_grid [expr {2 * $bank_height + $channel + $strip}] [expr {2 * $row_height}]]
    set width [expr {$core_width + 2 * $margin}]
    set height [expr {$core_height + 2 * $margin}]
    if {max($width, $height) / min($width, $height) > $::env(ASPECT_MAX)} {
        error "top outline $width x $height um is not near-square"
    }
    initialize_floorplan -die_area [list 0 0 $width $height] \
        -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
        -site asap7sc7p5t
    source $platform/openRoad/make_tracks.tcl
    puts "top: $width x $height um, strip $strip um, channels $channel um"

    # BANK ARRAY
    # The north pair is mirrored about x, so all four pin edges and clock pins face the central
    # channel, where one trunk reaches the four clock pins over equal lengths.
    set east [expr {$margin + $bank_width + $channel}]
    set north [expr {$margin + $bank_height + $channel}]
    foreach inst $banks x [list $margin $east $margin $east] y [list $north $north $margin $margin] \
        orientation {MX MX R0 R0} {
        place_at $inst $x $y $orientation
    }

    # TABLE-CACHE SRAMS
    # At the west end of the strip, against the north edge. The partition-table SRAM and the
    # process-table data SRAM face each other across a channel, and the process-table tag SRAM sits
    # back to back with the data SRAM, its pins facing the strip's logic.
    set partition_table [macros_of fakeram7_64x256]
    set process_data [macros_of fakeram_256x128]
    set process_tags [macros_of fakeram7_256x32]
    if {[llength $partition_table] != 1 || [llength $process_data] != 1 || [llength $process_tags] != 1} {
        error "top: expected one SRAM of each kind, found $srams"
    }
    # Each bottom edge goes down to the M4 track grid, so the snap to tracks keeps the SRAM inside
    # the core.
    set top_edge [expr {$height - $margin}]
    set pitch 0.048
    set x $margin
    foreach inst [list $partition_table $process_data $process_tags] orientation {MY R0 MY} {
        place_at $inst $x [expr {floor(($top_edge - [height_of $inst]) / $pitch) * $pitch}] $orientation
        set x [expr {$x + [width_of $inst] + ($inst eq $partition_table ? $::env(SRAM_CHANNEL) : 0)}]
    }
}

# PINS
# A first spread by the macros alone. The pins follow their logic after the first global placement.
set pin_options {}
source flow/scripts/pins.tcl

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# REPORTS
report_design_area
set core [$block getCoreArea]
set utilization [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / [$core dx] / [$core dy]}]
set file [open $level_dir/reports/floorplan.rpt w]
puts $file [format "outline_um %.3f x %.3f" $width $height]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "utilization_pct %.1f" $utilization]
puts $file "scan_flops $scan_flops"
close $file

write_db $level_dir/floorplan.odb
