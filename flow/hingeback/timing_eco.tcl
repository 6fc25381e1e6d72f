# ----------------------------------------------------------------------------
# timing_eco.tcl
# Last setup, hold and slew repairs on the routed top
# ----------------------------------------------------------------------------

# The repairs read sign-off's own extraction of the routed top, one file
# for each corner, so that they see the slack that sign-off reports. New
# and resized cells are placed with every other cell locked, and only the
# nets whose pins changed are routed again.
define_corners slow fast
foreach lib $::env(CHECK_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(CHECK_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/signoff_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc worst {} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -path_delay min -corner fast] 0] slack]
    return [format "setup %.3f, hold %.3f" $setup $hold]
}
puts "before the ECO: [worst]"

# ============================================================================
# Cells as they stand
# ============================================================================

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ============================================================================
# Repairs
# ============================================================================

repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# ============================================================================
# Placement of new and resized cells
# ============================================================================

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend moved $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ============================================================================
# Wires of the touched nets
# ============================================================================

set touched {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "timing ECO: [llength $moved] new or resized cells, [dict size $touched] nets routed again"

global_route -end_incremental

# Fill cells go in ahead of the router, which then keeps clear of them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

detailed_route -output_drc $::env(ECO_DRC) -verbose 1
check_antennas

write_db $::env(ECO_OUT)
