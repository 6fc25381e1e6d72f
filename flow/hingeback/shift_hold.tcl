# ----------------------------------------------------------------------------
# shift_hold.tcl
# Hold repair in scan shift mode after the tree
# ----------------------------------------------------------------------------

# The stock repairs read the functional constraints alone. In shift mode
# every domain runs on core_clk through its clock mux, so the chains cross
# between the core, bus and SPI trees and into the slices, where the
# capturing tree can be the later one.
define_corners slow fast
foreach lib $::env(CHECK_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(CHECK_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/signoff_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Repair
# ============================================================================

proc worst_hold {} {
    set worst {}
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -corner $corner -sort_by_slack]
        if {[llength $paths]} {
            lappend worst [format "%s %.3f" $corner [get_property [lindex $paths 0] slack]]
        }
    }
    return [join $worst ", "]
}

puts "shift hold before repair: [worst_hold]"

# A chain link whose only loads sit on the kept add flops stops the repair
# (RSZ-3009, no loads left to buffer). The flops' flags are lifted for the
# repair alone: hold repair only adds buffers ahead of their inputs, and
# their output nets stay kept.
set kept_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 0
        lappend kept_flops $inst
    }
}
puts "shift hold: [llength $kept_flops] kept flops open to the repair"

repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose

foreach inst $kept_flops {
    $inst setDoNotTouch 1
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "shift hold after repair: [worst_hold]"
report_check_types -max_slew -max_capacitance -violators

write_db $::env(CHECK_OUT)
