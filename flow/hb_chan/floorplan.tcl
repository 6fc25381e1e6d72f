# ----------------------------------------------------------------------------
# floorplan.tcl
# Slice outline sized from the synthesized cell area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Synthesized cell area
# ============================================================================

# The outline holds the synthesized cells at the starting utilization. Scan
# replacement, the tree and repair grow them afterwards, inside the outline.
set synth_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set synth_area [expr {$synth_area + $area}]

    set name [$master getName]
    if {[regexp {^sg13g2_(df.*)$} $name -> base]} {
        set twin [$db findMaster sg13g2_s$base]
        if {$twin ne "NULL"} {
            set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
            set scan_extra [expr {$scan_extra + $twin_area - $area}]
        }
    }
}

set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set core_needed [expr {$synth_area / $utilization}]

# ============================================================================
# Outline
# ============================================================================

# The row count is fixed by the top's slice columns, and the width follows
# the area. Margins leave room for the edge pins outside the rows.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set margin_x   [expr {10 * $site_width}]
set margin_y   $row_height

set rows        $::env(SLICE_ROWS)
set core_height [expr {$rows * $row_height}]
set sites       [expr {int(round($core_needed / $core_height / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set core_area   [expr {$core_width * $core_height}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts "Slice outline"
puts [format "  synthesized cells   %9.0f um2" $synth_area]
puts [format "  core at %2.0f%%         %9.0f um2" [expr {100 * $utilization}] $core_needed]
puts [format "  core                %6.2f x %6.2f um (%d rows, %.0f um2)" $core_width $core_height $rows $core_area]
puts [format "  die                 %6.2f x %6.2f um" $die_width $die_height]
puts [format "  starting use        %9.1f %%" [expr {100.0 * $synth_area / $core_area}]]
puts [format "  after scan swap     %9.1f %%" [expr {100.0 * ($synth_area + $scan_extra) / $core_area}]]
