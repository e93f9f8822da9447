# A bank that breaks the floorplan targets: one SRAM turned R180 and lifted off the south edge, and
# scan chain 0 cut before its scan_out port.
read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set way $inst
        break
    }
}
$way setPlacementStatus PLACED
$way setOrient R180
set box [$way getBBox]
$way setLocation [$box xMin] [expr {[$box yMin] + 5400}]
[$block findBTerm {scan_out[0]}] disconnect
write_db $::env(BAD_ODB)
