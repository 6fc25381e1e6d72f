# ----------------------------------------------------------------------------
# detail_antennas.tcl
# Antenna repair after detailed routing, kept nets included
# ----------------------------------------------------------------------------

# The stock loop, with the kept add path nets opened as after global
# routing
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept_nets $net
    }
}

set iterations 1
if {[repair_antennas]} {
    detailed_route {*}$::all_args
}
while {[check_antennas] && $iterations < $::env(HINGEBACK_ANTENNA_ITERATIONS)} {
    repair_antennas
    detailed_route {*}$::all_args
    incr iterations
}

foreach net $kept_nets {
    $net setDoNotTouch 1
}
puts "antennas: [llength $kept_nets] kept nets open to the repair, $iterations rounds"
