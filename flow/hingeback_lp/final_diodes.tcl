# ----------------------------------------------------------------------------
# final_diodes.tcl
# Diodes at the blocks' edges again, after the final rounds
# ----------------------------------------------------------------------------

# The final rounds insert and move buffers, so a block's pin or a gate that
# a slice drives can end on a new net whose diode stayed with the old one.
# Each such point gets a diode beside it again (block_diodes.tcl); only the
# new diodes move in legalization, and the nets that they join are routed
# again. The antenna rounds then run as in the other final stages, and the
# stage stops if any point still has no diode beside it or any net breaks
# the antenna rule.
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
source $::env(LP_DIR)/block_diodes.tcl
set radius $::env(BLOCK_DIODE_RADIUS)

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Cells that were placed stay where they are.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set made [block_diodes_fit final_diode $radius]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
foreach inst $made {
    set net [[$inst findITerm A] getNet]
    dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "final diodes: [llength $made] new diodes, [dict size $touched] nets routed again"
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -output_drc $::env(FINAL_DRC) -verbose 1

set round 0
while {[check_antennas] && [incr round] <= 3} {
    remove_fillers
    repair_antennas
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $::env(FINAL_DRC) -verbose 1
}
set antenna_nets [check_antennas]
if {$antenna_nets} {
    error "final diodes: $antenna_nets nets still break the antenna rule after $round rounds"
}
set missing [block_diodes_missing $radius]
foreach point $missing {
    puts "final diodes: no diode beside $point"
}
if {[llength $missing]} {
    error "final diodes: [llength $missing] points have no diode within $radius um"
}
write_db $::env(FINAL_OUT)
