# Hold slack of every timing-check pin of one level's database, at the fast corner in func mode,
# one line a pin: "pin slack_ps". The stage's own parasitics are used: the placement estimate with
# the tree stage's clock wires (STAGE=cts), or the extracted SPEF (STAGE=final). Run by openroad
# with the level's flow environment and CORNERS=fast; scripts/hold_drift.py compares two stages.
set input_db $::env(ODB)
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {$::env(STAGE) eq "final"} {
    if {![file isfile $::env(SPEF)]} {
        error "missing $::env(SPEF)"
    }
    read_spef $::env(SPEF)
} else {
    # As the tree stage estimates its clock wires (flow/scripts/cts.tcl).
    set_wire_rc -clock -resistance 0.032 -capacitance 0.21
    estimate_parasitics -placement
}
source flow/scripts/hold_repair.tcl
puts "hold slack of [write_hold_slacks $::env(OUT)] pins written to $::env(OUT)"
