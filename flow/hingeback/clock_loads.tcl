# ----------------------------------------------------------------------------
# clock_loads.tcl
# Macro clock pins off clock nets over the fanout limit
# ----------------------------------------------------------------------------

# tree.tcl can hang two SRAM pins on one leaf buffer that already drives
# seven registers, past the kit's fanout limit of 8. Such a pin moves to the
# nearest sibling of that leaf, a buffer on the same parent net with room
# for it, so that it keeps the same tree depth and nearly the same arrival.
# Only the nets that the pin leaves and joins are routed again.
read_db $::env(FINAL_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fanout_max 8

proc clock_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    return $loads
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# ============================================================================
# Pins moved
# ============================================================================

set touched {}
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [clock_loads $net]
    if {$loads <= $fanout_max} {
        continue
    }
    set leaf [driver_inst $net]
    if {$leaf eq "NULL" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
        error "clock loads: [$net getName] has $loads loads and no buffer driving it"
    }
    set parent [[$leaf findITerm A] getNet]

    foreach iterm [$net getITerms] {
        if {$loads <= $fanout_max} {
            break
        }
        if {![[$iterm getInst] isBlock] || ![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found px py
        set best "NULL"
        set best_distance 1e12
        foreach sibling_pin [$parent getITerms] {
            set sibling [$sibling_pin getInst]
            if {![$sibling_pin isInputSignal] || $sibling eq $leaf
                    || ![string match sg13g2_buf_* [[$sibling getMaster] getName]]} {
                continue
            }
            set sibling_net [[$sibling findITerm X] getNet]
            if {$sibling_net eq "NULL" || [clock_loads $sibling_net] >= $fanout_max} {
                continue
            }
            lassign [$sibling getLocation] sx sy
            set distance [expr {abs($sx - $px) + abs($sy - $py)}]
            if {$distance < $best_distance} {
                set best $sibling_net
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            error "clock loads: no sibling of [$leaf getName] with room for [[$iterm getInst] getName]"
        }
        $iterm disconnect
        $iterm connect $best
        dict set touched [$net getName] $net
        dict set touched [$best getName] $best
        incr loads -1
        incr moved
        puts [format "clock loads: %s/%s from %s to %s, %.0f um away" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$net getName] [$best getName] [expr {$best_distance / $dbu}]]
    }
}
puts "clock loads: $moved pins moved"
if {!$moved} {
    write_db $::env(FINAL_OUT)
    exit
}

# ============================================================================
# Wires of the touched nets
# ============================================================================

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

detailed_route -output_drc $::env(FINAL_DRC) -verbose 1

set round 0
while {[check_antennas] && [incr round] <= 3} {
    remove_fillers
    repair_antennas
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $::env(FINAL_DRC) -verbose 1
}
set antenna_nets [check_antennas]
if {$antenna_nets} {
    error "clock loads: $antenna_nets nets still break the antenna rule after $round rounds"
}

write_db $::env(FINAL_OUT)
