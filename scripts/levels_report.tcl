# ----------------------------------------------------------------------------
# levels_report.tcl
# Utilization, clock skew and insertion delay of a level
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
# Starting utilization
# ============================================================================

# The start is the synthesized netlist that the floorplan step reads over
# the core that it makes: at the top without the synthesis buffers that the
# floorplan removes, the SRAMs and the slices by their outline. Scan
# replacement already runs inside the floorplan step, so the cells are
# counted in the synthesis database and the core in the floorplan's.
proc level_area {block design} {
    set dbu [$block getDbUnitsPerMicron]
    set area(cells) 0.0
    set area(srams) 0.0
    set area(slices) 0.0
    set area(count) 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set square [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {$name eq "hb_chan"} {
            incr area(count)
            set area(slices) [expr {$area(slices) + $square}]
        } elseif {[$master isBlock]} {
            set area(srams) [expr {$area(srams) + $square}]
        } elseif {[$master getType] ne "CORE" || [regexp {^sg13g2_(fill|decap)} $name]} {
            continue
        } elseif {$design eq "hingeback" && [string match sg13g2_buf_* $name]} {
            continue
        } else {
            set area(cells) [expr {$area(cells) + $square}]
        }
    }
    return [array get area]
}

set start_results $results
if {[info exists ::env(LEVEL_START_RESULTS)]} {
    set start_results $::env(LEVEL_START_RESULTS)
}
foreach {label file} {synthesis 1_synth.odb floorplan 2_1_floorplan.odb} {
    if {![file exists $start_results/$file]} {
        fail "$design: $file is missing, so the starting utilization is not measured"
        verdict
    }
    set start_db($label) [odb::dbDatabase_create]
    odb::read_db $start_db($label) $start_results/$file
}

array set start [level_area [[$start_db(synthesis) getChip] getBlock] $design]
set floorplan_block [[$start_db(floorplan) getChip] getBlock]
set floorplan_dbu   [$floorplan_block getDbUnitsPerMicron]
set floorplan_core  [$floorplan_block getCoreArea]
set core_width      [expr {double([$floorplan_core dx]) / $floorplan_dbu}]
set core_height     [expr {double([$floorplan_core dy]) / $floorplan_dbu}]
set start_total     [expr {$start(cells) + $start(srams) + $start(slices)}]
set start_use       [expr {100.0 * $start_total / ($core_width * $core_height)}]

# The outline is rounded to whole sites at the slice (width only, at a
# fixed row count) and to 10 um of die side at the top, which moves the
# start by at most this much either way. At the top the core inside the
# rounded die is then cut down to whole sites and rows, by up to one site
# in width and one row in height.
set rounding $::env(LEVEL_ROUNDING)
if {$design eq "hingeback"} {
    set floorplan_rows [$floorplan_block getRows]
    if {[llength $floorplan_rows] == 0} {
        fail "$design: the floorplan has no rows, so the core's snap to the row grid is not known"
        verdict
    }
    set site        [[lindex $floorplan_rows 0] getSite]
    set site_width  [expr {double([$site getWidth]) / $floorplan_dbu}]
    set row_height  [expr {double([$site getHeight]) / $floorplan_dbu}]
    set tolerance   [expr {52.0 * (($rounding + $site_width) / $core_width + ($rounding + $row_height) / $core_height)}]
} else {
    set tolerance [expr {52.0 * 0.5 * $rounding / $core_width}]
}
set lowest  [expr {52.0 - $tolerance}]
set highest [expr {52.0 + $tolerance}]

puts ""
puts "Start, synthesized netlist over the floorplan's core (um2)"
puts [format "  cells        %10.0f" $start(cells)]
puts [format "  SRAMs        %10.0f" $start(srams)]
puts [format "  slices       %10.0f   (%d by outline)" $start(slices) $start(count)]
puts [format "  core         %10.0f   (%.2f x %.2f um)" [expr {$core_width * $core_height}] $core_width $core_height]
puts [format "  utilization  %10.2f %%" $start_use]

if {$design eq "hingeback" && $start(count) != 12} {
    fail "hingeback holds $start(count) slices, 12 expected"
}
if {$start_use >= $lowest && $start_use <= $highest} {
    puts [format "PASS  starting utilization %.2f%% within %.2f%% to %.2f%%" $start_use $lowest $highest]
} else {
    fail [format "starting utilization %.2f%% outside %.2f%% to %.2f%%" $start_use $lowest $highest]
}

# ============================================================================
# Utilization at the latest stage
# ============================================================================

# Scan, the tree and repair grow the cells inside the same core. The figure
# is reported beside the start and has no band of its own.
array set grown [level_area $block $design]
set core      [$block getCoreArea]
set core_area [square_um [$core dx] [$core dy]]
set grown_use [expr {100.0 * ($grown(cells) + $grown(srams) + $grown(slices)) / $core_area}]
puts ""
puts [format "Utilization at %s  %.1f %%  (cells %.0f um2)" $stage $grown_use $grown(cells)]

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
set edge ""
set clocks {}
foreach line [split $latency_log "\n"] {
    set line [string trimright $line]
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
        lappend clocks $clock
        set latest($clock) {}
        set earliest($clock) {}
        set skews($clock) {}
        set edge_skew($clock,rise) {}
        set edge_skew($clock,fall) {}
        set edge ""
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
        set edge $to
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
        lappend earliest($clock) $early
        lappend latest($clock) $late
    } elseif {[regexp {^\s*(-?[0-9.]+) skew$} $line -> skew]} {
        lappend skews($clock) $skew
        if {$edge eq ""} {
            fail "clock $clock: skew line before any edge pair in report_clock_latency"
        } else {
            lappend edge_skew($clock,$edge) $skew
        }
    } elseif {$line eq ""
            || [regexp {^\s*min\s+max$} $line]
            || [regexp {^-+$} $line]
            || [regexp {^\s*(-?[0-9.]+\s+)?(-?[0-9.]+\s+)?(source|network|internal clock) latency} $line]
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

# Every register of both levels takes its clock's rising edge, so the skew
# of the edges that rise at the sinks is the one that the budget counts.
# The spread of the edges that fall there is printed beside it.
puts ""
puts "clock            insertion min   insertion max   skew rise   skew fall   (ns)"
set measured 0
foreach name [lsort -dictionary $clocks] {
    if {![llength $skews($name)]} {
        puts [format "%-16s %13s   %13s   %9s   %9s     no register sinks" $name - - - -]
        continue
    }
    if {[llength $earliest($name)] != [llength $skews($name)]} {
        fail "clock $name: latency and skew lines do not pair up"
        continue
    }
    if {![llength $edge_skew($name,rise)] || ![llength $edge_skew($name,fall)]} {
        fail "clock $name: report_clock_latency gives no skew for edges that rise or fall at the sinks"
        continue
    }
    incr measured
    puts [format "%-16s %13.3f   %13.3f   %9.3f   %9.3f" $name \
        [tcl::mathfunc::min {*}$earliest($name)] \
        [tcl::mathfunc::max {*}$latest($name)] \
        [tcl::mathfunc::max {*}$edge_skew($name,rise)] \
        [tcl::mathfunc::max {*}$edge_skew($name,fall)]]
}

if {$measured == 0} {
    fail "no clock of $design reaches a register"
}

verdict
