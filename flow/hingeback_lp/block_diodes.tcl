# ----------------------------------------------------------------------------
# block_diodes.tcl
# Antenna values on the slice's pins, and diodes at the blocks' edges
# ----------------------------------------------------------------------------

# Procedures sourced by the global route hook (route.tcl), by the last
# stage of the final rounds (final_diodes.tcl) and by the diode check
# (check_diodes.tcl).
#
# The kit's antenna rule counts a driver or a diode only from the metal that
# joins it to the gate. The metal and the gates inside a slice or an SRAM
# are out of the top's sight, so a net into one can break the rule in the
# GDS while the router's check passes. Every input of a slice or an SRAM
# therefore has a diode beside it, or the tie cell that drives it, and so
# has every gate that a slice drives, and the slice's pins carry its
# antenna values.

# A diode of the net, or the tie cell that drives it, within the radius of
# a point, in microns, grown by a reach in database units. The kit's deck
# counts a driver's diffusion as it counts a diode's, and a tie cell stands
# beside its one load on a net a few microns long, so it protects the pin
# as a diode there would. Any other driver may be joined to the pin only by
# a higher metal, as the tree's buffers are, and does not count.
proc block_diode_near {net x y radius {reach 0}} {
    set limit [expr {[ord::microns_to_dbu $radius] + $reach}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {$name ne "sg13g2_antennanp" &&
            !([$iterm isOutputSignal] && $name in {sg13g2_tiehi sg13g2_tielo})} continue
        set box [$inst getBBox]
        set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
        set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
        if {hypot($dx, $dy) <= $limit} {
            return 1
        }
    }
    return 0
}

# The points that want a diode: each signal or clock input of a block
# (slice or SRAM) and each standard cell input that a slice drives. Each entry is
# {net x y side box what reach}, where side is the block edge nearest the
# pin (w, e, s or n) or "cell" for a standard cell, box its bounding box
# and reach a distance in database units that the radius grows by. A pin
# on a block edge that lies on the core's own edge has no row beyond it,
# so its diode stands in the nearest channel along that edge: the reach is
# then the distance from the pin to the nearer end of the edge.
proc block_diode_points {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set inside [ord::microns_to_dbu 1.0]
    set points {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        set slice [expr {[[$inst getMaster] getName] eq "hb_chan"}]
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    error "block diodes: [$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
                }
                set edges [list [list w [expr {$x - [$box xMin]}]] [list e [expr {[$box xMax] - $x}]] \
                               [list s [expr {$y - [$box yMin]}]] [list n [expr {[$box yMax] - $y}]]]
                set side [lindex [lsort -integer -index 1 $edges] 0 0]
                set reach 0
                switch $side {
                    w {set outer [expr {[$box xMin] - [$core xMin] < $inside}]}
                    e {set outer [expr {[$core xMax] - [$box xMax] < $inside}]}
                    s {set outer [expr {[$box yMin] - [$core yMin] < $inside}]}
                    n {set outer [expr {[$core yMax] - [$box yMax] < $inside}]}
                }
                if {$outer && $side in {w e}} {
                    set reach [expr {min($y - [$box yMin], [$box yMax] - $y)}]
                } elseif {$outer} {
                    set reach [expr {min($x - [$box xMin], [$box xMax] - $x)}]
                }
                lappend points [list $net $x $y $side $box "[$inst getName]/[[$iterm getMTerm] getName]" $reach]
            } elseif {$direction eq "OUTPUT" && $slice} {
                foreach sink [$net getITerms] {
                    set cell [$sink getInst]
                    if {[$cell isBlock] || [$cell isPad] || ![$sink isInputSignal]} continue
                    if {[[$cell getMaster] getName] eq "sg13g2_antennanp"} continue
                    set cbox [$cell getBBox]
                    set x [expr {([$cbox xMin] + [$cbox xMax]) / 2}]
                    set y [expr {([$cbox yMin] + [$cbox yMax]) / 2}]
                    lappend points [list $net $x $y cell $cbox "[$cell getName]/[[$sink getMTerm] getName]" 0]
                }
            }
        }
    }
    return $points
}

# A diode beside each point that has neither a diode nor a tie cell of its
# net within the radius.
# New diodes stand just outside the block edge nearest the pin, or on the
# cell, for the legalizer to move to the nearest free site. Returns the new
# diodes.
proc block_diodes_place {prefix radius} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set gap    [ord::microns_to_dbu 2.0]
    set made {}
    set count 0
    while {[$block findInst "${prefix}_[expr {$count + 1}]"] ne "NULL"} {
        incr count
    }
    foreach point [block_diode_points] {
        lassign $point net x y side box what reach
        if {[block_diode_near $net $x $y $radius $reach]} continue
        if {$reach && $side in {w e}} {
            # Beyond the nearer end of an edge on the core's edge
            if {$y - [$box yMin] <= [$box yMax] - $y} {
                set y [expr {[$box yMin] - $gap - [$master getHeight]}]
            } else {
                set y [expr {[$box yMax] + $gap}]
            }
        } elseif {$reach} {
            if {$x - [$box xMin] <= [$box xMax] - $x} {
                set x [expr {[$box xMin] - $gap - [$master getWidth]}]
            } else {
                set x [expr {[$box xMax] + $gap}]
            }
        } else {
            switch $side {
                w {set x [expr {[$box xMin] - $gap - [$master getWidth]}]}
                e {set x [expr {[$box xMax] + $gap}]}
                s {set y [expr {[$box yMin] - $gap - [$master getHeight]}]}
                n {set y [expr {[$box yMax] + $gap}]}
                cell {set x [$box xMin]; set y [$box yMin]}
            }
        }
        set inst [odb::dbInst_create $block $master "${prefix}_[incr count]"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set kept [$net isDoNotTouch]
        if {$kept} {
            $net setDoNotTouch 0
        }
        [$inst findITerm A] connect $net
        if {$kept} {
            $net setDoNotTouch 1
        }
        lappend made $inst
    }
    return $made
}

# Diodes placed and legalized until every point has one beside it, at most
# three passes, since a diode that legalization moves away may leave a
# point of the same net without one. Cells that the caller has locked stay
# where they are. Returns the new diodes.
proc block_diodes_fit {prefix radius} {
    set made {}
    for {set pass 1} {$pass <= 3} {incr pass} {
        set new [block_diodes_place $prefix $radius]
        if {![llength $new]} break
        lappend made {*}$new
        global_connect
        detailed_placement
        puts "block diodes: pass $pass, [llength $new] new diodes"
    }
    return $made
}

# Points that still have neither a diode nor a tie cell of their net within
# the radius
proc block_diodes_missing {radius} {
    set missing {}
    foreach point [block_diode_points] {
        lassign $point net x y side box what reach
        if {![block_diode_near $net $x $y $radius $reach]} {
            lappend missing "$what ([$net getName])"
        }
    }
    return $missing
}

# The slice's antenna values (slice_antenna.py's table) on the slice
# master's input pins: the gate area behind each pin, on the pin's layer,
# and the slice's own metal of that net on each layer. The values are kept
# in the database, so every later stage's check sees them.
proc block_antenna_values {table} {
    set db     [ord::get_db]
    set tech   [$db getTech]
    set master [$db findMaster hb_chan]
    if {$master eq "NULL"} {
        error "block antenna values: no hb_chan master"
    }
    set handle [open $table]
    set pins 0
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[lindex $line 0] ne "pin" || [lindex $line 2] ne "gate"} {
            error "block antenna values: line not understood: $line"
        }
        set mterm [$master findMTerm [lindex $line 1]]
        if {$mterm eq "NULL"} {
            error "block antenna values: hb_chan has no pin [lindex $line 1]"
        }
        if {[$mterm hasDefaultAntennaModel]} {
            error "block antenna values: hb_chan/[lindex $line 1] has antenna values already"
        }
        set layer NULL
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne "NULL"} {
                    set layer [$shape getTechLayer]
                }
            }
        }
        if {$layer eq "NULL"} {
            error "block antenna values: hb_chan/[lindex $line 1] has no pin layer"
        }
        $mterm createDefaultAntennaModel
        [$mterm getDefaultAntennaModel] addGateAreaEntry [lindex $line 3] $layer
        foreach {word name area} [lrange $line 4 end] {
            set metal [$tech findLayer $name]
            if {$word ne "metal" || $metal eq "NULL"} {
                error "block antenna values: line not understood: $line"
            }
            $mterm addPartialMetalAreaEntry $area $metal
        }
        incr pins
    }
    close $handle
    if {!$pins} {
        error "block antenna values: no pins in $table"
    }
    return $pins
}
