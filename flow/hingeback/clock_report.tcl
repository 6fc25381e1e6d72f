# ----------------------------------------------------------------------------
# clock_report.tcl
# Clock arrival by sink group at the slow corner
# ----------------------------------------------------------------------------

define_corners slow
foreach lib $::env(CHECK_LIBS) {
    read_liberty -corner slow $lib
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF [file tail $::env(CHECK_SPEF)]"
} else {
    source flow/common/signoff_rc.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ============================================================================
# Macro insertion from the Liberty views
# ============================================================================

# The timer keeps min_clock_tree_path and max_clock_tree_path out of the
# arrival at the pin, so the values are read from the files themselves.
set insertion [dict create]
foreach file $::env(CHECK_LIBS) {
    set handle [open $file]
    set cell ""
    set pin ""
    set type ""
    set edge ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*"?(min|max)_clock_tree_path} $line -> type]} {
            set edge ""
        } elseif {[regexp {^\s*timing_type} $line]} {
            set type ""
        } elseif {$type ne "" && [regexp {^\s*cell_(rise|fall)\s*\(} $line -> edge]} {
        } elseif {$type ne "" && $edge ne "" && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
            dict set insertion $cell $pin $type $edge $value
            set edge ""
        }
    }
    close $handle
}

puts "clock tree insertion in the views (ns):"
puts [format "  %-34s %-10s %7s %7s %7s %7s" cell pin min_r min_f max_r max_f]
dict for {cell pins} $insertion {
    dict for {pin values} $pins {
        set row {}
        foreach type {min max} {
            foreach edge {rise fall} {
                lappend row [expr {[dict exists $values $type $edge] ? [dict get $values $type $edge] : 0.0}]
            }
        }
        puts [format "  %-34s %-10s %7.3f %7.3f %7.3f %7.3f" $cell $pin {*}$row]
    }
}

# ============================================================================
# Sinks and their tree path
# ============================================================================

# A stage is one cell of the clock path, from the pad to the cell that
# drives the sink. Paths share their upper stages, so each driver's chain
# is kept once it is known.
set chains [dict create]

proc driver_chain {pin} {
    global chains
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        return {}
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $chains $name]} {
        return [dict get $chains $name]
    }

    # Through a clock mux the path follows the input that carries the
    # output's own clock.
    set out_clocks [lmap clock [get_property $driver clocks] {get_name $clock}]
    set through ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
        foreach clock [get_property $input clocks] {
            if {[get_name $clock] in $out_clocks} {
                set through $input
                break
            }
        }
        if {$through ne ""} {
            break
        }
    }
    set upper [expr {$through eq "" ? {} : [driver_chain $through]}]
    set chain [concat $upper [list [list $name [get_property $cell ref_name] $through $driver]]]
    dict set chains $name $chain
    return $chain
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    return [expr {[string is double -strict $value] ? $value : "none"}]
}

proc location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return {0 0}
    }
    set box [[$iterm getInst] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The top's registers come from the timer, the macros' clock pins from
# the blocks of the database.
set sink_pins {}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[[[ord::get_db] findMaster $master] isBlock]} {
        continue
    }
    lappend sink_pins [list $pin regs]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set group [expr {[string match RM_IHPSG13_* $master] ? "sram" : "slice"}]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
        if {[llength [get_property $pin clocks]]} {
            lappend sink_pins [list $pin $group]
        }
    }
}

# One record for each clock that reaches a sink
set records {}
set shared 0
foreach entry $sink_pins {
    lassign $entry pin group
    set clocks [get_property $pin clocks]
    if {[llength $clocks] > 1} {
        incr shared
    }
    set time [arrival $pin]
    if {$time eq "none"} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    set delay 0.0
    if {[dict exists $insertion $master $port max rise]} {
        set delay [dict get $insertion $master $port max rise]
    } elseif {$group eq "slice"} {
        error "no clock tree latency for $master/$port in CHECK_LIBS"
    }
    set chain [driver_chain $pin]
    set branch "-"
    foreach stage $chain {
        if {[string match "clkbuf*" [lindex $stage 0]]} {
            set branch [lindex $stage 0]
            break
        }
    }
    foreach clock $clocks {
        lappend records [list [get_name $clock] $group [get_full_name $pin] $time $delay \
                             [llength $chain] $branch $pin]
    }
}
if {![llength $records]} {
    error "no clock reaches a sink of [file tail $::env(CHECK_ODB)]"
}

# ============================================================================
# Arrival by clock and group
# ============================================================================

proc histogram {values} {
    set low [expr {int(floor([tcl::mathfunc::min {*}$values] * 10.0))}]
    set high [expr {int(floor([tcl::mathfunc::max {*}$values] * 10.0))}]
    set counts [lrepeat [expr {$high - $low + 1}] 0]
    foreach value $values {
        set bin [expr {int(floor($value * 10.0)) - $low}]
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
    set peak [tcl::mathfunc::max {*}$counts]
    for {set bin 0} {$bin < [llength $counts]} {incr bin} {
        set count [lindex $counts $bin]
        set bar [string repeat "#" [expr {int(ceil(50.0 * $count / $peak))}]]
        puts [format "      %5.1f - %5.1f %6d %s" [expr {($low + $bin) / 10.0}] \
                  [expr {($low + $bin + 1) / 10.0}] $count $bar]
    }
}

proc summary {label values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "  %-26s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $values] \
              $low $high [expr {$sum / [llength $values]}] [expr {$high - $low}]]
}

puts ""
puts "slow corner, $parasitics, late rising arrival at each sink (ns)"
puts "sinks reached by more than one clock: $shared"

set clock_names [lsort -unique [lmap record $records {lindex $record 0}]]
foreach clock [all_clocks] {
    if {[get_name $clock] ni $clock_names} {
        puts "\nclock [get_name $clock]: no register or macro clock pin"
    }
}

foreach clock $clock_names {
    set mine [lsearch -all -inline -index 0 $records $clock]
    puts ""
    puts "clock $clock"
    puts [format "  %-26s %6s %8s %8s %8s %8s" group sinks min max mean spread]
    set every {}
    set pins {}
    foreach group {regs sram slice} {
        set members [lsearch -all -inline -index 1 $mine $group]
        if {![llength $members]} {
            continue
        }
        set times [lmap record $members {lindex $record 3}]
        set pins [concat $pins $times]
        if {$group eq "slice"} {
            summary "slice pins" $times
            histogram $times
            set times [lmap record $members {expr {[lindex $record 3] + [lindex $record 4]}}]
            summary "slice registers (+view)" $times
        } else {
            summary $group $times
        }
        histogram $times
        set every [concat $every $times]
    }
    summary "all pins" $pins
    summary "all sinks (+view)" $every
}

# ============================================================================
# Tree branches
# ============================================================================

# A branch is the first tree buffer under the root net. The levels count
# every cell from the pad to the sink's driver.
puts ""
puts "branches by clock and group"
puts [format "  %-14s %-6s %-36s %6s %7s %8s %8s %8s" clock group branch sinks levels min max mean]
set keys [lsort -unique [lmap record $records {lrange $record 0 1}]]
foreach key $keys {
    lassign $key clock group
    set members [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $records $clock] $group]
    foreach branch [lsort -unique [lmap record $members {lindex $record 6}]] {
        set subset [lsearch -all -inline -index 6 $members $branch]
        set times [lmap record $subset {lindex $record 3}]
        set levels [lmap record $subset {lindex $record 5}]
        set sum 0.0
        foreach time $times {
            set sum [expr {$sum + $time}]
        }
        puts [format "  %-14s %-6s %-36s %6d %3d-%-3d %8.3f %8.3f %8.3f" $clock $group $branch \
                  [llength $subset] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
                  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$sum / [llength $times]}]]
    }
}

# ============================================================================
# Stage traces of the earliest and latest sinks
# ============================================================================

# Each stage gives the arrival at its input and output and the distance
# from its output to the next stage or the sink.
proc trace {record} {
    lassign $record clock group name time delay levels branch pin
    puts ""
    puts "  $clock $group $name arrival [format %.3f $time]"
    puts [format "    %-40s %-18s %8s %8s %7s %7s" stage cell in out cell_d wire_um]
    set chain [driver_chain $pin]
    for {set index 0} {$index < [llength $chain]} {incr index} {
        lassign [lindex $chain $index] name ref input output
        set next [expr {$index + 1 < [llength $chain] ? [lindex [lindex $chain [expr {$index + 1}]] 2] : $pin}]
        set in [expr {$input eq "" ? "-" : [format %.3f [arrival $input]]}]
        set out [arrival $output]
        set cell_delay [expr {$input eq "" ? "-" : [format %.3f [expr {$out - $in}]]}]
        lassign [location $output] x0 y0
        lassign [location $next] x1 y1
        puts [format "    %-40s %-18s %8s %8.3f %7s %7.0f" $name $ref $in $out $cell_delay \
                  [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    }
    puts [format "    %-40s %-18s %8.3f" $name "sink" $time]
}

puts ""
puts "stage traces"
foreach key $keys {
    lassign $key clock group
    set members [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $records $clock] $group]
    set sorted [lsort -real -index 3 $members]
    trace [lindex $sorted 0]
    if {[llength $sorted] > 1} {
        trace [lindex $sorted end]
    }
}

# ============================================================================
# Sink table
# ============================================================================

if {[info exists ::env(CHECK_SINKS)]} {
    set handle [open $::env(CHECK_SINKS) w]
    puts $handle "clock\tgroup\tpin\tarrival\tinsertion\tlevels\tbranch\tx\ty"
    foreach record $records {
        lassign $record clock group name time delay levels branch pin
        lassign [location $pin] x y
        puts $handle [format "%s\t%s\t%s\t%.4f\t%.4f\t%d\t%s\t%.1f\t%.1f" $clock $group $name \
                          $time $delay $levels $branch $x $y]
    }
    close $handle
}

puts ""
report_clock_skew -digits 3 -include_internal_latency
