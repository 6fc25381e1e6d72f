# ----------------------------------------------------------------------------
# clock_slew.tcl
# Clock pin slew repaired on the routed revision
# ----------------------------------------------------------------------------

# Sign-off holds every register's and macro's clock pin to 150 ps at the
# typical corner. The slew is read here with sign-off's typical extraction
# of the routed database, and each clock pin over CLOCK_PIN_SLEW has the
# buffer that drives it sized up, one step a round, while the timer shows
# it over, and then a buffer of its own where the largest is not enough.
# Only the resized and new buffers move; their nets are routed again.
foreach lib $::env(CHECK_TYP_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/signoff_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_TYP_SPEF)

set block  [ord::get_db_block]
set db     [ord::get_db]
set limit  $::env(CLOCK_PIN_SLEW)
set sizes  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Clock pins over the limit, by the net that carries them
proc clock_slew_over {limit} {
    set over [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set worst $slew
        if {[dict exists $over [$net getName]]} {
            set worst [expr {max($worst, [lindex [dict get $over [$net getName]] 1])}]
        }
        dict set over [$net getName] [list $net $worst]
    }
    return $over
}

proc clock_slew_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# ============================================================================
# Drivers sized up
# ============================================================================

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# The incremental router starts before any edit, so that it sees the new
# nets too. Started after them, it left one new net without a route.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set first [clock_slew_over $limit]
puts "clock slew: [dict size $first] clock nets with a pin over $limit ns before"
set resized {}
for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    dict for {name entry} [clock_slew_over $limit] {
        lassign $entry net worst
        set driver [clock_slew_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set master [[$driver getMaster] getName]
        set index [lsearch -exact $sizes $master]
        if {$index < 0 || $index == [llength $sizes] - 1} {
            continue
        }
        set bigger [lindex $sizes [expr {$index + 1}]]
        $driver swapMaster [$db findMaster $bigger]
        dict set resized [$driver getName] $driver
        incr changed
        puts [format "clock slew: round %d %s %s -> %s, worst clock pin %.3f ns" \
            $round [$driver getName] $master $bigger $worst]
    }
    if {!$changed} {
        break
    }
}

# ============================================================================
# Buffers beside the far pins
# ============================================================================

# Where the largest buffer is still too weak for its wire, the pins over
# the limit move to a new buffer placed at their centre, whose input joins
# the old net. Those pins then see a short wire, one buffer later. Only
# the clock pins of the top's own registers, gates and SRAMs move: a
# slice's clock pin or a buffer's input moved to such a buffer puts the
# whole slice or subtree one buffer later, which the hold read through the
# slice's views does not cover in flat timing (run 069). The add output
# registers stay too, because they are dont_touch and their clock is
# matched to add_clk's. Those stay on the old net and are printed with
# their slew.
set own_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] ne "hb_chan"
            && ![[$iterm getInst] isDoNotTouch]} {
        dict set own_clock_pins [$iterm getId] 1
    }
}
# Groups of pins by place, in a fixed order: a pin joins the first group
# whose box it keeps within 150 um of half perimeter.
proc far_groups {iterms} {
    set span [expr {150 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set groups {}
    set boxes {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set joined 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $boxes $i] x0 y0 x1 y1
            set nx0 [expr {min($x0, $x)}]
            set ny0 [expr {min($y0, $y)}]
            set nx1 [expr {max($x1, $x)}]
            set ny1 [expr {max($y1, $y)}]
            if {($nx1 - $nx0) + ($ny1 - $ny0) <= $span} {
                lset groups $i [concat [lindex $groups $i] [list $iterm]]
                lset boxes $i [list $nx0 $ny0 $nx1 $ny1]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $iterm]
            lappend boxes [list $x $y $x $y]
        }
    }
    return $groups
}
set added 0
set new_master [$db findMaster $::env(CLOCK_SLEW_BUFFER)]
dict for {name entry} [clock_slew_over $limit] {
    lassign $entry net worst
    set driver [clock_slew_driver $net]
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne [lindex $sizes end]} {
        puts [format "clock slew: left %s, worst clock pin %.3f ns" $name $worst]
        continue
    }
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $limit} {
            continue
        }
        if {[dict exists $own_clock_pins [$iterm getId]]} {
            lappend far $iterm
        } else {
            puts [format "clock slew: kept %s/%s (%s) on %s at %.3f ns" \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                [[[$iterm getInst] getMaster] getName] $name $slew]
        }
    }
    if {![llength $far]} {
        puts [format "clock slew: left %s, only pins of slices or buffers over the limit" $name]
        continue
    }
    # The far pins go in groups that lie close together, each behind a
    # buffer of its own at its centre: one buffer at the centre of two
    # groups 1 mm apart left both at 0.175 ns (run 084).
    foreach group [far_groups $far] {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        incr added
        set buffer [odb::dbInst_create $block $new_master "clock_slew_buffer_$added"]
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "clock_slew_net_$added"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $branch
        }
        dict set resized [$buffer getName] $buffer
        puts [format "clock slew: %s with %d pins of %s, worst clock pin %.3f ns" \
            [$buffer getName] [llength $group] $name $worst]
    }
}
puts "clock slew: [dict size $resized] buffers sized up or added, $added of them added"
if {![dict size $resized]} {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    write_db $::env(FINAL_OUT)
    exit
}

# ============================================================================
# Placement of the resized buffers and wires of their nets
# ============================================================================

foreach inst [$block getInsts] {
    if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"
            && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

set touched {}
foreach inst [dict values $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "clock slew: [dict size $touched] nets routed again"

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
    error "clock slew: $antenna_nets nets still break the antenna rule after $round rounds"
}
foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL"} {
        error "clock slew: [$net getName] has no route"
    }
}

write_db $::env(FINAL_OUT)
