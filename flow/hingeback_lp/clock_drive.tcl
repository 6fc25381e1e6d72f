# ----------------------------------------------------------------------------
# clock_drive.tcl
# Clock buffers sized up until their loads' slew is under a target
# ----------------------------------------------------------------------------

# The sized tree takes small buffers for its leaves, and tree.tcl then hangs
# SRAM clock pins on them up to 1 mm away; gate_balance.tcl does the same
# with the clock gates' pins. Any clock net whose driver is a buffer and
# whose worst load slew, with placement parasitics at the slow corner, is
# over CLOCK_SLEW_TARGET gets the next buffer size, round by round, up to
# the kit's largest. Sign-off's limit is 150 ps at the typical corner; the
# slow corner's slew on this tree is about 1.5 times the typical one, and
# routed wires run longer than the placement estimate, so the target is
# set below 1.5 x 150 ps. A net still over the target on the largest
# buffer, or driven by a clock gate, is listed and left.
set block [ord::get_db_block]
set db    [ord::get_db]

if {![info exists ::env(CLOCK_SLEW_TARGET)]} {
    error "clock drive: CLOCK_SLEW_TARGET is not set"
}
set target $::env(CLOCK_SLEW_TARGET)
set sizes  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Worst slew over the input pins on a net, from the timer
proc clock_drive_worst {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Clock nets and their drivers
proc clock_drive_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend nets [list $net [$iterm getInst]]
                break
            }
        }
    }
    return $nets
}

proc clock_drive_census {label} {
    set count [dict create]
    foreach entry [clock_drive_nets] {
        dict incr count [[[lindex $entry 1] getMaster] getName]
    }
    set line "clock drive $label:"
    foreach master [lsort [dict keys $count]] {
        append line " $master [dict get $count $master]"
    }
    puts $line
}

estimate_parasitics -placement
clock_drive_census before

set resized 0
for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    foreach entry [clock_drive_nets] {
        lassign $entry net driver
        set master [[$driver getMaster] getName]
        set index [lsearch -exact $sizes $master]
        if {$index < 0 || $index == [llength $sizes] - 1} {
            continue
        }
        set worst [clock_drive_worst $net]
        if {$worst <= $target} {
            continue
        }
        set bigger [lindex $sizes [expr {$index + 1}]]
        $driver swapMaster [$db findMaster $bigger]
        puts [format "clock drive: round %d %s %s -> %s, worst load slew %.3f ns" \
            $round [$driver getName] $master $bigger $worst]
        incr changed
        incr resized
    }
    if {!$changed} {
        break
    }
    estimate_parasitics -placement
}

# What is left over the target
set left 0
foreach entry [clock_drive_nets] {
    lassign $entry net driver
    set worst [clock_drive_worst $net]
    if {$worst > $target} {
        puts [format "clock drive: left %s on %s (%s), worst load slew %.3f ns" \
            [$net getName] [$driver getName] [[$driver getMaster] getName] $worst]
        incr left
    }
}
clock_drive_census after
puts "clock drive: $resized buffers sized up, $left nets left over $target ns"
