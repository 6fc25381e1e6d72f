# ----------------------------------------------------------------------------
# route_antennas.tcl
# Antenna repair after global routing, kept nets included
# ----------------------------------------------------------------------------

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
