# ----------------------------------------------------------------------------
# route.tcl
# Test nets and slice antenna diodes before global routing
# ----------------------------------------------------------------------------

source $::env(COMMON_DIR)/signoff_rc.tcl

# ============================================================================
# Static test nets
# ============================================================================

# repair_design leaves nets under case analysis alone, so test_mode and its
# inverse reached the tree step with fanouts of 29 and 26 and slews of
# 16 ns. They are repaired with the case analysis lifted for a moment.
source $::env(HINGEBACK_DIR)/test_nets.tcl

# ============================================================================
# Slice antenna diodes
# ============================================================================

# The slice's abstract carries no antenna values, so the router's check
# passes nets across its edge that the GDS deck fails. A diode goes beside
# every slice input and beside every gate that a slice drives.
proc place_diode {block master iterm x y} {
    set inst [odb::dbInst_create $block $master "slice_diode_[incr ::slice_diodes]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
}

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set gap    [ord::microns_to_dbu 2.0]
set ::slice_diodes 0

foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "hb_chan"} continue
    set box [$slice getBBox]
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set direction [[$iterm getMTerm] getIoType]

        # Slice input, just outside the nearest edge
        if {$direction eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            set west  [expr {$x - [$box xMin]}]
            set east  [expr {[$box xMax] - $x}]
            set south [expr {$y - [$box yMin]}]
            set north [expr {[$box yMax] - $y}]
            switch [lindex [lsort -integer -index 1 [list [list w $west] [list e $east] [list s $south] [list n $north]]] 0 0] {
                w {set x [expr {[$box xMin] - $gap - [$master getWidth]}]}
                e {set x [expr {[$box xMax] + $gap}]}
                s {set y [expr {[$box yMin] - $gap - [$master getHeight]}]}
                n {set y [expr {[$box yMax] + $gap}]}
            }
            place_diode $block $master $iterm $x $y
            continue
        }

        # Standard cells that the slice drives
        if {$direction ne "OUTPUT"} continue
        foreach sink [$net getITerms] {
            set cell [$sink getInst]
            if {[$cell isBlock] || [$cell isPad] || ![$sink isInputSignal]} continue
            set location [$cell getLocation]
            place_diode $block $master $sink [lindex $location 0] [lindex $location 1]
        }
    }
}
puts "slice diodes: $::slice_diodes"

global_connect
detailed_placement
check_placement -verbose
