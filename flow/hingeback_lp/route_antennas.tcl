# ----------------------------------------------------------------------------
# route_antennas.tcl
# Block diodes and antenna repair after global routing, kept nets included
# ----------------------------------------------------------------------------

# ============================================================================
# Kept add flops
# ============================================================================

# The stage's repair may have resized a kept flop while its flag was off
# (route.tcl). It goes back to its own size, which the add window step
# chose, and the nets at its pins are routed again.
global_route -start_incremental
set restored 0
foreach entry $::kept_flops {
    lassign $entry inst master
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        puts "kept flop [$inst getName] back from $now to $master"
        incr restored
    }
    $inst setDoNotTouch 1
}
detailed_placement
puts "kept flops: [llength $::kept_flops] kept again, $restored back to their own size"

# ============================================================================
# Diodes at the blocks' edges
# ============================================================================

# The stage's repair buffered and moved nets, so a block's pin or a gate
# that a slice drives can now be on a net whose diode stands elsewhere.
# Each signal or clock input of a slice or an SRAM, and each gate that a
# slice drives, gets a diode beside it unless one of its net, or the tie
# cell that drives the net, stands within BLOCK_DIODE_RADIUS
# (block_diodes.tcl). Release 1.0's steps pass clock nets by, so the
# slices' clock pins get theirs here. An
# SRAM's own wire takes up to 41% of the limit (its LEF's cumulative
# ratio reaches 82.4 of 200), which the router's repair does not leave
# room for. Diodes are placed and legalized until each point has one.
set made [block_diodes_fit block_diode $::env(BLOCK_DIODE_RADIUS)]
set missing [block_diodes_missing $::env(BLOCK_DIODE_RADIUS)]
foreach point $missing {
    puts "block diodes: no diode beside $point"
}
puts "block diodes: [llength $made] new diodes, [llength $missing] points without one within $::env(BLOCK_DIODE_RADIUS) um"
global_route -end_incremental
check_placement -verbose

# ============================================================================
# Antennas
# ============================================================================

# The stock repair stops (ODB-0373) when it puts a diode on a kept add path
# net. Those nets are opened for the repair alone: a diode adds no cell to
# the path, and the repairs that could buffer them have run by now.
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept_nets $net
    }
}

puts "Repair antennas..."
repair_antennas -iterations $::env(HINGEBACK_ANTENNA_ITERATIONS)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide

foreach net $kept_nets {
    $net setDoNotTouch 1
}
puts "antennas: [llength $kept_nets] kept nets open to the repair"
