# ----------------------------------------------------------------------------
# check_diodes.tcl
# Every block input and every gate that a slice drives has a diode beside it,
# or the tie cell that drives it
# ----------------------------------------------------------------------------

# Reads CHECK_ODB and lists each signal or clock input of a slice or an
# SRAM, and
# each standard cell input on a net that a slice drives, with neither an
# sg13g2_antennanp of the same net nor the tie cell that drives the
# net within BLOCK_DIODE_RADIUS microns (block_diodes.tcl). Fails if there
# is one, or if there is no point to judge.
read_db $::env(CHECK_ODB)
source $::env(LP_DIR)/block_diodes.tcl
set radius $::env(BLOCK_DIODE_RADIUS)
set points [llength [block_diode_points]]
set missing [block_diodes_missing $radius]
foreach point $missing {
    puts "check diodes: no diode beside $point"
}
puts "check diodes: $points points, [llength $missing] without a diode within $radius um"
if {!$points} {
    error "check diodes: no block inputs or slice-driven gates found"
}
if {[llength $missing]} {
    error "check diodes: FAIL"
}
puts "check diodes: PASS"
