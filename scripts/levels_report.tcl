# ----------------------------------------------------------------------------
# levels_report.tcl
# Utilization, clock skew and insertion delay of one level
# ----------------------------------------------------------------------------

set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}

proc verdict {} {
    global failures design corner
    if {$failures} {
        puts "LEVELS REPORT FAIL $design $corner ($failures)"
        exit 1
    }
    puts "LEVELS REPORT PASS $design $corner"
    exit 0
}

# ============================================================================
# Database
# ============================================================================

set design  $::env(LEVEL_DESIGN)
set results $::env(LEVEL_RESULTS)
set corner  $::env(LEVEL_CORNER)

# The latest stage that exists is read, routed first
set stage ""
foreach candidate {6_final 5_route 4_cts 3_place} {
    if {[file exists $results/$candidate.odb]} {
        set stage $candidate
        break
    }
}
if {$stage eq ""} {
    fail "$design: no placed or routed database in $results"
    verdict
}

if {![llength $::env(LEVEL_LIBS)]} {
    fail "$design: no Liberty files given"
}
foreach lib $::env(LEVEL_LIBS) {
    if {![file exists $lib]} {
        fail "$design: Liberty file $lib is missing"
    }
}
if {$failures} {
    verdict
}

define_corners $corner
foreach lib $::env(LEVEL_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $results/$stage.odb
puts "Levels report of $design at $stage, $corner corner"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc square_um {width height} {
    global dbu
    return [expr {double($width) * $height / $dbu / $dbu}]
}

# ============================================================================
# Utilization
# ============================================================================

# The core holds at 52% its own cells and, at the top, the SRAMs and the
# slices by their outline. Fill and pads are left out.
set cell_area  0.0
set sram_area  0.0
set slice_area 0.0
set slices     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [square_um [$master getWidth] [$master getHeight]]
    if {$name eq "hb_chan"} {
        incr slices
        set slice_area [expr {$slice_area + $area}]
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getType] eq "CORE" && ![regexp {^sg13g2_(fill|decap)} $name]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core        [$block getCoreArea]
set core_area   [square_um [$core dx] [$core dy]]
set utilization [expr {100.0 * ($cell_area + $sram_area + $slice_area) / $core_area}]

puts ""
puts "Area                um2"
puts [format "  cells        %10.0f" $cell_area]
puts [format "  SRAMs        %10.0f" $sram_area]
puts [format "  slices       %10.0f   (%d by outline)" $slice_area $slices]
puts [format "  core         %10.0f" $core_area]
puts [format "  utilization  %10.1f %%" $utilization]

if {$design eq "hingeback" && $slices != 12} {
    fail "hingeback holds $slices slices, 12 expected"
}

# The tree and repair add several points after placement, so a placed
# level is held to the floorplan check's wider band below the plan.
set planned 52.0
if {$stage eq "3_place"} {
    set lowest [expr {$planned - 10.0}]
} else {
    set lowest [expr {$planned - 2.0}]
}
set highest [expr {$planned + 2.0}]

if {$utilization >= $lowest && $utilization <= $highest} {
    puts [format "PASS  utilization %.1f%% within %.0f%% to %.0f%% at %s" \
        $utilization $lowest $highest $stage]
} else {
    fail [format "utilization %.1f%% outside %.0f%% to %.0f%% at %s" \
        $utilization $lowest $highest $stage]
}

# ============================================================================
# Clock tree
# ============================================================================

if {$stage eq "3_place"} {
    fail "$design has no clock tree yet (latest database $stage), skew and insertion delay not measured"
    verdict
}

read_sdc $results/$stage.sdc
if {$stage eq "6_final"} {
    if {![file exists $results/6_final.spef]} {
        fail "$design: 6_final.spef is missing"
        verdict
    }
    read_spef $results/6_final.spef
    set parasitics "extracted (6_final.spef)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts ""
puts "Clock tree, parasitics $parasitics"

# The OCV derates are removed, so that min and max give the spread of the
# sinks at this corner. At the top the slices' registers count through the
# clock tree arcs of their timing views.
unset_timing_derate
utl::redirectStringBegin
if {$design eq "hingeback"} {
    report_clock_latency -include_internal_latency -digits 3
} else {
    report_clock_latency -digits 3
}
set latency_log [utl::redirectStringEnd]

# ============================================================================
# Skew and insertion delay by clock
# ============================================================================

set clock ""
set clocks {}
foreach line [split $latency_log "\n"] {
    set line [string trimright $line]
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
        lappend clocks $clock
        set latest($clock) {}
        set earliest($clock) {}
        set skews($clock) {}
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
        lappend earliest($clock) $early
        lappend latest($clock) $late
    } elseif {[regexp {^\s*(-?[0-9.]+) skew$} $line -> skew]} {
        lappend skews($clock) $skew
    } elseif {$line eq ""
            || [regexp {^(rise|fall) -> (rise|fall)$} $line]
            || [regexp {^\s*min\s+max$} $line]
            || [regexp {^-+$} $line]
            || [regexp {^\s*(-?[0-9.]+\s+)?(-?[0-9.]+\s+)?(source|network) latency} $line]
            || [regexp {^\[WARNING STA-1062\] generated clock rx_clk_div_[0-9]+ source pin u_chan_[0-9]+/rx_clk } $line]} {
        # The top's gapped clocks start at the slices' pins, which the
        # slices' views reach from core_clk through no arc.
        continue
    } else {
        fail "unparsed line in report_clock_latency: $line"
    }
}

set sdc_clocks {}
foreach sdc_clock [all_clocks] {
    lappend sdc_clocks [get_name $sdc_clock]
}
foreach name $sdc_clocks {
    if {$name ni $clocks} {
        fail "clock $name is missing from report_clock_latency"
    }
}

puts ""
puts "clock            insertion min   insertion max   skew     (ns)"
set measured 0
foreach name [lsort -dictionary $clocks] {
    if {![llength $skews($name)]} {
        puts [format "%-16s %13s   %13s   %6s     no register sinks" $name - - -]
        continue
    }
    if {[llength $earliest($name)] != [llength $skews($name)]} {
        fail "clock $name: latency and skew lines do not pair up"
        continue
    }
    incr measured
    puts [format "%-16s %13.3f   %13.3f   %6.3f" $name \
        [tcl::mathfunc::min {*}$earliest($name)] \
        [tcl::mathfunc::max {*}$latest($name)] \
        [tcl::mathfunc::max {*}$skews($name)]]
}

if {$measured == 0} {
    fail "no clock of $design reaches a register"
}

verdict
