# ----------------------------------------------------------------------------
# die.tcl
# Die and core size from the synthesized top
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs
# ============================================================================

set block        [ord::get_db_block]
set db           [ord::get_db]
set utilization  0.52
set ring_space   20.0
set channel_min  20.0

set slice_count 0
set slice_width 0.0
set slice_height 0.0
set macro_um2   0.0
set cell_um2    0.0
set pad_count   0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if { [$master getName] eq "hb_chan" } {
    incr slice_count
    set slice_width  $width
    set slice_height $height
  } elseif { [$master isBlock] } {
    set macro_um2 [expr { $macro_um2 + $width * $height }]
  } elseif { [$master isPad] } {
    incr pad_count
  } elseif { [$master isCore] && ![string match sg13g2_buf_* [$master getName]] } {
    set cell_um2 [expr { $cell_um2 + $width * $height }]
  }
}

if { $slice_count != 12 || $pad_count != 96 } {
  error "expected 12 slices and 96 pads, found $slice_count and $pad_count"
}

# The core holds the synthesized netlist at the starting utilization: the
# top's own cells without the buffers that the floorplan removes, the SRAMs
# and the slices by their outline. Scan, the trees and repair grow it later.
set slice_um2   [expr { $slice_count * $slice_width * $slice_height }]
set start_um2   [expr { $slice_um2 + $macro_um2 + $cell_um2 }]

# ============================================================================
# Pad ring
# ============================================================================

set pad_master    [$db findMaster sg13g2_IOPadIn]
set corner_master [$db findMaster sg13g2_Corner]
set filler_master [$db findMaster sg13g2_Filler200]
set pad_width     [ord::dbu_to_microns [$pad_master getWidth]]
set pad_length    [ord::dbu_to_microns [$pad_master getHeight]]
set corner_side   [ord::dbu_to_microns [$corner_master getWidth]]
set filler_width  [ord::dbu_to_microns [$filler_master getWidth]]
set io_offset     [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
set pads_per_side [expr { $pad_count / 4 }]

# Every pad gets at least one filler beside it, because a supply pad must not
# abut its neighbour.
set die_ring [expr { 2 * ($io_offset + $corner_side)
                     + $pads_per_side * $pad_width
                     + ($pads_per_side + 1) * $filler_width }]

# ============================================================================
# Core
# ============================================================================

set core_area_need [expr { $start_um2 / $utilization }]
set core_by_area   [expr { sqrt($core_area_need) }]

# A column holds half the slices with a channel above and below each, over a
# keep-out of a fifth of the core side. The core's corners snap to the site
# grid, so the column keeps one row height to spare.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    set row_height [ord::dbu_to_microns [$site getHeight]]
  }
}
set column_slices  [expr { $slice_count / 2 }]
set core_by_column [expr { ($column_slices * $slice_height
                            + ($column_slices + 1) * $channel_min + $row_height) / 0.8 }]

set core_side      [expr { max($core_by_area, $core_by_column) }]
set margin         [expr { $io_offset + $pad_length + $ring_space }]
set die_core       [expr { $core_side + 2 * $margin }]

# The die is rounded to the nearest 10 um, so that the start stays at 52%,
# but never below what the pad ring needs.
set die_side       [expr { 10.0 * round($die_core / 10.0) }]
if { $die_side < $die_ring } {
  set die_side [expr { 10.0 * ceil($die_ring / 10.0) }]
}
set core_side      [expr { $die_side - 2 * $margin }]
set start_use      [expr { 100.0 * $start_um2 / ($core_side * $core_side) }]

# ============================================================================
# Derivation
# ============================================================================

puts "Die derivation (um, um2)"
puts [format "  %-40s %12.0f" "slices, $slice_count outlines of [format %.1f $slice_width] x [format %.1f $slice_height]" $slice_um2]
puts [format "  %-40s %12.0f" "SRAM macros" $macro_um2]
puts [format "  %-40s %12.0f" "top cells synthesized, no buffers" $cell_um2]
puts [format "  %-40s %12.0f" "synthesized netlist" $start_um2]
puts [format "  %-40s %12.1f" "core side at $utilization" $core_by_area]
puts [format "  %-40s %12.1f" "core side for a slice column" $core_by_column]
puts [format "  %-40s %12.1f" "margin, io $io_offset + pad $pad_length + ring $ring_space" $margin]
puts [format "  %-40s %12.1f" "die from the core" $die_core]
puts [format "  %-40s %12.1f" "die from the pad ring" $die_ring]
puts [format "  %-40s %12.1f" "die side" $die_side]
puts [format "  %-40s %12.1f" "core side" $core_side]
puts [format "  %-40s %12.1f" "keep-out side" [expr { $core_side / 5.0 }]]
puts [format "  %-40s %12.1f" "starting utilization, %" $start_use]

set ::env(DIE_AREA)  [list 0 0 $die_side $die_side]
set ::env(CORE_AREA) [list $margin $margin [expr { $die_side - $margin }] [expr { $die_side - $margin }]]
