# ----------------------------------------------------------------------------
# route_antennas.tcl
# Antenna repair after global routing, kept nets included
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
global_route -end_incremental
check_placement -verbose
puts "kept flops: [llength $::kept_flops] kept again, $restored back to their own size"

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
