# ----------------------------------------------------------------------------
# timing_final.tcl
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
read_db $::env(FINAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/signoff_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(FINAL_SLOW_SPEF)
read_spef -corner fast $::env(FINAL_FAST_SPEF)

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc worst {} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]
    return [format "setup %.3f, hold %.3f" $setup $hold]
}
puts "before the repairs: [worst]"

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

# The resizer's repairs are left out. With extracted parasitics
# repair_design falls back to wire load models, and on this top it buffered
# nets for fanout that sign-off does not count (antenna diodes), which cost
# 0.77 ns of setup. Without it, repair_timing crashed. Its only setup and
# hold endpoints here were the add bits, which the mixed add_clk latency
# misplaces and the add window below handles.

# ============================================================================
# Setup on slow stages
# ============================================================================

# The flow repaired setup on estimated parasitics, and some fanout buffers
# of size 1 were left driving 150 to 220 fF of routed wire, over 1 ns a
# stage at the slow corner. Each internal path short of the setup margin
# has every stage slower than 0.5 ns raised to a stronger cell of the same
# function, and the paths are timed again.
proc stronger {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master all stem drive]} {
        return ""
    }
    foreach size {2 4 8 16} {
        if {$size > $drive && [[ord::get_db] findMaster ${stem}_$size] ne "NULL"} {
            return ${stem}_$size
        }
    }
    return ""
}

if {[info exists ::env(FINAL_SETUP_MARGIN)]} {
    foreach round {1 2 3} {
        set paths [find_timing_paths -path_delay max -corner slow -slack_max $::env(FINAL_SETUP_MARGIN) \
            -group_path_count 200 -endpoint_path_count 1]
        set slow_stages {}
        foreach path $paths {
            if {[string first / [get_full_name [get_property $path endpoint]]] < 0} {
                continue
            }
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && [get_property $pin direction] eq "output"
                        && $arrival - $previous > 0.5} {
                    dict set slow_stages [get_full_name [get_cells -of_objects $pin]] 1
                }
                set previous $arrival
            }
        }
        set resized 0
        foreach name [dict keys $slow_stages] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]
                    || [[$inst getMaster] isPad]} {
                continue
            }
            set larger [stronger [[$inst getMaster] getName]]
            if {$larger ne ""} {
                $inst swapMaster [[ord::get_db] findMaster $larger]
                incr resized
            }
        }
        puts "setup round $round: [llength $paths] paths short of the margin, $resized cells raised, [worst]"
        if {!$resized} break
    }
}

# ============================================================================
# Hold delay
# ============================================================================

# A delay cell goes in front of each internal endpoint that misses hold at
# the fast corner, such as a chain's entry behind a slice pin in shift mode.
set steps {sg13g2_dlygate4sd3_1 0.26 sg13g2_dlygate4sd1_1 0.11 sg13g2_buf_1 0.05}
set inserted 0
foreach round {1 2 3} {
    set left [find_timing_paths -path_delay min -corner fast -slack_max $::env(FINAL_HOLD_MARGIN) \
        -group_path_count 100 -endpoint_path_count 1]
    set added 0
    foreach path $left {
        set pin [get_property $path endpoint]
        if {[string first / [get_full_name $pin]] < 0} {
            continue
        }
        set need [expr {$::env(FINAL_HOLD_MARGIN) - [get_property $path slack]}]
        set cell sg13g2_buf_1
        foreach {candidate time} $steps {
            if {$time <= $need + 0.02} {
                set cell $candidate
                break
            }
        }
        set name "final_hold_[incr inserted]"
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -buffer_name $name -net_name "${name}_net"
        incr added
    }
    puts "hold delay round $round: $added cells"
    if {!$added} break
}

# ============================================================================
# Slew and load misses
# ============================================================================

# Each pin that sign-off found over its slew or load limit has its net's
# driver raised to a stronger cell of the same function. A driver with no
# stronger cell (the kit's complex gates come in one size) or a macro pin
# gets a buffer beside it, which then drives the net.
if {[info exists ::env(FINAL_ELECTRICAL)]} {
    set drivers {}
    foreach name [split [string trim [read [open $::env(FINAL_ELECTRICAL)]]] "\n"] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver ne ""} {
            dict set drivers [get_full_name $driver] $driver
        }
    }
    foreach {name driver} $drivers {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[$inst isDoNotTouch]} {
            continue
        }
        set master [$inst getMaster]
        set larger ""
        if {![$master isBlock]} {
            set larger [stronger [$master getName]]
        }
        if {$larger ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $larger]
            puts "electrical: [$inst getName] [$master getName] to $larger"
            continue
        }
        set location [$inst getLocation]
        lassign $location x y
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL"} {
            lassign [$iterm getAvgXY] found x y
        }
        set buffer "final_drive_[incr inserted]"
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $driver] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $buffer -net_name "${buffer}_net"
        puts "electrical: buffer behind $name ([$master getName])"
    }
}

# ============================================================================
# Add bus window
# ============================================================================

# With both corners loaded the latency of add_clk mixes them, so the add
# bits' slack comes from sign-off's own report of each corner. A bit that
# misses slow setup gets a smaller cell in its delay chain, the change of
# its data arrival is measured at each corner here, and the smallest step
# that meets slow setup with fast hold to spare is kept. The chains are
# kept from repair, so their marks are lifted around the swap.
set ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}

proc arrival {port corner delay} {
    set path [lindex [find_timing_paths -to [get_ports $port] -corner $corner -path_delay $delay] 0]
    return [get_property [lindex [get_property $path points] end] arrival]
}

proc chain_cells {port} {
    regsub -all {[\[\]]} $port {_} base
    set pin [get_pins [string trimright "u_pad_$base" _]/c2p]
    set cells {}
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {[string match */Q [get_full_name $driver]]} {
            return $cells
        }
        set cell [get_cells -of_objects $driver]
        lappend cells [sta::sta_to_db_inst $cell]
        set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
}

if {[info exists ::env(FINAL_ADD_SLACK)]} {
    set tech_db [ord::get_db]
    foreach line [split [string trim [read [open $::env(FINAL_ADD_SLACK)]]] "\n"] {
        lassign $line port setup hold
        set need [expr {$::env(FINAL_ADD_SETUP) - $setup}]
        if {$need <= 0} {
            continue
        }
        set slow_before [arrival $port slow max]
        set fast_before [arrival $port fast min]
        set best {}
        foreach inst [chain_cells $port] {
            set master [[$inst getMaster] getName]
            set step [lsearch -exact $ladder $master]
            if {$step < 0} {
                continue
            }
            foreach smaller [lrange $ladder [expr {$step + 1}] end] {
                $inst setDoNotTouch 0
                $inst swapMaster [$tech_db findMaster $smaller]
                set gain [expr {$slow_before - [arrival $port slow max]}]
                set loss [expr {$fast_before - [arrival $port fast min]}]
                $inst swapMaster [$tech_db findMaster $master]
                $inst setDoNotTouch 1
                if {$gain >= $need && $hold - $loss >= $::env(FINAL_ADD_HOLD)} {
                    if {$best eq "" || $gain < [lindex $best 2]} {
                        set best [list $inst $smaller $gain $loss]
                    }
                }
            }
        }
        if {$best eq ""} {
            puts [format "add window: %-12s no step meets %.3f ns at slow setup with fast hold kept" $port $need]
            continue
        }
        lassign $best inst smaller gain loss
        $inst setDoNotTouch 0
        $inst swapMaster [$tech_db findMaster $smaller]
        $inst setDoNotTouch 1
        puts [format "add window: %-12s %s to %s, slow setup %.3f to %.3f, fast hold %.3f to %.3f" \
            $port [$inst getName] $smaller $setup [expr {$setup + $gain}] $hold [expr {$hold - $loss}]]
    }
}

# ============================================================================
# Nets found open
# ============================================================================

# A net that sign-off's extraction of the input database found open is
# routed again, and a buffer or inverter that drives it goes up one size,
# which gives the router other access to its output.
set open_nets {}
if {[info exists ::env(FINAL_OPEN_NETS)]} {
    foreach name [split [string trim [read [open $::env(FINAL_OPEN_NETS)]]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "final timing: open net $name is not in [file tail $::env(FINAL_ODB)]"
        }
        lappend open_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind size] && $size < 16} {
                $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_[expr {$size * 2}]]
            }
        }
        puts "final timing: open net $name routed again"
    }
}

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
foreach net $open_nets {
    dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "final timing: [llength $moved] new or resized cells, [dict size $touched] nets routed again"

global_route -end_incremental

# Fill cells go in ahead of the router, which then keeps clear of them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

detailed_route -output_drc $::env(FINAL_DRC) -verbose 1

# ============================================================================
# Antennas
# ============================================================================

# New wires behind an SRAM read pin broke the antenna rule once, so every
# round ends with diodes where needed and the touched nets routed again.
set round 0
while {[check_antennas] && [incr round] <= 3} {
    # The diodes need free sites, so the fill cells come out around them.
    remove_fillers
    repair_antennas
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $::env(FINAL_DRC) -verbose 1
}
set antenna_nets [check_antennas]
if {$antenna_nets} {
    error "final timing: $antenna_nets nets still break the antenna rule after $round rounds"
}

write_db $::env(FINAL_OUT)
