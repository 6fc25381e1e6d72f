# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed level against the floorplan and scan targets
# ----------------------------------------------------------------------------

set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}

proc pass {message} {
    puts "PASS  $message"
}

proc note {message} {
    puts "NOTE  $message"
}

# ============================================================================
# Flow settings
# ============================================================================

# The settings are read through the flow's own make, so that every default
# and override is the one the build used.
set config $::env(CHECK_CONFIG)
proc setting {name} {
    global config
    set text [exec make -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$config \
        WORK_HOME=$::env(CHECK_WORK) print-$name]
    return [string trim [lindex [split [lindex [split $text "\n"] 0] ":"] 1]]
}

set design      [setting DESIGN_NAME]
set results     [setting RESULTS_DIR]
set top_layer   [setting MAX_ROUTING_LAYER]
set odb         $results/$::env(CHECK_STAGE).odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb $::env(CHECK_ODB)
}

if {![file exists $odb]} {
    fail "$design: no placed database $odb"
    puts "FLOORPLAN CHECK FAIL $design"
    exit 1
}
read_db $odb

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

puts "Floorplan check of $design at $::env(CHECK_STAGE)"
puts [format "  die   %8.2f x %8.2f um" [um [$die dx]] [um [$die dy]]]
puts [format "  core  %8.2f x %8.2f um" [um [$core dx]] [um [$core dy]]]

# ============================================================================
# Routing layers
# ============================================================================

# Signals route on Metal1 to Metal5, so the flow's top layer must be Metal5
# and no signal pin or wire may lie above it.
if {$top_layer eq "Metal5"} {
    pass "MAX_ROUTING_LAYER is Metal5"
} else {
    fail "MAX_ROUTING_LAYER is $top_layer, not Metal5"
}

set top_level [[$tech findLayer Metal5] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_pins
            }
        }
    }
}

set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] ne "END_DECODE"} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            incr high_wires
            break
        }
    }
}

if {$high_pins == 0 && $high_wires == 0} {
    pass "no signal pin or wire above Metal5"
} else {
    fail "$high_pins signal pin shapes and $high_wires nets above Metal5"
}

# ============================================================================
# Cells, macros and utilization
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set slices     {}
set srams      {}
set pads       {}
set flops      0
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isPad] || [string match sg13g2_IOPad* $name] || [string match sg13g2_Corner* $name]
            || [string match sg13g2_Filler* $name] || [string match bondpad* $name]} {
        lappend pads $inst
        continue
    }
    if {$name eq "hb_chan"} {
        lappend slices $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isBlock]} {
        lappend srams $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {^sg13g2_(fill|decap)} $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    # Spare cells are tied off and belong to no chain.
    if {[regexp {^sg13g2_s?df} $name] && [string match spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {[regexp {^sg13g2_s?df} $name]} {
        incr flops
        if {[string match sg13g2_sdf* $name]} {
            lappend scan_flops $inst
        }
    }
}

set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "  cells %8.0f um2, macros and slices %8.0f um2, core %8.0f um2" \
    $cell_area $macro_area $core_area]

# Each outline starts at 52% on its synthesized netlist. Scan replacement
# and the placer's repair then add up to about nine points at the slice and
# four at the top, so a placed reading outside 51.5% to 64% means the
# outline no longer follows the rule.
set planned 52.0
set lowest  51.5
set highest 64.0
if {$utilization >= $lowest && $utilization <= $highest} {
    pass [format "utilization %.1f%% placed, from the planned %.0f%% start" $utilization $planned]
} else {
    fail [format "utilization %.1f%% is outside %.1f%% to %.1f%%" $utilization $lowest $highest]
}

# ============================================================================
# Pins of the slice
# ============================================================================

proc pin_side {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$die xMin] + 1000} { return west }
    if {$x >= [$die xMax] - 1000} { return east }
    if {$y <= [$die yMin] + 1000} { return south }
    if {$y >= [$die yMax] - 1000} { return north }
    return inside
}

if {$design eq "hb_chan"} {
    # Line and scan pins face the pads, the rest face the stores
    set west_pins {line_clk line_data rx_clk rx_data scan_in scan_out}
    set wrong {}
    set placed 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set want [expr {$name in $west_pins ? "west" : "east"}]
        if {[llength [$bterm getBPins]] == 0} {
            lappend wrong "$name unplaced"
            continue
        }
        incr placed
        set side [pin_side $bterm]
        if {$side ne $want} {
            lappend wrong "$name $side"
        }
    }
    if {[llength $wrong]} {
        fail "slice pins on the wrong edge: $wrong"
    } else {
        pass "$placed slice pins: line and scan pins west, all others east"
    }

    # Six slices, seven channels and the keep-out share a column of the
    # top, which leaves a slice at most 59 rows of core and one row above
    # and below for its pins.
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set tallest [expr {61 * $row_height}]
    if {[um [$die dy]] <= $tallest + 0.001} {
        pass [format "slice height %.2f um fits the top's columns (%.2f um)" [um [$die dy]] $tallest]
    } else {
        fail [format "slice height %.2f um exceeds %.2f um" [um [$die dy]] $tallest]
    }
}

# ============================================================================
# Macros and keep-out of the top
# ============================================================================

if {$design eq "hingeback"} {
    set center_x [expr {([$core xMin] + [$core xMax]) / 2}]

    # Slices: west column at R0, east column mirrored
    set wrong {}
    foreach slice $slices {
        lassign [$slice getOrigin] x y
        set west [expr {$x < $center_x}]
        set want [expr {$west ? "R0" : "MY"}]
        if {[$slice getOrient] ne $want} {
            lappend wrong "[$slice getName] [$slice getOrient]"
        }
    }
    if {[llength $slices] != 12} {
        fail "[llength $slices] slices placed, 12 expected"
    } elseif {[llength $wrong]} {
        fail "slice orientation: $wrong"
    } else {
        pass "12 slices, west at R0 and east at MY"
    }

    # Store pairs face one channel: upper R0, lower MX
    set wrong {}
    set pairs 0
    foreach direction {rx tx} {
        foreach side {w e} {
            set pair {}
            foreach sram $srams {
                if {[string match "u_${direction}_store_${side}*" [$sram getName]]} {
                    lappend pair $sram
                }
            }
            if {[llength $pair] != 2} {
                lappend wrong "u_${direction}_store_${side}: [llength $pair] memories"
                continue
            }
            incr pairs
            set pair [lsort -command {apply {{a b} {
                expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}
            }}} $pair]
            if {[[lindex $pair 0] getOrient] ne "MX" || [[lindex $pair 1] getOrient] ne "R0"} {
                lappend wrong "u_${direction}_store_${side}: lower [[lindex $pair 0] getOrient],\
                    upper [[lindex $pair 1] getOrient]"
            }
        }
    }
    if {[llength $wrong]} {
        fail "store orientation: $wrong"
    } else {
        pass "$pairs store pairs, upper at R0 and lower at MX"
    }

    # Keep-out: a fifth of the core's side at its south-west corner
    set side_dbu [expr {min([$core dx], [$core dy]) / 5}]
    set keep_x0  [$core xMin]
    set keep_y0  [$core yMin]
    set keep_x1  [expr {$keep_x0 + $side_dbu}]
    set keep_y1  [expr {$keep_y0 + $side_dbu}]

    set placement_blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0
                && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
            set placement_blocked 1
        }
    }

    set blocked_layers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0
                && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
            lappend blocked_layers [[$box getTechLayer] getName]
        }
    }
    set open_layers {}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
        if {$layer ni $blocked_layers} {
            lappend open_layers $layer
        }
    }

    # Before global placement only the fixed cells (macros, taps) have
    # their places, and the floorplan parks tie cells at the core's corner.
    set floorplan_stage [string match 2_* $::env(CHECK_STAGE)]
    if {$floorplan_stage} {
        note "cells not placed yet: the keep-out is checked against fixed cells only"
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {$inst in $pads} {
            continue
        }
        if {$floorplan_stage && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $keep_x1 && [$box xMax] > $keep_x0
                && [$box yMin] < $keep_y1 && [$box yMax] > $keep_y0} {
            incr intruders
        }
    }

    set keep_um [um $side_dbu]
    if {$placement_blocked && ![llength $open_layers] && $intruders == 0} {
        pass [format "keep-out %.0f um square blocked for cells and Metal1 to TopMetal2" $keep_um]
    } else {
        fail [format "keep-out %.0f um: placement blocked %d, open layers {%s}, %d cells inside" \
            $keep_um $placement_blocked $open_layers $intruders]
    }
}

# ============================================================================
# Scan
# ============================================================================

# Every flop must be a scan flop. Chains are stitched after placement, so
# before that their scan inputs are open, and only the replacement is held.
set plain [expr {$flops - [llength $scan_flops]}]
if {$spare_flops} {
    note "$spare_flops spare flops (spare_*) left out of the chains"
}
if {$plain == 0 && $flops > 0} {
    pass "$flops flops, all scan flops"
} else {
    fail "$plain of $flops flops are not scan flops"
}

set stitched 0
set open     0
foreach flop $scan_flops {
    if {[[$flop findITerm SCD] getNet] eq "NULL"} {
        incr open
    } else {
        incr stitched
    }
}

if {$stitched == 0} {
    note "chains not stitched yet: scan inputs of all $open scan flops are open, chain order and length not checked"
} elseif {$open > 0} {
    fail "$open scan flops left off the stitched chains"
} else {
    # Source of an input pin, through buffers and delay cells
    proc source_of {iterm} {
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port [$bterm getName]]
                }
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq ""} {
                return [list none ""]
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isPad]} {
                set net [[$inst findITerm pad] getNet]
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                return [list block [$inst getName]/[[$driver getMTerm] getName]]
            }
            if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                return [list cell [$inst getName]]
            }
            set net [[$inst findITerm A] getNet]
        }
        return [list none ""]
    }

    set heads  {}
    set fed    {}
    set wrong  {}
    set kept   {}

    # rx_data_q is clocked by the receive clock, which test mode holds low,
    # so it is kept off the chain with its scan enable tied low. Any other
    # tied-off flop is a fault.
    set chained {}
    foreach flop $scan_flops {
        set enable [[$flop findITerm SCE] getNet]
        set tied 0
        foreach other [$enable getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sg13g2_tielo"} {
                set tied 1
            }
        }
        if {$tied && [string match rx_data_q* [$flop getName]]} {
            lappend kept [$flop getName]
        } elseif {$tied} {
            lappend wrong "[$flop getName] is tied off the chain"
        } else {
            lappend chained $flop
        }
    }
    set scan_flops $chained
    if {[llength $kept]} {
        note "kept off the chain, clock held in shift mode: $kept"
    }

    foreach flop $scan_flops {
        lassign [source_of [$flop findITerm SCE]] kind name
        if {$kind ne "port" || $name ne "scan_en"} {
            lappend wrong "[$flop getName]/SCE from $kind $name"
        }
        lassign [source_of [$flop findITerm SCD]] kind name
        if {$kind eq "port" || ($kind eq "block" && [string match */scan_out $name])} {
            lappend heads [$flop getName]
        } elseif {$kind eq "cell"} {
            if {$name in $fed} {
                lappend wrong "$name feeds two scan inputs"
            }
            lappend fed $name
        } else {
            lappend wrong "[$flop getName]/SCD has no source"
        }
    }

    # A chain must not end on the first stage of a synchronizer
    set tails {}
    foreach flop $scan_flops {
        if {[$flop getName] ni $fed} {
            lappend tails [$flop getName]
            if {[string match *sync_meta* [$flop getName]]} {
                lappend wrong "chain ends on synchronizer stage [$flop getName]"
            }
        }
    }

    # The top's own flops form the ends of the eight chip chains, behind
    # the slices, and the slice has one chain from its scan_in port.
    set expected_chains [expr {$design eq "hingeback" ? 8 : 1}]
    if {[llength $heads] != $expected_chains} {
        lappend wrong "[llength $heads] chain heads where $expected_chains were planned"
    }
    if {[llength $heads] != [llength $tails]} {
        lappend wrong "[llength $heads] chain heads but [llength $tails] tails"
    }
    if {[llength $wrong]} {
        fail "scan chains: [lrange $wrong 0 9]"
    } else {
        pass "[llength $scan_flops] scan flops on [llength $heads] chains, enabled by scan_en"
    }
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "FLOORPLAN CHECK FAIL $design ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS $design"
