# ----------------------------------------------------------------------------
# timing_skew.tcl
# Useful skew and slow-corner hold on the routed revision
# ----------------------------------------------------------------------------

# Two kinds of miss are left after the final repair of release 1.0's
# script (timing_final.tcl). A setup path whose capture register or clock
# gate is clocked well ahead of its launch register gets a delay cell in
# front of that clock pin, where the paths that the delayed registers
# launch leave room. A hold miss at the slow or typical corner
# (the SRAM pins ask 0.85 ns there) gets a delay cell in front of its data
# pin, where the slow setup leaves room. The slack is sign-off's extraction
# of the routed database, one session with the slow and fast corners.
define_corners slow fast
foreach lib $::env(CHECK_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(CHECK_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(FINAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/signoff_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(FINAL_SLOW_SPEF)
read_spef -corner fast $::env(FINAL_FAST_SPEF)

set_dont_use $::env(DONT_USE_CELLS)
set block  [ord::get_db_block]
set margin 0.08
# Name prefix of the new cells, so that a second round on the same
# database (SKEW_PREFIX) makes names of its own
set prefix final
if {[info exists ::env(SKEW_PREFIX)]} {
    set prefix $::env(SKEW_PREFIX)
}

proc slack_of {paths} {
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# Registers clocked through a clock gate's subtree
proc registers_behind {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } elseif {[$inst findITerm D] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

proc worst {} {
    set setup [slack_of [find_timing_paths -path_delay max -corner slow -sort_by_slack]]
    set slow_hold [slack_of [find_timing_paths -path_delay min -corner slow -sort_by_slack]]
    set fast_hold [slack_of [find_timing_paths -path_delay min -corner fast -sort_by_slack]]
    return [format "setup %.3f, hold slow %.3f, fast %.3f" $setup $slow_hold $fast_hold]
}
puts "before: [worst]"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ============================================================================
# Useful skew on early capture registers
# ============================================================================

# Delay cells with their delay into one flop's clock pin at the slow
# corner, taken a little short. Every decision is made on the timing as it
# stands and the cells are inserted afterwards, in one batch: the timer
# crashed when it was asked again after a clock net had been split under
# its extracted parasitics.
set ladder {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.40 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.08}

# A delay keeps every register behind the pin inside the skew window that
# the clock balance stage left: its late arrival without derates stays
# within CLOCK_SKEW_WINDOW of the earliest late arrival of a top register
# or SRAM pin of its clock. With both corners loaded the late arrival is
# the slow corner's. Slices are left out of the earliest, since the
# balance stage brought them into the window.
# Without CLOCK_SKEW_WINDOW (the flow of run 071) no window is kept and
# the timer is left as it is.
set earliest [dict create]
set late_arrival [dict create]
set skew_window 1e9
if {[info exists ::env(CLOCK_SKEW_WINDOW)]} {
    set skew_window $::env(CLOCK_SKEW_WINDOW)
    unset_timing_derate
    foreach pin [all_registers -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sg13g2_slgcp_* $master] || $master eq "hb_chan"} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late]} {
            continue
        }
        set early $late
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {![dict exists $earliest $name] || $early < [dict get $earliest $name]} {
                dict set earliest $name $early
            }
        }
        # Keyed by the database's names, which window_room is given: the
        # timer's names escape the brackets, so runs 074 and 075, keyed
        # by those, kept no window at all.
        set iterm [sta::sta_to_db_pin $pin]
        dict set late_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
            [list $late [lmap clock [get_property $pin clocks] {get_name $clock}]]
    }
    set handle [open $::env(CHECK_SDC)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*set_timing_derate\s} $line]} {
            eval $line
        }
    }
    close $handle
}
proc window_room {registers} {
    global earliest late_arrival skew_window
    set room 1e9
    foreach register $registers {
        set name [$register getName]/CLK
        if {![dict exists $late_arrival $name]} {
            continue
        }
        lassign [dict get $late_arrival $name] late clocks
        foreach clock $clocks {
            if {[dict exists $earliest $clock]} {
                set room [expr {min($room, [dict get $earliest $clock] + $skew_window - $late)}]
            }
        }
    }
    return $room
}
set plan {}
set refused {}
# A new search frees the paths of the one before, so each path is read
# into a list first.
set misses {}
# SKEW_HOLD_ONLY=1 (the shift-mode round after the clock balance stage)
# leaves the clock pins alone and repairs hold alone.
if {![info exists ::env(SKEW_HOLD_ONLY)] || !$::env(SKEW_HOLD_ONLY)} {
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin \
            -group_path_count 200 -endpoint_path_count 1] {
        lappend misses [list [get_property $path endpoint] [get_property $path slack]]
    }
}
foreach miss $misses {
    lassign $miss end slack
    set end_name [get_full_name $end]
    if {[string first / $end_name] < 0} {
        continue
    }
    set iterm [sta::sta_to_db_pin $end]
    if {$iterm eq "NULL" || [[$iterm getInst] findITerm CLK] eq "NULL"} {
        continue
    }
    set inst [$iterm getInst]
    if {[dict exists $plan [$inst getName]]} {
        continue
    }
    set need [expr {$margin - $slack}]

    # Room: the setup of what the delayed registers launch, less the
    # margin, and the skew window. A clock gate's pin times every register
    # behind it. The hold
    # that the delay costs is repaired below, at the data pins.
    set registers [list $inst]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        set registers [registers_behind $inst]
    }
    set launch_room 1e9
    foreach register $registers {
        set launch [get_pins [$register getName]/CLK]
        set launch_room [expr {min($launch_room,
            [slack_of [find_timing_paths -from $launch -path_delay max -corner slow]])}]
    }
    set room [expr {min($launch_room - $margin, [window_room $registers])}]
    set cells {}
    set total 0.0
    foreach {candidate time} $ladder {
        while {$total < $need && $total + $time <= min($room, $need + 0.15) && [llength $cells] < 3} {
            lappend cells $candidate
            set total [expr {$total + $time}]
        }
    }
    if {![llength $cells]} {
        lappend refused [format "%s needs %.3f, room %.3f" $end_name $need $room]
        continue
    }
    dict set plan [$inst getName] $cells
    puts [format "skew: %-60s need %.3f room %.3f plan +%.2f (%s)" $end_name $need $room $total [join $cells]]
}
foreach line $refused {
    puts "skew: no room at $line"
}

set skewed 0
dict for {name cells} $plan {
    foreach cell $cells {
        set clock_pin [get_pins $name/CLK]
        set label "${prefix}_skew_[incr skewed]"
        set created [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $clock_pin] \
            -load_pins $clock_pin -buffer_name $label -net_name "${label}_net"]
        [[[sta::sta_to_db_inst $created] getFirstOutput] getNet] setSigType CLOCK
    }
}
puts "skew: $skewed delay cells on [dict size $plan] clock pins, [worst]"

# ============================================================================
# Hold at the slow and typical corners
# ============================================================================

# The typical corner lies between the two loaded ones, so slow and fast are
# repaired and the margin covers it.
set steps {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.40 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_1 0.10}
set delayed 0
foreach round {1 2 3} {
    set added 0
    foreach corner {slow fast} {
        set misses {}
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                -group_path_count 200 -endpoint_path_count 1] {
            lappend misses [list [get_property $path endpoint] [get_property $path slack]]
        }
        foreach miss $misses {
            lassign $miss pin slack
            if {[string first / [get_full_name $pin]] < 0} {
                continue
            }
            set need [expr {$margin - $slack}]
            set setup_room [expr {[slack_of [find_timing_paths -to $pin -path_delay max -corner slow]] - $margin}]
            set cell ""
            foreach {candidate time} $steps {
                if {$time <= $need + 0.05 && $time <= $setup_room} {
                    set cell $candidate
                    break
                }
            }
            if {$cell eq "" && $setup_room > 0.2} {
                set cell sg13g2_buf_1
            }
            if {$cell eq ""} {
                puts [format "hold: no room at %s (need %.3f, setup room %.3f)" [get_full_name $pin] $need $setup_room]
                continue
            }
            set name "${prefix}_slow_hold_[incr delayed]"
            # The add output registers are dont_touch, kept so for the add
            # window; a delay cell at a data pin leaves that window as it
            # is, so the mark is lifted for the insertion alone.
            set inst [[sta::sta_to_db_pin $pin] getInst]
            set keep [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
                -buffer_name $name -net_name "${name}_net"
            $inst setDoNotTouch $keep
            incr added
        }
    }
    puts "hold round $round: $added cells, [worst]"
    if {!$added} break
}

# ============================================================================
# Placement of new cells and wires of the touched nets
# ============================================================================

# As in timing_final.tcl, with the new clock nets routed too
set moved {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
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

set touched {}
foreach inst $moved {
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
puts "timing_skew: $skewed skew cells, $delayed hold cells, [dict size $touched] nets routed again"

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
    error "timing_skew: $antenna_nets nets still break the antenna rule after $round rounds"
}

write_db $::env(FINAL_OUT)
